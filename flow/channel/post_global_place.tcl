# ============================================================================
# post_global_place.tcl
# The partition's scan chains, then its spare cells
# ============================================================================

source $::env(COMMON_FLOW)/scan_stitch.tcl
source $::env(COMMON_FLOW)/spare_cells.tcl
