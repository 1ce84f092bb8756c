# ============================================================================
# post_global_place.tcl
# Band release, the top's own scan chains and its spare cells
# ============================================================================

foreach inst $::windsock_band_cells {
    $inst setPlacementStatus PLACED
}

source $::env(COMMON_FLOW)/scan_stitch.tcl
source $::env(COMMON_FLOW)/spare_cells.tcl
