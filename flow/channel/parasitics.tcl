# ============================================================================
# parasitics.tcl
# Wire RC estimates with clock nets on M5
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/um) is for low layers. The tree is
# routed on M5 and M6, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
