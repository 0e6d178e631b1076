VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ostrich_rwe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 23760 37260 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1080 35910 N DO 400 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_bank\[0\].u_macro fakeregfile_128x64 + FIXED ( 1080 1080 ) FN ;
    - u_bank\[1\].u_macro fakeregfile_128x64 + FIXED ( 10800 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 20520 1080 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 20520 35910 ) N ;
    - u_first SDFHx1_ASAP7_75t_L + PLACED ( 21060 1080 ) FS ;
    - u_second SDFHx1_ASAP7_75t_L + PLACED ( 21060 35910 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 22680 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 35910 ) ( 22680 35910 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 22680 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 36180 ) ( 22680 36180 ) ;
END SPECIALNETS
NETS 1 ;
    - shift_link ( u_first QN ) ( u_second SI ) + USE SIGNAL
      + ROUTED M2 ( 21600 1215 ) ( * 36045 ) ;
END NETS
END DESIGN
