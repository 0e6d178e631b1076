VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

PROPERTYDEFINITIONS
  LAYER LEF58_SPACING STRING ;
END PROPERTYDEFINITIONS

LAYER M1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
  PROPERTY LEF58_SPACING "SPACING 0.018 ENDOFLINE 0.025 WITHIN 0.04 ; " ;
END M1

LAYER V1
  TYPE CUT ;
  WIDTH 0.018 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
  PROPERTY LEF58_SPACING "SPACING 0.018 ENDOFLINE 0.025 WITHIN 0.04 ; " ;
END M2

LAYER V2
  TYPE CUT ;
  WIDTH 0.018 ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
  PROPERTY LEF58_SPACING "SPACING 0.018 ENDOFLINE 0.025 WITHIN 0.04 ; " ;
END M3

LAYER V3
  TYPE CUT ;
  WIDTH 0.018 ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
  PROPERTY LEF58_SPACING "SPACING 0.024 ENDOFLINE 0.025 WITHIN 0.04 ; " ;
END M4

LAYER V4
  TYPE CUT ;
  WIDTH 0.024 ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
  PROPERTY LEF58_SPACING "SPACING 0.024 ENDOFLINE 0.025 WITHIN 0.04 ; " ;
END M5

LAYER V5
  TYPE CUT ;
  WIDTH 0.024 ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
  PROPERTY LEF58_SPACING "SPACING 0.032 ENDOFLINE 0.025 WITHIN 0.04 ; " ;
END M6

LAYER V6
  TYPE CUT ;
  WIDTH 0.032 ;
END V6

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
  PROPERTY LEF58_SPACING "SPACING 0.032 ENDOFLINE 0.025 WITHIN 0.04 ; " ;
END M7

LAYER V7
  TYPE CUT ;
  WIDTH 0.032 ;
END V7

LAYER M8
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.04 ;
  SPACING 0.04 ;
  PROPERTY LEF58_SPACING "SPACING 0.04 ENDOFLINE 0.025 WITHIN 0.04 ; " ;
END M8

LAYER V8
  TYPE CUT ;
  WIDTH 0.04 ;
END V8

LAYER M9
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.04 ;
  # wide metal beside a long run needs 0.5 or 1.0 um
  SPACINGTABLE
    PARALLELRUNLENGTH 0.0 0.39975 1.19975 1.79975
    WIDTH 0.0 0.04 0.04 0.04 0.04
    WIDTH 0.49975 0.04 0.04 0.04 0.5
    WIDTH 0.99975 0.04 0.04 0.04 1.0 ;
END M9

VIA VIA12 Default
  LAYER M1 ;
    RECT -0.014 -0.009 0.014 0.009 ;
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
END VIA12

VIA VIA23 Default
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
  LAYER M3 ;
    RECT -0.009 -0.014 0.009 0.014 ;
  LAYER V2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
END VIA23

VIA VIA34 Default
  LAYER M3 ;
    RECT -0.009 -0.014 0.009 0.014 ;
  LAYER M4 ;
    RECT -0.017 -0.012 0.017 0.012 ;
  LAYER V3 ;
    RECT -0.009 -0.009 0.009 0.009 ;
END VIA34

VIA VIA45 Default
  LAYER M4 ;
    RECT -0.017 -0.012 0.017 0.012 ;
  LAYER M5 ;
    RECT -0.012 -0.017 0.012 0.017 ;
  LAYER V4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
END VIA45

VIA VIA56 Default
  LAYER M5 ;
    RECT -0.012 -0.017 0.012 0.017 ;
  LAYER M6 ;
    RECT -0.021 -0.016 0.021 0.016 ;
  LAYER V5 ;
    RECT -0.012 -0.012 0.012 0.012 ;
END VIA56

VIA VIA67 Default
  LAYER M6 ;
    RECT -0.021 -0.016 0.021 0.016 ;
  LAYER M7 ;
    RECT -0.016 -0.021 0.016 0.021 ;
  LAYER V6 ;
    RECT -0.016 -0.016 0.016 0.016 ;
END VIA67

VIA VIA78 Default
  LAYER M7 ;
    RECT -0.016 -0.021 0.016 0.021 ;
  LAYER M8 ;
    RECT -0.025 -0.02 0.025 0.02 ;
  LAYER V7 ;
    RECT -0.016 -0.016 0.016 0.016 ;
END VIA78

VIA VIA89 Default
  LAYER M8 ;
    RECT -0.025 -0.02 0.025 0.02 ;
  LAYER M9 ;
    RECT -0.02 -0.025 0.02 0.025 ;
  LAYER V8 ;
    RECT -0.02 -0.02 0.02 0.02 ;
END VIA89

END LIBRARY
