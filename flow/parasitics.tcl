source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives clock wires 51 ohm/um, about what M2 has. The trunk and
# branches run on M5 and above, so clock nets are estimated as M5.
set_wire_rc -clock -layer M5

# The power mesh uses M8 and M9, which the platform leaves without resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
