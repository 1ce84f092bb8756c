# ============================================================================
# parasitics.tcl
# Layer and wire parasitics for placement-stage estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock trees route on M5 and M6, so their estimate uses M5 rather than the
# platform's average clock wire.
set_wire_rc -clock -layer M5
