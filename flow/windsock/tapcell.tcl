# ============================================================================
# tapcell.tcl
# Well taps and placement of the test clock muxes
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

tapcell \
    -distance         25 \
    -tapcell_master   $::env(TAP_CELL_NAME) \
    -endcap_master    $::env(TAP_CELL_NAME) \
    -halo_width_x     $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y     $::env(MACRO_ROWS_HALO_Y)

# The SRAM halos are placement blockages wider than the rows' macro halo,
# and tapcell puts taps and endcaps in them too. No cell can be placed
# there, so those go.
set tap_master $::env(TAP_CELL_NAME)
set removed 0
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap_master} continue
        set box [$inst getBBox]
        if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
puts "windsock: $removed taps and endcaps removed from SRAM halos"

# ----------------------------------------------------------------------------
# Test clock muxes
# ----------------------------------------------------------------------------

# The mux of a clock root is the one cell that its port drives.
proc root_mux {port} {
    set found {}
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        lappend found [$iterm getInst]
    }
    if {[llength $found] != 1} {
        error "$port drives [llength $found] cells, not one root mux"
    }
    return [lindex $found 0]
}

# A mux goes on the row just inside its clock pin, centred on the pin, and
# stays there. Where two clocks share a channel, the second takes the next
# row in.
set ::mux_rows {}
proc place_root_mux {port} {
    set block [ord::get_db_block]
    set inst  [root_mux $port]
    set pin   [[$block findBTerm $port] getBBox]
    set x     [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set north [expr {[$pin yMin] > [[$block getDieArea] yMax] / 2}]
    set ranked {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        lappend ranked [list [expr {$north ? [[$block getDieArea] yMax] - [$box yMax] : [$box yMin]}] $row]
    }
    set row ""
    foreach candidate [lsort -integer -index 0 $ranked] {
        if {[lindex $candidate 1] ni $::mux_rows} {
            set row [lindex $candidate 1]
            break
        }
    }
    if {$row eq ""} {
        error "no free row under the $port pin"
    }
    lappend ::mux_rows $row
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set left  [expr {[$box xMin] + $site * round(($x - $width / 2 - [$box xMin]) / double($site))}]
    set left  [expr {max([$box xMin] + 2 * $site, min($left, [$box xMax] - $width - 2 * $site))}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    puts "windsock: [$inst getName] for $port at [expr {$left / double([$block getDbUnitsPerMicron])}]"
}

for {set n 0} {$n < 8} {incr n} {
    place_root_mux ck_ch$n
}
place_root_mux pim_clk
