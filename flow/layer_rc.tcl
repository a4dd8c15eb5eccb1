source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, close to M2. The tree is routed on M4 and up, so its
# estimate takes M5, at 19 ohm/um.
set_wire_rc -clock -layer M5

# TOP MESH
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report. These
# are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
