# ============================================================================
# post_global_place.tcl
# Band release and the top's own scan chains
# ============================================================================

foreach inst $::windsock_band_cells {
    $inst setPlacementStatus PLACED
}

source $::env(COMMON_FLOW)/scan_stitch.tcl
