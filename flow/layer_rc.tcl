# ----------------------------------------------------------------------------
# layer_rc.tcl  Layer resistance and wire estimates
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets route on M5, not at the platform's averaged estimate.
set_wire_rc -clock -layer M5
