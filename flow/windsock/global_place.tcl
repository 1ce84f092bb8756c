# ============================================================================
# global_place.tcl
# Port buffers and the TSV register bands
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Ports that buffer_ports leaves
# ----------------------------------------------------------------------------

# buffer_ports skips inputs under case analysis (scan_en, test_mode), nets
# that also reach a partition pin (rst_chN_n), and ports wired only to
# partition pins, and in R24 repair had taken the buffers of pim_status[0]
# and [1] out again. Each such port gets a buffer of its own beside it,
# which repair may not remove. Ports that abut their partition pin stay as
# they are, since the partition buffers them; the scan ports of the middle
# partitions, wired to their pins by a route across the spine, get one.
# The top's own scan ports meet no cell until the chains are stitched after
# global placement, and are left to that step.
source [file join [file dirname [info script]] ports.tcl]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set standard 0
    set blocks   0
    set buffered 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            incr blocks
            continue
        }
        incr standard
        if {([string match BUF* [$master getName]] && [llength [$net getITerms]] == 1)
            || [string match TIE* [$master getName]]} {
            set buffered 1
        }
    }
    if {$buffered || ($standard == 0 && ($blocks == 0 || [port_abuts $bterm]))} continue

    set name   [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] port_buffer_$name]
    set inner  [odb::dbNet_create $block port_buffer_${name}_net]
    foreach iterm [$net getITerms] {
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr port_buffers
}
puts "windsock: $port_buffers port buffers beside ports that meet logic"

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
