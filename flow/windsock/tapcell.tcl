# ============================================================================
# tapcell.tcl
# Well taps and placement of the test clock muxes
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Rows around the SRAM halos
# ----------------------------------------------------------------------------

# The SRAM halos are placement blockages wider than the rows' macro halo.
# Rows are cut at their edges before the taps go in, so that every segment
# gets endcaps and taps of its own. Taps left inside a halo would leave the
# rows beside it untapped.
set min_width [expr {2 * $dbu}]
set cut 0
foreach row [$block getRows] {
    set box   [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area yMax] <= [$box yMin] || [$area yMin] >= [$box yMax]} continue
        set kept {}
        foreach span $spans {
            lassign $span low high
            if {[$area xMax] <= $low || [$area xMin] >= $high} {
                lappend kept $span
                continue
            }
            if {[$area xMin] > $low}  { lappend kept [list $low [$area xMin]] }
            if {[$area xMax] < $high} { lappend kept [list [$area xMax] $high] }
        }
        set spans $kept
    }
    if {$spans eq [list [list [$box xMin] [$box xMax]]]} continue

    set site   [$row getSite]
    set step   [$site getWidth]
    set origin [$box xMin]
    set name   [$row getName]
    set orient [$row getOrient]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    set part 0
    foreach span $spans {
        lassign $span low high
        set low   [expr {$origin + $step * int(ceil(($low - $origin) / double($step)))}]
        set sites [expr {($high - $low) / $step}]
        if {$sites * $step < $min_width} continue
        odb::dbRow_create $block ${name}_$part $site $low $y $orient HORIZONTAL $sites $step
        incr part
    }
    incr cut
}
puts "windsock: $cut rows cut at SRAM halos"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
    -distance         25 \
    -tapcell_master   $::env(TAP_CELL_NAME) \
    -endcap_master    $::env(TAP_CELL_NAME) \
    -halo_width_x     $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y     $::env(MACRO_ROWS_HALO_Y)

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
proc place_root_mux {port {inst ""}} {
    set block [ord::get_db_block]
    if {$inst eq ""} {
        set inst [root_mux $port]
    }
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

    # The mux's other gates and its port buffer go beside it. Left to the
    # placer, they landed in the next channel, and their nets crossed the
    # partitions, where no horizontal track is free.
    if {[string first / [$inst getName]] < 0} {
        return
    }
    set prefix [string range [$inst getName] 0 [string last / [$inst getName]]]
    set others {}
    foreach other [$block getInsts] {
        if {$other ne $inst && [string first $prefix [$other getName]] == 0} {
            lappend others $other
        }
    }
    lappend others [buffer_port $port]
    set right  [expr {$left + $width + $site}]
    set lower  [expr {$left - $site}]
    foreach other $others {
        set size [[$other getMaster] getWidth]
        if {$right + $size <= [$box xMax] - 2 * $site} {
            set spot  $right
            set right [expr {$right + $size + $site}]
        } else {
            set spot  [expr {$lower - $size}]
            set lower [expr {$spot - $site}]
        }
        $other setOrient [$row getOrient]
        $other setLocation $spot [$box yMin]
        $other setPlacementStatus FIRM
    }
}

# A clock port drives one buffer, which drives the mux or muxes, so that no
# port meets logic directly.
proc buffer_port {port} {
    set block  [ord::get_db_block]
    set net    [[$block findBTerm $port] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_port_$port]
    set out    [odb::dbNet_create $block clock_port_${port}_net]
    foreach iterm [$net getITerms] {
        $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    return $buffer
}

for {set n 0} {$n < 8} {incr n} {
    place_root_mux ck_ch$n
}
place_root_mux pim_clk
place_root_mux scan_clk [buffer_port scan_clk]
