# ============================================================================
# global_place.tcl
# Port buffers and the TSV register bands
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Band procedures
# ----------------------------------------------------------------------------

# The TSV port register on a net, looked for through at most one inverter.
proc register_on {net skip} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip || [[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return $inst
        }
        if {[string match INV* $master] && $skip ne "" && ![string match INV* [[$skip getMaster] getName]]} {
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] || [$other isOutputSignal]} {
                    if {[$other getNet] ne $net && [$other getNet] ne "NULL"} {
                        set found [register_on [$other getNet] $inst]
                        if {$found ne ""} {
                            return $found
                        }
                    }
                }
            }
        }
    }
    return ""
}

# Free intervals of each row below a height, between two x limits, with the
# taps already in them taken out.
proc band_rows {low high height} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $height || [$box xMax] <= $low || [$box xMin] >= $high} continue
        lappend rows [list [$box yMin] [expr {max($low, [$box xMin])}] [expr {min($high, [$box xMax])}] \
            [$row getOrient] [[$row getSite] getWidth]]
    }
    return [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
}

# Spans already taken in each row of the band, by the taps.
proc band_taken {height} {
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box yMin] >= $height} continue
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $taken
}

# ----------------------------------------------------------------------------
# TSV register bands
# ----------------------------------------------------------------------------

# The registers and port buffers of channel N are laid out by the script in
# a band along the south edge under partition N, in columns that follow the
# order of the TSV pins below them, buffers nearest the pins. They are held
# through global placement and released for legalization after it.
set slot_width 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "channel"} {
        set slot_width [[$inst getMaster] getWidth]
    }
}
set slot_step   [expr {round($::env(PARTITION_PITCH_UM) * [$block getDbUnitsPerMicron])}]
set band_height [expr {round($::env(TSV_BAND_HEIGHT_UM) * $dbu)}]
set columns     16
set gap         1
set taken_rows  [band_taken $band_height]
set ::windsock_band_cells {}

for {set n 0} {$n < 8} {incr n} {
    set ports {}
    foreach port [get_ports "tsv_cmd_ch$n\[*\] tsv_rdata_ch$n\[*\] tsv_wdata_ch$n\[*\]"] {
        set bterm  [$block findBTerm [get_full_name $port]]
        set net    [$bterm getNet]
        set buffer ""
        foreach iterm [$net getITerms] {
            set buffer [$iterm getInst]
        }
        if {$buffer eq ""} {
            error "[$bterm getName] has no port buffer"
        }
        set far ""
        foreach iterm [$buffer getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
                set far [register_on [$iterm getNet] $buffer]
            }
        }
        if {$far eq ""} {
            error "[$bterm getName] reaches no TSV port register"
        }
        set box [$bterm getBBox]
        lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $buffer $far]
    }
    set ports [lsort -integer -index 0 $ports]

    set west     [expr {round($n * $slot_step)}]
    set width    [expr {$slot_width / $columns}]
    set per      [expr {int(ceil([llength $ports] / double($columns)))}]
    for {set c 0} {$c < $columns} {incr c} {
        set members [lrange $ports [expr {$c * $per}] [expr {($c + 1) * $per - 1}]]
        set cells   [concat [lmap item $members {lindex $item 1}] [lmap item $members {lindex $item 2}]]
        set low     [expr {$west + $c * $width}]
        set high    [expr {$low + $width}]
        foreach row [band_rows $low $high $band_height] {
            lassign $row y row_low row_high orient site
            set cursor $row_low
            set taken  [expr {[dict exists $taken_rows $y] ? [dict get $taken_rows $y] : {}}]
            while {[llength $cells]} {
                set inst [lindex $cells 0]
                set size [[$inst getMaster] getWidth]
                foreach span $taken {
                    lassign $span a b
                    if {$cursor < $b && $cursor + $size > $a} {
                        set cursor [expr {$row_low + $site * int(ceil(($b - $row_low) / double($site)))}]
                    }
                }
                if {$cursor + $size > $row_high} break
                $inst setOrient $orient
                $inst setLocation $cursor $y
                $inst setPlacementStatus FIRM
                lappend ::windsock_band_cells $inst
                set cursor [expr {$cursor + $size + $gap * $site}]
                set cells  [lrange $cells 1 end]
            }
            if {![llength $cells]} break
        }
        if {[llength $cells]} {
            error "tsv band $n column $c is full with [llength $cells] cells left"
        }
    }
    puts "windsock: tsv band $n holds [llength $ports] registers and their port buffers"
}
