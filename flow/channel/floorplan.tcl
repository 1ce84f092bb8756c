# ============================================================================
# floorplan.tcl
# Partition outline from the synthesized area after scan
# ============================================================================

# The width is the partition's slot in the top's row of eight. The height
# follows from the cell area once every flop has its scan twin, at the
# specification's 62% utilization of the core. CHANNEL_HEIGHT_UM, where set,
# holds an outline that the top has already taken.
#
# First synthesis of the full RTL, 6,357 flops:
#   cell area after scan   A = 5,110.9 um2
#   core width             W = 80 - 2 x 1.08 = 77.84 um
#   core height            H = A / 0.62 / W = 105.9 um, or 394 rows of 0.27 um = 106.38 um
#   outline                80.00 x 108.54 um at 61.7%

source $::env(COMMON_FLOW)/scan_cells.tcl

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set row_step 0.27

# ----------------------------------------------------------------------------
# Cell area after scan
# ----------------------------------------------------------------------------

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set db        [ord::get_db]
set cell_area 0.0
set flops     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin   [scan_twin_name [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set width_um    $::env(CHANNEL_WIDTH_UM)
set margin_x    $::env(CHANNEL_MARGIN_X_UM)
set margin_y    $::env(CHANNEL_MARGIN_Y_UM)
set utilization [expr {$::env(CHANNEL_UTILIZATION) / 100.0}]
set core_width  [expr {$width_um - 2 * $margin_x}]

if {[info exists ::env(CHANNEL_HEIGHT_UM)] && $::env(CHANNEL_HEIGHT_UM) ne ""} {
  set height_um   $::env(CHANNEL_HEIGHT_UM)
  set core_height [expr {$height_um - 2 * $margin_y}]
} else {
  set rows        [expr {int(ceil($cell_area / $utilization / $core_width / $row_step))}]
  set rows        [expr {$rows + $rows % 2}]
  set core_height [expr {$rows * $row_step}]
  set height_um   [format %.2f [expr {$core_height + 2 * $margin_y}]]
  set core_height [expr {$height_um - 2 * $margin_y}]
}

set ::env(DIE_AREA)  "0 0 $width_um $height_um"
set ::env(CORE_AREA) "$margin_x $margin_y [expr {$width_um - $margin_x}] [expr {$margin_y + $core_height}]"

puts [format "channel outline: %d flops, cell area after scan %.1f um2" $flops $cell_area]
puts [format "channel outline: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $width_um $height_um $core_width $core_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
