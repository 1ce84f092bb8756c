# ============================================================================
# spare_cells.tcl
# Spare gates for metal-only changes, after global placement
# ============================================================================

# About SPARE_FRACTION of the level's cells are added as spare groups, each
# a mix that can build a small next-state change: two inverters, two
# buffers, two NAND2, two NOR2, an AOI21, an OAI21, an AO22 (the kit has no
# two-input multiplexer; an AO22 with one of the inverters builds one) and a
# flop. Each group has its own tie-low cell, which holds every input of the
# group, the flop's clock among them, so no spare is on a clock network and
# none switches. The outputs stay open until a change connects them.
#
# The groups stand on an even grid over the rows that carry logic, away
# from macros and partitions; detailed placement then legalizes them near
# their grid points. Gates, buffers and tie cells are kept by dont_touch, so
# that repair neither resizes nor removes them. The flops are left free,
# since a dont_touch flop stops the tree builder (ODB-0370).
#
# The floorplan's utilization is that of the synthesized logic; the spares,
# like the repair buffers, fill in after it.

set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

set spare_mix {
    INVx2_ASAP7_75t_R    2
    BUFx2_ASAP7_75t_R    2
    NAND2x1_ASAP7_75t_R  2
    NOR2x1_ASAP7_75t_R   2
    AOI21x1_ASAP7_75t_R  1
    OAI21x1_ASAP7_75t_R  1
    AO22x1_ASAP7_75t_R   1
    DFFHQNx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_per_group 0
foreach {master count} $spare_mix {
    if {[$spare_db findMaster $master] eq "NULL"} {
        error "spare cells: no master $master"
    }
    incr spare_per_group $count
}

# The level's standard cells before the spares.
set spare_logic 0
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isEndCap]} continue
    if {[string match TAPCELL* [$master getName]]} continue
    incr spare_logic
}
set spare_groups [expr {int(ceil($::env(SPARE_FRACTION) * $spare_logic / double($spare_per_group)))}]

# A point is free when it lies in a row, at least SPARE_KEEPOUT_UM from any
# macro or partition.
set spare_keepout [expr {round($::env(SPARE_KEEPOUT_UM) * $spare_dbu)}]
set ::spare_rows {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    lappend ::spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::spare_blocks {}
foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::spare_blocks [list [expr {[$box xMin] - $spare_keepout}] [expr {[$box yMin] - $spare_keepout}] \
                               [expr {[$box xMax] + $spare_keepout}] [expr {[$box yMax] + $spare_keepout}]]
}
proc spare_inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}
proc spare_free {x y} {
    return [expr {[spare_inside $x $y $::spare_rows] && ![spare_inside $x $y $::spare_blocks]}]
}

# The row area's bounding box, and the grid step that gives at least one
# free point per group, from a square grid over it.
set spare_x0 [tcl::mathfunc::min {*}[lmap r $::spare_rows {lindex $r 0}]]
set spare_y0 [tcl::mathfunc::min {*}[lmap r $::spare_rows {lindex $r 1}]]
set spare_x1 [tcl::mathfunc::max {*}[lmap r $::spare_rows {lindex $r 2}]]
set spare_y1 [tcl::mathfunc::max {*}[lmap r $::spare_rows {lindex $r 3}]]
set spare_step [expr {sqrt(double($spare_x1 - $spare_x0) * ($spare_y1 - $spare_y0) / $spare_groups)}]
while {1} {
    set spare_points {}
    set columns [expr {max(1, int(($spare_x1 - $spare_x0) / $spare_step))}]
    set lines   [expr {max(1, int(($spare_y1 - $spare_y0) / $spare_step))}]
    set dx [expr {double($spare_x1 - $spare_x0) / $columns}]
    set dy [expr {double($spare_y1 - $spare_y0) / $lines}]
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {round($spare_x0 + ($i + 0.5) * $dx)}]
            set y [expr {round($spare_y0 + ($j + 0.5) * $dy)}]
            if {[spare_free $x $y]} {
                lappend spare_points [list $x $y]
            }
        }
    }
    if {[llength $spare_points] >= $spare_groups} break
    set spare_step [expr {$spare_step * 0.95}]
}
# Evenly spaced picks when the grid has more free points than groups.
set spare_picked {}
set spare_stride [expr {double([llength $spare_points]) / $spare_groups}]
for {set g 0} {$g < $spare_groups} {incr g} {
    lappend spare_picked [lindex $spare_points [expr {int($g * $spare_stride)}]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set spare_count 0
set spare_held  {}
set g 0
foreach point $spare_picked {
    lassign $point x y
    set tie [odb::dbInst_create $spare_block [$spare_db findMaster $spare_tie] spare_${g}_tie]
    set net [odb::dbNet_create $spare_block spare_${g}_tie_net]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spare_held $tie
    set k 0
    foreach {master count} $spare_mix {
        for {set c 0} {$c < $count} {incr c} {
            set inst [odb::dbInst_create $spare_block [$spare_db findMaster $master] spare_${g}_$k]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {![string match DFF* $master]} {
                lappend spare_held $inst
            }
            incr k
            incr spare_count
        }
    }
    incr g
}
# Supply pins are joined before dont_touch is set, because global_connect
# skips a dont_touch instance (ODB-0383), and the first release attempt
# left 372 spares of the partition on no supply net.
global_connect
foreach inst $spare_held {
    $inst setDoNotTouch 1
}
puts [format "spare cells: %d groups of %d cells (%d spares, %.2f%% of %d cells), grid step %.1f um" \
    $spare_groups $spare_per_group $spare_count [expr {100.0 * $spare_count / $spare_logic}] $spare_logic \
    [expr {$spare_step / $spare_dbu}]]
foreach point $spare_picked {
    puts [format "spare cells: group at %.2f %.2f" {*}[lmap v $point {expr {double($v) / $spare_dbu}}]]
}
