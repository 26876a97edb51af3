# Wire parasitics for the top

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they get the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# The top's clock tree runs on M6 and M7, far below the platform's estimate for clock wires.
set_wire_rc -clock -layer M6
