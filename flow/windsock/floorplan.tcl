# ============================================================================
# floorplan.tcl
# Partition row and top-level pin placement
# ============================================================================

set block     [ord::get_db_block]
set tech      [ord::get_db_tech]
set dbu       [$block getDbUnitsPerMicron]
set die       [$block getDieArea]
set die_width [$die xMax]
set die_top   [$die yMax]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set ranked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "channel"} {
        lappend ranked [list [regsub {\D*} [$inst getName] {}] $inst]
    }
}
set partitions [lmap item [lsort -integer -index 0 $ranked] {lindex $item 1}]
if {[llength $partitions] != 8} {
    error "expected 8 channel partitions, found [llength $partitions]"
}

set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [$partition_master getWidth]
set partition_height [$partition_master getHeight]
set partition_pitch  [expr {round($::env(PARTITION_PITCH_UM) * $dbu)}]

# The partition brings ck_ch and rst_ch_n on its east edge, which faces the
# channel east of it; the die ends one channel east of the last partition.
#
# Each partition stands one M4 track below the north edge, so that its
# ck_ch and rst_ch_n pins on M4 stay on the top's tracks. A host port that
# ends at the die's edge then reaches past the partition's pin, outside its
# obstruction. A port wholly inside the pin stops extraction (ODB-0420,
# R23), and one that ends past the die's edge lies outside the block.
set m4_grid     [$block findTrackGrid [$tech findLayer M4]]
set setback     [lindex [$m4_grid getGridPatternY 0] 2]
set partition_y [expr {$die_top - $partition_height - $setback}]
foreach inst $partitions {
    set n [regsub {\D*} [$inst getName] {}]
    $inst setOrient R0
    $inst setLocation [expr {$n * $partition_pitch}] $partition_y
    $inst setPlacementStatus FIRM
    puts "windsock: [$inst getName] at [um [expr {$n * $partition_pitch}]] [um $partition_y]"
}

# ----------------------------------------------------------------------------
# Pin procedures
# ----------------------------------------------------------------------------

# Centre of an instance pin, in microns, with its layer.
proc pin_shape {inst mterm_name} {
    set iterm [$inst findITerm $mterm_name]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $mterm_name"
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            break
        }
    }
    set bbox [$iterm getBBox]
    return [list $layer [um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]] [um [$bbox yMin]] [um [$bbox yMax]]]
}

proc track_x {layer x} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set origin [um [lindex [$grid getGridPatternX 0] 0]]
    set step   [um [lindex [$grid getGridPatternX 0] 2]]
    return [expr {$origin + round(($x - $origin) / $step) * $step}]
}

proc put_pin {name layer x edge {depth 0.300}} {
    set width [dict get {M3 0.018 M5 0.024 M7 0.032} $layer]
    set top   [um [[[ord::get_db_block] getDieArea] yMax]]
    set x     [track_x $layer $x]
    set y     [expr {$edge eq "north" ? $top - $depth / 2 : $depth / 2}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size [list $width $depth] -force_to_die_boundary
}

# Spread names in order over [low, high] on one edge, alternating between
# layers so that each layer keeps two tracks a pin.
proc spread_edge {names low high layers edge} {
    set count [llength $names]
    set step  [expr {($high - $low) / max(1, $count - 1)}]
    set i 0
    foreach name $names {
        put_pin $name [lindex $layers [expr {$i % [llength $layers]}]] [expr {$low + $i * $step}] $edge
        incr i
    }
}

proc bus_bits {pattern} {
    return [lsort -dictionary [lmap term [get_ports $pattern] {get_name $term}]]
}

# ----------------------------------------------------------------------------
# Host pins over the partitions
# ----------------------------------------------------------------------------

# Each host port sits on the partition's own host pin, on its layer, so the
# two shapes abut at the north edge. A partition whose host pins are not all
# on its north edge on an upright layer gets its ports spread over its width
# in the order of its pins instead.
foreach inst $partitions {
    set n [regsub {\D*} [$inst getName] {}]
    set ports  [concat [bus_bits host_cmd_ch$n\[*\]] [bus_bits host_status_ch$n\[*\]] host_stall_ch$n]
    set shapes {}
    set abut   1
    foreach port $ports {
        regsub "_ch$n" $port {} inner
        lassign [pin_shape $inst $inner] layer x low high
        if {$layer ni {M3 M5 M7} || $high < [um [expr {$partition_y + $partition_height}]] - 0.01} {
            set abut 0
        }
        lappend shapes [list $port $layer $x $low $high]
    }
    # An abutting port runs from the die's edge to the south end of the
    # partition's pin. Deeper (R22), it reached the partition's own wires
    # under an unread pin, and LVS found host_cmd_chN[36] shorted to
    # host_cmd_chN[42].
    if {$abut} {
        foreach shape $shapes {
            lassign $shape port layer x low high
            put_pin $port $layer $x north [expr {[um $die_top] - $low}]
        }
        continue
    }
    puts "windsock: [$inst getName] host pins are not on its north edge, spread over it"
    set ordered [lmap shape [lsort -real -index 3 [lsort -real -index 2 $shapes]] {lindex $shape 0}]
    set west [expr {$n * [um $partition_pitch]}]
    spread_edge $ordered [expr {$west + 1.0}] [expr {$west + [um $partition_width] - 1.0}] {M5 M7} north
}

# ----------------------------------------------------------------------------
# Channel clocks and resets
# ----------------------------------------------------------------------------

# ck_chN and rst_chN_n enter at the north end of the channel on the side of
# the partition's ck_ch pin, where the test clock mux of ck_chN is placed.
# A channel that two partitions face carries both clocks, side by side.
set partition_step [um $partition_pitch]
set partition_span [um $partition_width]
set gap_width      [expr {$partition_step - $partition_span}]
set gaps           {}
foreach inst $partitions {
    set n [regsub {\D*} [$inst getName] {}]
    lassign [pin_shape $inst ck_ch] layer x
    set west [expr {$n * $partition_step}]
    if {$x - $west < $partition_span / 2 && $n > 0} {
        dict lappend gaps [expr {$n - 1}] $n
    } else {
        dict lappend gaps $n $n
    }
}
dict for {gap clocks} $gaps {
    set centre [expr {($gap + 1) * $partition_step - $gap_width / 2}]
    set slot   [expr {-0.96 * ([llength $clocks] - 1)}]
    foreach n $clocks {
        put_pin ck_ch$n      M5 [expr {$centre + $slot - 0.48}] north
        put_pin rst_ch${n}_n M5 [expr {$centre + $slot + 0.48}] north
        set slot [expr {$slot + 1.92}]
    }
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# The centre of the south edge carries pim_clk, pim_rst_n, the test ports
# and pim_status. TSV pins of channel_3 and channel_4 stop short of it.
set centre      [expr {[um $die_width] / 2}]
set centre_half 12.0

set centre_pins [concat [bus_bits {scan_in[*]}] [bus_bits {pim_status[*]}] \
                        test_mode scan_en scan_clk]
set centre_east [concat pim_rst_n [bus_bits {scan_out[*]}]]
put_pin pim_clk M5 $centre south
spread_edge $centre_pins [expr {$centre - $centre_half}] [expr {$centre - 0.5}] {M5 M7} south
spread_edge $centre_east [expr {$centre + 0.5}] [expr {$centre + $centre_half}] {M5 M7} south

# TSV pins under their partition, in the order of the partition's own pins.
foreach inst $partitions {
    set n [regsub {\D*} [$inst getName] {}]
    set ordered {}
    foreach port [concat [bus_bits tsv_cmd_ch$n\[*\]] [bus_bits tsv_rdata_ch$n\[*\]] \
                         [bus_bits tsv_wdata_ch$n\[*\]]] {
        regsub "_ch$n" $port {} inner
        lappend ordered [list [lindex [pin_shape $inst $inner] 1] $port]
    }
    set ordered [lmap item [lsort -real -index 0 $ordered] {lindex $item 1}]
    set low  [expr {$n * $partition_step + 1.0}]
    set high [expr {$n * $partition_step + $partition_span - 1.0}]
    if {$n == 3} {
        set high [expr {min($high, $centre - $centre_half - 1.0)}]
    }
    if {$n == 4} {
        set low [expr {max($low, $centre + $centre_half + 1.0)}]
    }
    spread_edge $ordered $low $high {M5 M7} south
}
