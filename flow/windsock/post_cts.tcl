# ============================================================================
# post_cts.tcl
# Macro clock pins hung on the trees, then timing repair
# ============================================================================

# ORFS sources this file inside a procedure, so what the procedures below
# share is global.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::delay_cell  BUFx2_ASAP7_75t_L
set ::driver_cell BUFx4_ASAP7_75t_L
set ::trunk_cell  BUFx16f_ASAP7_75t_L
set ::corners     {slow fast}

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Latency procedures
# ----------------------------------------------------------------------------

# Rising-edge latency of a clock at a pin in one corner, in ps, midway
# between early and late as sign-off counts it. Only paths tagged with the
# clock itself count: test_mode is free in the flow, so scan_clk reaches
# every tree through the root muxes as unclocked data and arrives far later.
proc latency_ps {pin clock corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[lindex [get_pins $pin] 0] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
                && $path_corner eq $corner && $path_clock eq $clock} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "no $clock latency at $pin in the $corner corner"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Latencies in every corner, as a list in the order of ::corners.
proc latencies_ps {pin clock} {
    return [lmap corner $::corners {latency_ps $pin $clock $corner}]
}

proc mean_latencies_ps {pins clock} {
    set means {}
    foreach corner $::corners {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [latency_ps $pin $clock $corner]}]
        }
        lappend means [expr {$sum / [llength $pins]}]
    }
    return $means
}

# Latency minus target in every corner, and their mean.
proc errors_ps {times targets} {
    return [lmap time $times target $targets {expr {$time - $target}}]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Netlist procedures
# ----------------------------------------------------------------------------

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Clock pins of the standard-cell registers of a clock.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend pins [iterm_name $iterm]
        }
    }
    return $pins
}

# A buffer ahead of some loads of one net, made in the database: after pins
# are moved by hand, insert_buffer stops with EST-0104. It is placed at the
# given point, or at the first load.
proc buffer_before {loads cell name {point ""} {estimate 1}} {
    set block [ord::get_db_block]
    set net   [[lindex $loads 0] getNet]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set out   [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    foreach iterm $loads {
        $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    if {$point eq ""} {
        set point [iterm_xy [lindex $loads 0]]
    }
    lassign $point x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    if {$estimate} {
        estimate_parasitics -placement
    }
    return $inst
}

# A buffer on a net, driving a new net at a point.
proc buffer_from {net cell name point} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set out   [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    lassign $point x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $out
}

proc tag_of {name} {
    return [string map {/ _ . _ [ _ ] _ \\ {}} $name]
}

# The net behind the root buffer that stands beside each mux.
proc root_net_of {clock} {
    return [[[[ord::get_db_block] findInst clock_root_$clock] findITerm Y] getNet]
}

proc held_iterm {inst pin} {
    return [[[ord::get_db_block] findInst $inst] findITerm $pin]
}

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

# The worst of the corner errors, which the plan tolerance applies to.
proc worst_of {errors} {
    set worst 0.0
    foreach error $errors {
        if {abs($error) > abs($worst)} {
            set worst $error
        }
    }
    return $worst
}

# Takes out a cell that buffer_before made: its loads go back to its input.
proc unbuffer {inst} {
    set in  [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    foreach iterm [net_loads $out] {
        $iterm connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    estimate_parasitics -placement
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
    estimate_parasitics -placement

    set count  0
    set errors [ck_errors $n $clock $pins $ck_internal]
    while {abs([worst_of $errors]) > 6 && $count < 16} {
        if {[mean_of $errors] < 0} {
            set cell [buffer_before $loads $::delay_cell clock_delay_${clock}_tree_$count]
        } else {
            set cell [buffer_before [list $pin] $::delay_cell clock_delay_channel_${n}_ck_ch_$count]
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
set pim_root       [root_net_of pim_clk]
set pim_pins       [register_clock_pins pim_clk]
set register_loads [net_loads $pim_root]
set pim_internal   $::env(CHANNEL_PIM_LATENCY_PS)

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spine_top  [[[$block findInst channel_0] getBBox] yMin]
lassign [iterm_xy [[$block findInst clock_root_pim_clk] findITerm Y]] root_x root_y
set branch_net [buffer_from $pim_root $::trunk_cell clock_branch_pim_clk [list $root_x $root_y]]
set split_net  [buffer_from $branch_net $::trunk_cell clock_split_pim_clk \
                   [list $root_x [expr {$spine_top - 2 * $row_height}]]]

foreach order {{3 2 1 0} {4 5 6 7}} {
    set feed $split_net
    foreach n $order {
        set pin [held_iterm channel_$n pim_clk]
        lassign [iterm_xy $pin] x y
        set feed [buffer_from $feed $::trunk_cell clock_trunk_pim_clk_$n [list $x [expr {$y - 2 * $row_height}]]]
        $pin connect $feed
    }
}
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
# pim_clk: SRAMs off the trunk
# ----------------------------------------------------------------------------

# Each SRAM is clocked early against the mean of the pim_clk registers, as
# the skew plan counts its offset, which also takes most of its 50 ps hold. Its clock comes from the
# partition trunk buffer nearest to it, through a driver of its own beside
# that buffer, and delay cells at the pin bring it to target. Hung on the
# register tree's leaf nets, the pin's load and wire made the lane stores 35
# to 150 ps late, and a search over the tree took minutes a store.
set sram_offset $::env(SRAM_CLOCK_OFFSET_PS)
set trunk {}
for {set n 0} {$n < 8} {incr n} {
    lappend trunk [[$block findInst clock_trunk_pim_clk_$n] findITerm Y]
}

# The SRAM clock pins that cts.tcl held off the trees are those left
# without a net.
set srams {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm clk]
    if {[[$inst getMaster] isBlock] && $iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        lappend srams [$inst getName]
    }
}

foreach inst $srams {
    set targets [lmap time $pim_mean offset $sram_offset {expr {$time + $offset}}]
    set iterm   [held_iterm $inst clk]
    lassign [iterm_xy $iterm] x y

    set source ""
    foreach driver $trunk {
        set distance [expr {abs([lindex [iterm_xy $driver] 0] - $x)}]
        if {$source eq "" || $distance < [lindex $source 0]} {
            set source [list $distance $driver]
        }
    }
    set source [lindex $source 1]
    $iterm connect [buffer_from [$source getNet] $::trunk_cell clock_driver_[tag_of $inst] [iterm_xy $source]]
    estimate_parasitics -placement
    set count [pad_pin $iterm pim_clk $targets]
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
    set count   [trim_pin [held_iterm $inst clk] pim_clk $targets]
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

# The hold endpoints that repair meets, by group, for the run's record.
report_checks -path_delay min -format end -group_path_count 40
repair_timing_helper
detailed_placement
check_placement -verbose
