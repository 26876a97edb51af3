# Wire parasitics: the platform's layers, and clock wires on M5

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes clock wires at 51 ohm/um, while the tree runs on M5
# at about 19.
set_wire_rc -clock -layer M5
