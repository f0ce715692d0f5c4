source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5
# and above, which has 19.
set_wire_rc -clock -layer M5
