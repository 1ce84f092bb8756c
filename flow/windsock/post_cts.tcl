# ============================================================================
# post_cts.tcl
# Macro clock pins hung on the trees, then timing repair
# ============================================================================

# ORFS sources this file inside a procedure, so what the procedures below
# share is global.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::clock_procs_dir [file dirname [file normalize [info script]]]
set ::parasitics -placement
source $::clock_procs_dir/clock_procs.tcl

foreach latency {CHANNEL_CK_LATENCY_PS CHANNEL_PIM_LATENCY_PS} {
    if {[llength $::env($latency)] != 2} {
        error "$latency is '$::env($latency)': the partition's views give no clock insertion"
    }
}

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Registers on branch nets
# ----------------------------------------------------------------------------

# The tree builder can hang a few registers straight on a branch net, far
# from its buffer: in R26 two reset synchronizer stages of channel 4 sat on
# a level-2 net 34 um from its driver and saw 90 ps of clock slew at TT,
# the only pins over the limit. Registers on a net that also drives the
# tree's own buffers, whose slew at SS exceeds the tree's target, get a
# buffer of the tree's list at their centre, one for each such net. This
# runs before the macro pins are hung on the trees.
proc branch_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

proc slow_branch_registers {limit} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $limit && [branch_net [$iterm getNet]]} {
            dict lappend found [[$iterm getNet] getName] $iterm
        }
    }
    return $found
}

estimate_parasitics -placement
set slow_pins    [slow_branch_registers $::env(CTS_MAX_SLEW_PS)]
set slew_buffers 0
dict for {name iterms} $slow_pins {
    set xs [lmap iterm $iterms {lindex [iterm_xy $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [iterm_xy $iterm] 1}]
    buffer_before $iterms BUFx4_ASAP7_75t_L clock_slew_buffer_$slew_buffers [list [mean_of $xs] [mean_of $ys]] 0
    puts "windsock: [llength $iterms] registers on branch net $name over $::env(CTS_MAX_SLEW_PS) ps at SS, behind clock_slew_buffer_$slew_buffers"
    incr slew_buffers
}
estimate_parasitics -placement
puts "windsock: $slew_buffers clock slew buffers, [dict size [slow_branch_registers $::env(CTS_MAX_SLEW_PS)]] branch nets left over the target"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set ::report [open $::env(REPORTS_DIR)/4_clock_offsets.txt w]
puts $::report [format "%-36s %9s %9s %9s %9s %6s" pin target_ss arrival_ss target_ff arrival_ff cells]

proc record {name targets times count} {
    set line [format "%-36s %9.1f %9.1f %9.1f %9.1f %6d" $name \
        [lindex $targets 0] [lindex $times 0] [lindex $targets 1] [lindex $times 1] $count]
    puts $::report $line
    puts "windsock: $line"
}


# Delay cells ahead of a pin until the worse of its corner errors is as
# small as whole cells make it. The first cell measures the step in each
# corner, the count that minimizes the worse error goes in at once, because
# each estimate of the parasitics takes seconds, and single cells are then
# added or taken out while that improves the worse error. A cell shrinks
# more at the fast corner than a wire does, so the corners can't both be
# met exactly.
proc pad_pin {iterm clock targets} {
    set name   [iterm_name $iterm]
    set errors [errors_ps [latencies_ps $name $clock] $targets]
    set cells  {}
    if {[worst_of $errors] > -6} {
        return 0
    }
    lappend cells [buffer_before [list $iterm] $::delay_cell clock_delay_[tag_of $name]_0]
    set next   1
    set after  [errors_ps [latencies_ps $name $clock] $targets]
    set steps  [lmap a $after b $errors {expr {max(1.0, $a - $b)}}]
    set best   [list 1 [expr {abs([worst_of $after])}]]
    for {set n 2} {$n <= 16} {incr n} {
        set worst [expr {abs([worst_of [lmap a $after s $steps {expr {$a + ($n - 1) * $s}}]])}]
        if {$worst < [lindex $best 1]} {
            set best [list $n $worst]
        }
    }
    for {set k 1} {$k < [lindex $best 0]} {incr k} {
        lappend cells [buffer_before [list $iterm] $::delay_cell clock_delay_[tag_of $name]_$next "" 0]
        incr next
    }
    estimate_parasitics -placement
    set errors [errors_ps [latencies_ps $name $clock] $targets]
    while {1} {
        set worst [worst_of $errors]
        if {$worst > 0 && [llength $cells] > 0} {
            # Late: the outermost cell, nearest the pin, comes out.
            set last [lindex $cells end]
            unbuffer $last
            set trial [errors_ps [latencies_ps $name $clock] $targets]
            if {abs([worst_of $trial]) < abs($worst)} {
                set cells  [lrange $cells 0 end-1]
                set errors $trial
                continue
            }
            lappend cells [buffer_before [list $iterm] $::delay_cell clock_delay_[tag_of $name]_$next]
            incr next
        } elseif {$worst < 0 && [llength $cells] < 16} {
            set cell [buffer_before [list $iterm] $::delay_cell clock_delay_[tag_of $name]_$next]
            incr next
            set trial [errors_ps [latencies_ps $name $clock] $targets]
            if {abs([worst_of $trial]) < abs($worst)} {
                lappend cells $cell
                set errors $trial
                continue
            }
            unbuffer $cell
        }
        break
    }
    return [llength $cells]
}

# ----------------------------------------------------------------------------
# ck_chN: partition pin and TSV registers on one root
# ----------------------------------------------------------------------------

# The partition's registers arrive its own mean latency after its ck_ch pin,
# and the top's TSV port registers must arrive with them in both corners.
# The pin gets a driver of its own at the pin, and delay cells go ahead of
# whichever side is early on the mean of the corners. A cell stays only if
# it makes the worse corner's error smaller: run R16 swung between the two
# sides for sixteen cells and left the pin of channel_0 120 ps late.
# The pin's cells go ahead of its driver, because the partition's views
# take their insertion with that driver at the pin. Behind a delay cell the
# pin saw a weaker slew, and in R28 channel_4's registers came 18.6 ps later
# in flat timing than its pin arrival and views predicted.
proc ck_errors {n clock pins internal} {
    set pin_times [latencies_ps channel_$n/ck_ch $clock]
    set targets   [lmap time $pin_times inside $internal {expr {$time + $inside}}]
    return [errors_ps [mean_latencies_ps $pins $clock] $targets]
}

set ck_internal $::env(CHANNEL_CK_LATENCY_PS)
for {set n 0} {$n < 8} {incr n} {
    set clock ck_ch$n
    set root  [root_net_of $clock]
    set pins  [register_clock_pins $clock]
    set loads [net_loads $root]
    set pin   [held_iterm channel_$n ck_ch]
    $pin connect [buffer_from $root $::driver_cell clock_driver_channel_${n}_ck_ch [iterm_xy $pin]]
    set feed  [[$block findInst clock_driver_channel_${n}_ck_ch] findITerm A]
    estimate_parasitics -placement

    set count  0
    set errors [ck_errors $n $clock $pins $ck_internal]
    while {abs([worst_of $errors]) > 6 && $count < 16} {
        if {[mean_of $errors] < 0} {
            set cell [buffer_before $loads $::delay_cell clock_delay_${clock}_tree_$count]
        } else {
            set cell [buffer_before [list $feed] $::delay_cell clock_delay_channel_${n}_ck_ch_$count \
                          [iterm_xy $feed]]
        }
        set next [ck_errors $n $clock $pins $ck_internal]
        if {abs([worst_of $next]) >= abs([worst_of $errors])} {
            unbuffer $cell
            break
        }
        set errors $next
        incr count
    }
    set pin_times [latencies_ps channel_$n/ck_ch $clock]
    record "$clock registers" [lmap time $pin_times internal $ck_internal {expr {$time + $internal}}] \
        [mean_latencies_ps $pins $clock] $count
    record "channel_$n/ck_ch" $pin_times $pin_times 0
}

# ----------------------------------------------------------------------------
# pim_clk: partition branch
# ----------------------------------------------------------------------------

# The partitions' pim_clk pins hang on a trunk of their own along the top of
# the spine. A branch buffer beside the root drives a split buffer straight
# above it, and from there one chain runs west and one east, with a buffer
# under each partition's pin that drives the pin and the next buffer out.
# On the register tree the far partitions came 245 ps late.
#
# No trunk wire runs further than the repeat span without a buffer. With
# one buffer a partition (85 um) and the 100 um rise from the root, wire
# was 98 ps of channel_7's 362 ps at SS and 97 of 248 ps at FF in R29's
# routed database, since a wire's delay does not shrink at the fast corner
# as a cell's does; its pin then came 35 ps late at FF and 12 ps at SS, and
# no count of delay cells could meet both. In R29 the tree builder spaced
# its own trunk buffers 41 to 48 um apart, and a register's arrival at FF
# was 0.61 of that at SS.
set pim_root       [root_net_of pim_clk]
set pim_pins       [register_clock_pins pim_clk]
set register_loads [net_loads $pim_root]
set pim_internal   $::env(CHANNEL_PIM_LATENCY_PS)
set ::repeat_span  [expr {50 * $::dbu}]

# Buffers from a net to a point, the repeaters evenly spaced along the
# straight run, the last at the point. Returns the last buffer's net.
proc trunk_run {net from to name} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length  [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set repeats [expr {int(ceil($length / double($::repeat_span) - 0.05)) - 1}]
    for {set k 1} {$k <= $repeats} {incr k} {
        set fraction [expr {$k / double($repeats + 1)}]
        set point [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        set net [buffer_from $net $::trunk_cell ${name}_repeat_$k $point]
    }
    return [buffer_from $net $::trunk_cell $name $to]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spine_top  [[[$block findInst channel_0] getBBox] yMin]
lassign [iterm_xy [[$block findInst clock_root_pim_clk] findITerm Y]] root_x root_y
set split_xy   [list $root_x [expr {$spine_top - 2 * $row_height}]]
set branch_net [buffer_from $pim_root $::trunk_cell clock_branch_pim_clk [list $root_x $root_y]]
set split_net  [trunk_run $branch_net [list $root_x $root_y] $split_xy clock_split_pim_clk]

set trunk_repeaters 0
foreach order {{3 2 1 0} {4 5 6 7}} {
    set feed $split_net
    set from $split_xy
    foreach n $order {
        set pin [held_iterm channel_$n pim_clk]
        lassign [iterm_xy $pin] x y
        set to   [list $x [expr {$y - 2 * $row_height}]]
        set feed [trunk_run $feed $from $to clock_trunk_pim_clk_$n]
        set from $to
        $pin connect $feed
    }
}
foreach inst [$block getInsts] {
    if {[string match clock_*_pim_clk*_repeat_* [$inst getName]]} {
        incr trunk_repeaters
    }
}
puts "windsock: $trunk_repeaters repeaters on the partitions' pim_clk trunk, at most [expr {$::repeat_span / $::dbu}] um apart"
estimate_parasitics -placement

# The trunk's far ends cannot come early enough for the register tree as
# built, so the register tree is delayed at its root until the latest
# partition is on target. The nearer partitions are then padded.
proc pim_targets {pins internal} {
    set means [mean_latencies_ps $pins pim_clk]
    return [lmap mean $means inside $internal {expr {$mean - $inside}}]
}

proc latest_partition_error {targets} {
    set latest ""
    for {set n 0} {$n < 8} {incr n} {
        set error [mean_of [errors_ps [latencies_ps channel_$n/pim_clk pim_clk] $targets]]
        if {$latest eq "" || $error > $latest} {
            set latest $error
        }
    }
    return $latest
}

set count 0
set pim_targets [pim_targets $pim_pins $pim_internal]
while {[latest_partition_error $pim_targets] > 6 && $count < 8} {
    buffer_before $register_loads $::delay_cell clock_delay_pim_clk_tree_$count
    set pim_targets [pim_targets $pim_pins $pim_internal]
    incr count
}
set pim_mean [mean_latencies_ps $pim_pins pim_clk]
record "pim_clk registers" $pim_mean $pim_mean $count

for {set n 0} {$n < 8} {incr n} {
    set pin   [held_iterm channel_$n pim_clk]
    set count [pad_pin $pin pim_clk $pim_targets]
    record "channel_$n/pim_clk" $pim_targets [latencies_ps channel_$n/pim_clk pim_clk] $count
}

# ----------------------------------------------------------------------------
# pim_clk: SRAMs on the register tree
# ----------------------------------------------------------------------------

# Each SRAM is clocked its planned offset ahead of the mean of the pim_clk
# registers. Its clock leaves the register tree at a node near the macro
# whose arrival lies far enough ahead of target, through a tap buffer beside
# that node, and reaches the pin through delay cells and a driver just
# outside the macro's halo. Taken from the partitions' trunk (R23 to R25),
# the far SRAMs followed the trunk's serial delay and missed the plan by 30
# to 60 ps once routed.
proc tree_nodes {root} {
    set nodes {}
    set nets  [list $root]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {![string match clkbuf_* $name] && ![string match clock_delay_pim_clk_tree_* $name]} continue
            lappend nets [[$inst findITerm Y] getNet]
            if {[string match clkbuf_* $name]} {
                lappend nodes $inst
            }
        }
    }
    return $nodes
}

set sram_offset [sram_offsets]

# The partitions' trunk buffers are candidates too: under the far
# partitions the register tree's local nodes lead the SRAM target by too
# little (R26 at the tree stage: the outer lane stores up to 108 ps late).
set nodes [tree_nodes $pim_root]
foreach inst [$block getInsts] {
    if {[string match clock_trunk_pim_clk_* [$inst getName]] || [$inst getName] eq "clock_split_pim_clk"} {
        lappend nodes $inst
    }
}
set node_times [dict create]
foreach node $nodes {
    dict set node_times [$node getName] [latencies_ps "[$node getName]/Y" pim_clk]
}
puts "windsock: [llength $nodes] register tree nodes of pim_clk"

# Each timing update takes about half a minute here, so all SRAMs move
# together: every chain is built, measured, and rebuilt from a node whose
# lead covers the chain's measured delay, until none is late.
set srams [sram_names]
set sram_targets [dict create]
set sram_points  [dict create]
set sram_near    [dict create]
foreach inst $srams {
    set targets [lmap time $pim_mean offset $sram_offset {expr {$time + $offset}}]
    set iterm   [held_iterm $inst clk]
    lassign [iterm_xy $iterm] x y
    set box  [[$block findInst $inst] getBBox]
    set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - 5 * $::dbu : [$box xMax] + 5 * $::dbu}]
    dict set sram_targets $inst $targets
    dict set sram_points  $inst [list $side $y]

    set near {}
    foreach node $nodes {
        lassign [iterm_xy [$node findITerm Y]] node_x node_y
        set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
        set lead [lmap target $targets time [dict get $node_times [$node getName]] {expr {$target - $time}}]
        lappend near [list $lead $distance $node]
    }
    dict set sram_near $inst $near
}

# The chain's own delay is first taken as 60 ps at the slow corner and 36
# ps at the fast one, and the nearest node leading by that much and two
# delay cells more in both corners is tried, or the node nearest to such a
# lead if none has it. The two cells are room for the routed ECO to take
# out: in R26 the routed register tree came 10 to 27 ps further ahead of
# the SRAM branches than estimated here, and the chains that had no delay
# cell left could not be brought earlier. Both corners count, because a
# node whose path is mostly wire leads at the slow corner by more than at
# the fast one: in R29 the lane 6 and lane 7 stores, clocked from the
# partitions' trunk under channel_6 for its slow-corner lead, came 26 and
# 34 ps late at FF once routed.
if {[catch {delay_step} sram_step]} {
    error "windsock: no delay cell to size the SRAM chains' headroom from: $sram_step"
}
set sram_headroom [lmap step $sram_step {expr {2 * $step}}]
proc shortfall {lead need} {
    return [tcl::mathfunc::max {*}[lmap have $lead want $need {expr {$want - $have}}]]
}
proc pick_node {near need} {
    set best  ""
    set least ""
    foreach entry $near {
        lassign $entry lead distance node
        set short [shortfall $lead $need]
        if {$least eq "" || $short < [lindex $least 0]} {
            set least [list $short $entry]
        }
        if {$short > 0} continue
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best $entry
        }
    }
    if {$best eq ""} {
        set best [lindex $least 1]
    }
    return $best
}

set chain_delay [dict create]
foreach inst $srams {
    dict set chain_delay $inst {60.0 36.0}
}
set sram_best [dict create]
set pending $srams
for {set round 1} {$round <= 4 && [llength $pending]} {incr round} {
    foreach inst $pending {
        set need   [lmap delay [dict get $chain_delay $inst] room $sram_headroom {expr {$delay + $room}}]
        set choice [pick_node [dict get $sram_near $inst] $need]
        if {[$block findInst clock_driver_[tag_of $inst]] ne "NULL"} {
            drop_sram_chain $inst
        }
        build_sram_chain $inst [lindex $choice 2] [dict get $sram_points $inst]
        dict set sram_choice $inst $choice
    }
    estimate_parasitics -placement
    set late {}
    foreach inst $pending {
        lassign [dict get $sram_choice $inst] lead distance node
        set times [latencies_ps "$inst/clk" pim_clk]
        set delay [lmap time $times start [dict get $node_times [$node getName]] {expr {$time - $start}}]
        set error [worst_of [errors_ps $times [dict get $sram_targets $inst]]]
        puts [format "windsock: %s round %d from %s, lead %.1f %.1f ps, chain %.1f %.1f ps, error %+.1f ps" \
                  $inst $round [$node getName] {*}$lead {*}$delay $error]
        if {![dict exists $sram_best $inst] || $error < [lindex [dict get $sram_best $inst] 0]} {
            dict set sram_best $inst [list $error [dict get $sram_choice $inst]]
        }
        if {$error > 6} {
            dict set chain_delay $inst [lmap value $delay {expr {$value + 3}}]
            lappend late $inst
        }
    }
    set pending $late
}
# An SRAM still late keeps the round that left it least late.
if {[llength $pending]} {
    puts "windsock: SRAM clocks still late after four rounds: $pending"
    foreach inst $pending {
        lassign [dict get $sram_best $inst] error choice
        drop_sram_chain $inst
        build_sram_chain $inst [lindex $choice 2] [dict get $sram_points $inst]
        dict set sram_choice $inst $choice
    }
    estimate_parasitics -placement
}

# Delay cells to target, counted from the step of one cell, then single
# cells while that helps.
set step [delay_step]
foreach inst $srams {
    set errors [errors_ps [latencies_ps "$inst/clk" pim_clk] [dict get $sram_targets $inst]]
    set change [best_change $errors $step 0]
    for {set k 0} {$k < $change} {incr k} {
        add_sram_delay $inst clock_delay_[tag_of $inst]_[incr ::delay_serial] 0
    }
}
estimate_parasitics -placement
foreach inst $srams {
    set targets [dict get $sram_targets $inst]
    set count [trim_sram $inst $targets]
    puts "windsock: $inst clocked from [[lindex [dict get $sram_choice $inst] 2] getName]"
    record "$inst/clk" $targets [latencies_ps "$inst/clk" pim_clk] $count
}

# ----------------------------------------------------------------------------
# Delay chains trimmed after legalization
# ----------------------------------------------------------------------------

# The delay cells go in at their pins, inside the SRAM halos and the
# channels between partitions, and legalization carries them off. In R22's
# routed database the SRAMs came 26 to 63 ps later against the registers
# than this stage had measured. So the chains are legalized, measured
# again, and cut back or lengthened beside their last cell.
proc chain_cells {iterm} {
    set prefix clock_delay_[tag_of [iterm_name $iterm]]_
    set cells  {}
    set net    [$iterm getNet]
    while {1} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || [string first $prefix [$driver getName]] != 0} {
            return $cells
        }
        set cells [linsert $cells 0 $driver]
        set net   [[$driver findITerm A] getNet]
    }
}

proc trim_pin {iterm clock targets} {
    set name   [iterm_name $iterm]
    set cells  [chain_cells $iterm]
    set next   0
    set errors [errors_ps [latencies_ps $name $clock] $targets]
    while {1} {
        set worst [worst_of $errors]
        if {$worst > 6 && [llength $cells] > 0} {
            set last  [lindex $cells end]
            set point [$last getLocation]
            unbuffer $last
            set cells [lrange $cells 0 end-1]
            set trial [errors_ps [latencies_ps $name $clock] $targets]
            if {abs([worst_of $trial]) < abs($worst)} {
                set errors $trial
                continue
            }
            lappend cells [buffer_before [list $iterm] $::delay_cell clock_delay_[tag_of $name]_trim_$next $point]
            incr next
        } elseif {$worst < -6 && [llength $cells] < 16} {
            if {[llength $cells] > 0} {
                set point [[lindex $cells end] getLocation]
            } else {
                set point [iterm_xy $iterm]
            }
            set cell [buffer_before [list $iterm] $::delay_cell clock_delay_[tag_of $name]_trim_$next $point]
            incr next
            set trial [errors_ps [latencies_ps $name $clock] $targets]
            if {abs([worst_of $trial]) < abs($worst)} {
                lappend cells $cell
                set errors $trial
                continue
            }
            unbuffer $cell
        }
        break
    }
    return [llength $cells]
}

detailed_placement
estimate_parasitics -placement
set pim_mean    [mean_latencies_ps $pim_pins pim_clk]
set pim_targets [pim_targets $pim_pins $pim_internal]
record "pim_clk registers legalized" $pim_mean $pim_mean 0
for {set n 0} {$n < 8} {incr n} {
    set pin   [held_iterm channel_$n pim_clk]
    set count [trim_pin $pin pim_clk $pim_targets]
    record "channel_$n/pim_clk legalized" $pim_targets [latencies_ps channel_$n/pim_clk pim_clk] $count
}
foreach inst $srams {
    set targets [lmap time $pim_mean offset $sram_offset {expr {$time + $offset}}]
    set count   [trim_sram $inst $targets]
    record "$inst/clk legalized" $targets [latencies_ps "$inst/clk" pim_clk] $count
}

close $::report

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A scan port takes its clock from the partition pin that its chain reaches,
# and those pins were held off until now. Read before them, the ports kept
# the placement's delays from the ideal edge, which put 373 ps of false hold
# on channel_3/scan_in[10].
source $::env(FLOW_SDC_FILE)

global_connect
estimate_parasitics -placement
report_clock_skew

# A port that abuts its partition pin leaves no room for a cell between
# them. R43's repair put a hold buffer on host_cmd_ch4[7] in the channel
# between two partitions, whose nets then crossed channel_4 at the north
# edge and left 270 overflows in global routing. Such nets are kept from
# repair, and the partition meets the hold of its own pins.
set abutting 0
foreach net [$block getNets] {
    set bterms [$net getBTerms]
    set iterms [$net getITerms]
    if {[llength $bterms] != 1 || [llength $iterms] != 1} continue
    set iterm [lindex $iterms 0]
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set port [[lindex $bterms 0] getBBox]
    set pin  [$iterm getBBox]
    if {[$port xMax] < [$pin xMin] - $::dbu || [$port xMin] > [$pin xMax] + $::dbu ||
        [$port yMax] < [$pin yMin] - $::dbu || [$port yMin] > [$pin yMax] + $::dbu} continue
    $net setDoNotTouch 1
    incr abutting
}
puts "windsock: $abutting nets between a port and its abutting partition pin kept from repair"

# The hold endpoints that repair meets, by group, for the run's record.
report_checks -path_delay min -format end -group_path_count 40
repair_timing_helper
detailed_placement
check_placement -verbose
