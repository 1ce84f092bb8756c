# ============================================================================
# macro_place.tcl
# SRAM placement and halos
# ============================================================================

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set die       [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Partition slots
# ----------------------------------------------------------------------------

set slot_step  0
set slot_width 0
set spine_top  0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "channel"} {
        set slot_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set spine_top  [expr {[[$inst getBBox] yMin] / double($dbu)}]
    }
}
set slot_step $::env(PARTITION_PITCH_UM)
set centre    [expr {$die_width / 2}]

proc masters_of {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            lappend found $inst
        }
    }
    return $found
}

# Hard placement blockage around a placed macro.
proc halo {inst width} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set box   [$inst getBBox]
    set grow  [expr {round($width * $dbu)}]
    set die   [$block getDieArea]
    odb::dbBlockage_create $block \
        [expr {max([$die xMin], [$box xMin] - $grow)}] [expr {max([$die yMin], [$box yMin] - $grow)}] \
        [expr {min([$die xMax], [$box xMax] + $grow)}] [expr {min([$die yMax], [$box yMax] + $grow)}]
}

proc place_sram {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "windsock: %-40s %-3s %8.3f %8.3f" [$inst getName] $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# General stores
# ----------------------------------------------------------------------------

# Each store lies under its partition on the side away from the centre, with
# its pin edge facing the lane logic between it and the spine centre.
set store_halo $::env(GENERAL_STORE_HALO_UM)
set store_y    12.96
set lanes      {}
foreach inst [masters_of fakeram_256x128] {
    if {![regexp {(?:lane|store|general)[^0-9]*(\d+)} [$inst getName] -> lane]} {
        error "no lane index in [$inst getName]"
    }
    lappend lanes $lane
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set west  [expr {$lane * $slot_step}]
    if {$lane < 4} {
        place_sram $inst [expr {$west + $store_halo}] $store_y MY
    } else {
        place_sram $inst [expr {$west + $slot_width - $store_halo - $width}] $store_y R0
    }
    halo $inst $store_halo
}
if {[lsort -integer $lanes] ne {0 1 2 3 4 5 6 7}} {
    error "general stores found for lanes [lsort -integer $lanes]"
}

# ----------------------------------------------------------------------------
# Centre stores
# ----------------------------------------------------------------------------

# The scalar store faces west and the replay log and kernel store face east,
# so that the scalar port and the sequencer sit between them at the centre.
set centre_gap 10.0
foreach inst [masters_of fakeram7_64x256] {
    place_sram $inst [expr {$centre + $centre_gap}] 30.24 R0
    halo $inst 2.0
}
foreach inst [masters_of fakeram7_256x34] {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    place_sram $inst [expr {$centre - $centre_gap - $width}] 30.24 MY
    halo $inst 2.0
}
foreach inst [masters_of fakeram_32x46] {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    place_sram $inst [expr {$centre - $centre_gap - $width}] 12.96 MY
    halo $inst 2.0
}
