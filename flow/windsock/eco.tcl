# ============================================================================
# eco.tcl
# Incremental timing ECO on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(ECO_SOURCE)
set margin     $::env(ECO_HOLD_MARGIN)
read_db  $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# One extracted SPEF serves both corners, as in the final report.
proc read_corner_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
read_corner_parasitics $source_dir/6_final.spef

set block [ord::get_db_block]
set step_start [clock seconds]

# ----------------------------------------------------------------------------
# Slack summary
# ----------------------------------------------------------------------------

# Worst slack and failing endpoints of one corner, in ps (the SDC's unit).
proc slack_summary {corner delay limit} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "eco: no $delay path in the $corner corner"
    }
    set worst [get_property [lindex $paths 0] slack]
    set failing [find_timing_paths -path_delay $delay -scenes $corner -slack_max $limit \
        -group_path_count 100000 -endpoint_path_count 1]
    return [list $worst [llength $failing]]
}

proc report_state {label margin} {
    global summary
    foreach corner {slow fast} {
        lassign [slack_summary $corner max 0]       setup setup_count
        lassign [slack_summary $corner min $margin] hold  hold_count
        dict set summary $label $corner [list $setup $setup_count $hold $hold_count]
        puts [format "eco: %-6s %-4s setup %8.1f ps (%4d under 0)  hold %8.1f ps (%4d under %s)" \
            $label $corner $setup $setup_count $hold $hold_count $margin]
    }
}

proc step_time {label} {
    global step_start
    set now [clock seconds]
    puts [format "eco: step %-22s %5d s" $label [expr {$now - $step_start}]]
    set step_start $now
}

report_state before $margin
step_time "read and time"

# ----------------------------------------------------------------------------
# Clock chains against the routed arrivals
# ----------------------------------------------------------------------------

# The chains of the SRAM clocks and of the partitions' clock pins are set on
# global-route parasitics, and the routed register trees then come earlier
# than those estimated (R26 at SS: the pim_clk registers 29 ps, the SRAM
# branches 2 to 19 ps). Each chain is measured here on the extracted
# database and given whole delay cells, or loses them, where that brings the
# worse corner nearer its target by more than a picosecond. The targets are
# those of the tree stage: an SRAM its planned offset from the mean of the
# top's pim_clk registers, a partition pin that mean, or the mean of its
# channel's TSV port registers for ck_chN, less the partition's own
# insertion from its views.
set ::dbu [$block getDbUnitsPerMicron]
set ::clock_procs_dir [file dirname [file normalize [info script]]]
set ::parasitics -placement
source $::clock_procs_dir/clock_procs.tcl
source $::clock_procs_dir/ports.tcl

set trim_tolerance 8.0
set step           [delay_step]
set pim_mean       [mean_latencies_ps [register_clock_pins pim_clk] pim_clk]
set sram_offset    [sram_offsets]
set pim_internal   [partition_latency pim_clk]
set ck_internal    [partition_latency ck_ch]
puts [format "eco: delay cell step %.1f ps slow, %.1f ps fast" {*}$step]

# Each trim: kind, pin, targets, arrivals, cells that can go, change.
proc plan_trim {kind name clock targets removable} {
    global step trim_tolerance
    set times  [latencies_ps $name $clock]
    set errors [errors_ps $times $targets]
    set change 0
    if {abs([worst_of $errors]) > $trim_tolerance} {
        set change [best_change $errors $step $removable]
    }
    puts [format "eco: clock %-48s target %6.1f %6.1f  routed %6.1f %6.1f  change %+d" $name \
        {*}$targets {*}$times $change]
    return [list $kind $name $targets $times $removable $change]
}

# Tree-side delay cells of ck_chN: on the root net, ahead of the tree.
proc ck_tree_cells {n} {
    set cells {}
    set net [root_net_of ck_ch$n]
    while {1} {
        set next ""
        foreach iterm [net_loads $net] {
            if {[string match clock_delay_ck_ch${n}_tree_* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return $cells
        }
        lappend cells $next
        set net [[$next findITerm Y] getNet]
    }
}

set trims {}
foreach inst [sram_names] {
    set targets [lmap time $pim_mean offset $sram_offset {expr {$time + $offset}}]
    lappend trims [plan_trim sram "$inst/clk" pim_clk $targets [llength [sram_delay_cells $inst]]]
}
set pim_targets [lmap mean $pim_mean inside $pim_internal {expr {$mean - $inside}}]
for {set n 0} {$n < 8} {incr n} {
    lappend trims [plan_trim pim channel_$n/pim_clk pim_clk $pim_targets \
        [llength [delay_cells_before [held_iterm channel_$n pim_clk]]]]
}
# For ck_chN a positive change delays the pin, a negative one the TSV port
# registers (or takes the pin's cells out first).
for {set n 0} {$n < 8} {incr n} {
    set ck_mean    [mean_latencies_ps [register_clock_pins ck_ch$n] ck_ch$n]
    set ck_targets [lmap mean $ck_mean inside $ck_internal {expr {$mean - $inside}}]
    lappend trims [plan_trim ck channel_$n/ck_ch ck_ch$n $ck_targets 8]
}
set trim_count 0
foreach trim $trims {
    if {[lindex $trim 5] != 0} {
        incr trim_count
    }
}
puts "eco: $trim_count clock chains to trim"
# Chains that keep their whole cells but lie more than the fine trim's
# tolerance from target are set finer further down.
set fine_wanted 0
foreach trim $trims {
    lassign $trim kind name targets times removable change
    if {$change == 0 && abs([worst_of [errors_ps $times $targets]]) > 2.0} {
        incr fine_wanted
    }
}
puts "eco: $fine_wanted clock chains to set finer"
step_time "clock measurement"


# ----------------------------------------------------------------------------
# Shift-mode hold
# ----------------------------------------------------------------------------

# This session holds the functional constraints, and shift-mode hold is
# timed apart: in R26 the scan_clk feeds of the outer channel roots came up
# to 180 ps after the mean arrival that the shift budgets count from, and
# four scan inputs missed hold at their first flop by up to 58 ps. The
# database is written and timed in shift by eco_shift.tcl, and each
# endpoint under the margin needs delay buffers in front of its pin, as
# many as the worse corner's miss takes at the delay cell's step in that
# corner (the hold cell is the slower flavour of the same buffer).
proc shift_hold_needs {{database ""}} {
    global margin step source_dir
    set shift_db  $database
    set shift_out $::env(RESULTS_DIR)/6_0_eco_shift_hold.txt
    if {$database eq ""} {
        set shift_db $::env(RESULTS_DIR)/6_0_eco_shift.odb
        write_db $shift_db
    }
    set ::env(ECO_SHIFT_DB)   $shift_db
    set ::env(ECO_SHIFT_OUT)  $shift_out
    set ::env(ECO_SHIFT_SDC)  $::env(ECO_SHIFT_CONSTRAINTS)
    set ::env(ECO_SHIFT_SPEF) $source_dir/6_final.spef
    file delete $shift_out
    exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::clock_procs_dir/eco_shift.tcl \
        >> $::env(LOG_DIR)/6_0_eco_shift.log 2>@1
    if {$database eq ""} {
        file delete $shift_db
    }
    if {![file exists $shift_out]} {
        error "eco: the shift-mode timing wrote no $shift_out"
    }
    set hold_step [dict create slow [lindex $step 0] fast [lindex $step 1]]
    set needs [dict create]
    set handle [open $shift_out]
    while {[gets $handle line] >= 0} {
        lassign $line corner pin slack
        set count [expr {int(ceil(($margin - $slack) / [dict get $hold_step $corner]))}]
        if {![dict exists $needs $pin] || $count > [dict get $needs $pin]} {
            dict set needs $pin $count
        }
    }
    close $handle
    return $needs
}

set shift_before [shift_hold_needs $source_dir/6_final.odb]
puts "eco: [dict size $shift_before] shift hold endpoints under $margin ps before the ECO"
step_time "shift timing"

# ----------------------------------------------------------------------------
# Slew at signal drivers
# ----------------------------------------------------------------------------

# The flow meets the Liberty slew limit on global-route parasitics, and the
# routed spine wires can take a small driver past it (R28: _25242_, an
# INVx1 on spine_restore_data[408], 339.8 ps against 320 ps at SS). Each
# signal driver over 90% of the limit is resized within its family and
# threshold voltage, to the smallest cell that brings it under that mark.
set slew_limit_ps 320.0
set slew_mark     [expr {0.9 * $slew_limit_ps}]

proc slew_ps {pin} {
    return [expr {[get_property $pin slew_max] * 1.0}]
}

proc cell_family {master} {
    if {![regexp {^([A-Z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?f?)_(ASAP7_75t_[A-Z]+)$} $master -> family size flavour]} {
        return ""
    }
    return [list $family $flavour]
}

proc family_cells {master} {
    set family [cell_family $master]
    if {$family eq ""} {
        return {}
    }
    lassign $family base flavour
    set cells {}
    foreach cell [get_lib_cells */${base}x*_$flavour] {
        set name [get_name $cell]
        if {[cell_family $name] eq $family} {
            lappend cells [list $name [get_property $cell area]]
        }
    }
    return [lmap entry [lsort -real -index 1 [lsort -unique -index 0 $cells]] {lindex $entry 0}]
}

set slow_drivers {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {[slew_ps $pin] > $slew_mark} {
        lappend slow_drivers [get_full_name $pin]
    }
}

# ECO_STOP_AT = plan stops here, with the measurements and planned changes
# printed and no database written; route stops ahead of routing. Both serve
# trials on a copy.
if {[env_var_equals ECO_STOP_AT plan]} {
    exit
}

set clean 1
dict for {corner figures} [dict get $summary before] {
    lassign $figures setup setup_count hold hold_count
    if {$setup < 0 || $hold < $margin} {
        set clean 0
    }
}
if {$clean && $trim_count == 0 && $fine_wanted == 0 && [dict size $shift_before] == 0 && [llength $slow_drivers] == 0} {
    puts "eco: no setup miss, no hold slack under $margin ps in either mode, no clock chain to trim or set finer and no slow driver; the database passes unchanged"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

remove_fillers

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getPlacementStatus]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set connections {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set connections [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Clock chains first, so that hold repair sees the clocks as they will be.
# New cells stand beside the last cell of their chain; their short nets
# carry no parasitics until the ECO is extracted.
# A second round's cells are numbered on from the first round's, whose
# names are still in the database (release run: eco_clock_slew_0 again).
proc last_serial {pattern} {
    set last 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName] -> serial] && $serial > $last} {
            set last $serial
        }
    }
    return $last
}
set eco_serial [last_serial {_eco_(\d+)$}]

# A new cell ahead of a partition pin stands beside the pin's present
# driver, which the tree stage legalized outside the partition. Placed at
# the pin itself, inside the partition's outline, it is legalized wherever
# the locked neighbours leave room. A ck_ch pin keeps its own driver, and
# its cells go ahead of that driver, as at the tree stage.
proc driver_xy {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [[$other getInst] getLocation]
        }
    }
    error "eco: no driver on the net of [iterm_name $iterm]"
}
foreach trim $trims {
    lassign $trim kind name targets times removable change
    if {$change == 0} continue
    lassign [split $name /] inst pin
    switch $kind {
        sram {
            for {set k 0} {$k < -$change} {incr k} {
                unbuffer [lindex [sram_delay_cells $inst] end] 0
            }
            for {set k 0} {$k < $change} {incr k} {
                add_sram_delay $inst clock_delay_[tag_of $inst]_eco_[incr eco_serial] 0
            }
        }
        pim {
            set iterm [held_iterm $inst $pin]
            for {set k 0} {$k < -$change} {incr k} {
                unbuffer [lindex [delay_cells_before $iterm] end] 0
            }
            for {set k 0} {$k < $change} {incr k} {
                buffer_before [list $iterm] $::delay_cell clock_delay_${inst}_pim_clk_eco_[incr eco_serial] \
                    [driver_xy $iterm] 0
            }
        }
        ck {
            set n     [string range $inst end end]
            set iterm [[$block findInst clock_driver_${inst}_ck_ch] findITerm A]
            for {set k 0} {$k < $change} {incr k} {
                set tree [ck_tree_cells $n]
                if {[llength $tree]} {
                    unbuffer [lindex $tree end] 0
                } else {
                    buffer_before [list $iterm] $::delay_cell clock_delay_${inst}_ck_ch_eco_[incr eco_serial] \
                        [iterm_xy $iterm] 0
                }
            }
            for {set k 0} {$k < -$change} {incr k} {
                set cells [delay_cells_before $iterm]
                if {[llength $cells]} {
                    unbuffer [lindex $cells end] 0
                } else {
                    set root  [root_net_of ck_ch$n]
                    set loads {}
                    foreach load [net_loads $root] {
                        if {[[$load getInst] getName] ne "clock_driver_${inst}_ck_ch"} {
                            lappend loads $load
                        }
                    }
                    buffer_before $loads $::delay_cell clock_delay_ck_ch${n}_tree_eco_[incr eco_serial] \
                        [iterm_xy [lindex $loads 0]] 0
                }
            }
        }
    }
    puts "eco: clock $name [format %+d $change] delay cells"
}
step_time "clock trim"

# ----------------------------------------------------------------------------
# Fine clock trim
# ----------------------------------------------------------------------------

# A whole delay cell is 18.7 ps at SS and 10.3 ps at FF (R36), more than the
# 8 ps tolerance, and in R34 and R36 the worst pim_clk level match and
# kernel store lay 1.3 to 2 ps inside the 20 ps limit. So each chain that
# kept its whole cells in this round is set finer: the cell that drives its
# pin alone, then the chain's last delay cell, take whichever buffer of
# fine_cells leaves the worse corner nearest its target, by more than half
# a picosecond. A swap keeps every net, so both corners are timed on their
# extracted parasitics. The cells chosen stay in the database, so the next
# round starts from them. A chain that changed by whole cells carries new
# nets without parasitics; it is set in the next round, which that change
# starts (flow/windsock.mk).
set fine_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R
                BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

proc trim_clock_of {kind name} {
    if {$kind eq "ck"} {
        return ck_ch[string index [lindex [split $name /] 0] end]
    }
    return pim_clk
}

# The errors of a trim's pin against the targets of this round. A ck_chN
# target, the mean of the channel's TSV port registers, is not taken again
# after each swap: the swapped cells drive the partition pin alone, and
# timing the 568 registers again took about six minutes a pin (R40's second
# ECO round).
proc trim_errors {kind name targets} {
    return [errors_ps [latencies_ps $name [trim_clock_of $kind $name]] $targets]
}

# The cells that may change size: the driver of the pin's net when that net
# has no other load, and the last delay cell ahead of the driver.
proc fine_knobs {name} {
    lassign [split $name /] inst pin
    set iterm [held_iterm $inst $pin]
    set net   [$iterm getNet]
    set knobs {}
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq "" || [llength [net_loads $net]] != 1} {
        return $knobs
    }
    lappend knobs $driver
    set cells [delay_cells_before [$driver findITerm A]]
    if {[llength $cells] && [lindex $cells end] ne $driver} {
        lappend knobs [lindex $cells end]
    }
    return $knobs
}

set fine_tolerance 2.0
set fine_count     0
foreach trim $trims {
    lassign $trim kind name targets times removable change
    if {$change != 0} continue
    set errors [trim_errors $kind $name $targets]
    if {abs([worst_of $errors]) <= $fine_tolerance} continue
    set first $errors
    foreach knob [fine_knobs $name] {
        set knob_name [$knob getName]
        set original  [[$knob getMaster] getName]
        set best      [list $original $errors]
        set options   {}
        foreach cell $fine_cells {
            if {$cell eq $original} {
                lappend options [list $cell {*}$errors]
                continue
            }
            replace_cell $knob_name $cell
            set trial [trim_errors $kind $name $targets]
            lappend options [list $cell {*}$trial]
            if {abs([worst_of $trial]) < abs([worst_of [lindex $best 1]]) - 0.5} {
                set best [list $cell $trial]
            }
        }
        if {[[$knob getMaster] getName] ne [lindex $best 0]} {
            replace_cell $knob_name [lindex $best 0]
        }
        set errors [lindex $best 1]
        foreach option [lsort -real -index 1 $options] {
            puts [format "eco: fine option %-48s %-20s error %6.1f %6.1f" $knob_name {*}$option]
        }
    }
    set after [trim_errors $kind $name $targets]
    puts [format "eco: fine clock %-48s error %6.1f %6.1f -> %6.1f %6.1f" $name {*}$first {*}$after]
    if {abs([worst_of $after]) < abs([worst_of $first])} {
        incr fine_count
    }
}
puts "eco: $fine_count clock pins set finer"
step_time "fine clock trim"

# ----------------------------------------------------------------------------
# Clock slew at the registers
# ----------------------------------------------------------------------------

# The tree is built to 60 ps at SS, and routing then left three register
# clock pins of a save lane at 68 ps at TT (R27). TT ran at 0.88 of SS at
# the pins over the limit in R26, so register clock pins over 65 ps at SS
# on the routed database are mended, one net at a time.
#
# The net's driver is first swapped for a larger clock buffer of the tree's
# threshold voltage, one size at a time, until every register clock pin on
# it is at or under the mark. A swap keeps the wires, so each size is timed
# on the extracted parasitics, and the pins come a little earlier rather
# than later. Only a net whose largest driver still leaves a pin over the
# mark gets a new buffer, a BUFx8 like the tree's leaves, in front of its
# slow pins. Until R40 each such net got a BUFx4, which drove 14 registers
# at 83 ps; every later round put another BUFx4 in front of the last one,
# and after four rounds those registers were clocked 104 ps later than
# their neighbours (sign-off: setup -19.3 ps at SS, hold -1.5 ps at FF,
# clock slew 73.3 ps at TT on the same 14 pins). A net driven by a buffer
# of this pass is only ever resized.
set slew_limit   65.0
set slew_cells   {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                  BUFx16f_ASAP7_75t_L}
set slew_buffers 0
set slew_resized 0
set slew_serial  [last_serial {^eco_clock_slew_(\d+)$}]

proc slow_clock_pins {limit} {
    set slow {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        if {[get_property $pin slew_max] > $limit} {
            dict lappend slow [[$iterm getNet] getName] $iterm
        }
    }
    return $slow
}

proc worst_clock_slew {net} {
    set worst 0.0
    foreach iterm [net_loads $net] {
        set pin [get_pins [iterm_name $iterm]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

dict for {name iterms} [slow_clock_pins $slew_limit] {
    set net    [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set slew_before [worst_clock_slew $net]
    if {$driver ne "" && [lsearch -exact $slew_cells [[$driver getMaster] getName]] >= 0} {
        set original [[$driver getMaster] getName]
        foreach cell [lrange $slew_cells [expr {[lsearch -exact $slew_cells $original] + 1}] end] {
            replace_cell [$driver getName] $cell
            if {[worst_clock_slew $net] <= $slew_limit} break
        }
        puts [format "eco: clock net %s: driver %s %s -> %s, worst register clock slew %.1f -> %.1f ps at SS" \
            $name [$driver getName] $original [[$driver getMaster] getName] $slew_before [worst_clock_slew $net]]
        incr slew_resized
        if {[worst_clock_slew $net] <= $slew_limit || [string match eco_clock_slew_* [$driver getName]]} continue
    }
    set slow {}
    foreach iterm [net_loads $net] {
        if {[get_property [get_pins [iterm_name $iterm]] slew_max] > $slew_limit} {
            lappend slow $iterm
        }
    }
    if {![llength $slow]} continue
    set xs [lmap iterm $slow {lindex [iterm_xy $iterm] 0}]
    set ys [lmap iterm $slow {lindex [iterm_xy $iterm] 1}]
    set slew_name eco_clock_slew_[incr slew_serial]
    buffer_before $slow BUFx8_ASAP7_75t_L $slew_name [list [mean_of $xs] [mean_of $ys]] 0
    puts "eco: [llength $slow] register clock pins on $name over $slew_limit ps at SS, behind $slew_name"
    incr slew_buffers
}
puts "eco: $slew_resized clock drivers resized, $slew_buffers clock slew buffers"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Timing repair and the root muxes' clean-up take out the buffers that
# placement gives the ports meeting top logic (R26: rst_chN_n, pim_status,
# scan_en, test_mode), so they are put back here, where nothing removes
# them. Held as dont_touch earlier, they stopped timing-driven placement
# (RSZ-3006, a dont_touch load). An output keeps the net that bears the
# port's name, since the netlist writer merges a net of that name with the
# port (R27's first ECO shorted pim_status through its buffer). Ports that
# abut their partition pin stay unbuffered, because the partition buffers
# each pin (make port-buffers); a port wired to a partition pin by a route
# gets a buffer at the port, as in placement.
set port_cell      BUFx4_ASAP7_75t_L
set port_buffers   0
set port_repeaters 0
set port_repeat_um 50.0

# A point 1 um outside the instance's outline, beside its pin, on the side
# that the pin lies nearest.
proc outside_pin {iterm} {
    set pin   [$iterm getBBox]
    set inst  [[$iterm getInst] getBBox]
    set x     [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y     [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gap   $::dbu
    set sides [list [list [expr {$x - [$inst xMin]}] [expr {[$inst xMin] - $gap - 2 * $gap}] $y] \
                    [list [expr {[$inst xMax] - $x}] [expr {[$inst xMax] + $gap}] $y] \
                    [list [expr {$y - [$inst yMin]}] $x [expr {[$inst yMin] - $gap - 2 * $gap}]] \
                    [list [expr {[$inst yMax] - $y}] $x [expr {[$inst yMax] + $gap}]]]
    return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set iterms   [$net getITerms]
    set standard 0
    foreach iterm $iterms {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            incr standard
        }
    }
    if {[llength $iterms] == 0 || ($standard == 0 && [port_abuts $bterm])} continue
    if {[llength $iterms] == 1} {
        set master [[[lindex $iterms 0] getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match TIE* [$master getName]]} continue
    }
    set name   [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_cell] eco_port_buffer_$name]
    set inner  [odb::dbNet_create $block eco_port_buffer_${name}_net]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $iterms {
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        foreach iterm $iterms {
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "eco: port [$bterm getName] gets $port_cell"
    incr port_buffers
    # An output that a partition pin drives across the spine gets a second
    # buffer by that pin, so that the partition's own driver sees a short
    # wire. In R40, channel_4's scan_out[5..11] drove 175 um of wire to
    # their new port buffers, whose inputs then had 397 to 442 ps of slew
    # at SS against the 320 ps limit.
    if {[$bterm getIoType] eq "OUTPUT" && $standard == 0 && [llength $iterms] == 1} {
        set pin_iterm [lindex $iterms 0]
        set pin_box   [$pin_iterm getBBox]
        set reach     [expr {(abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])) / double($::dbu)}]
        if {$reach > $port_repeat_um} {
            set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $port_cell] eco_port_repeater_$name]
            set near     [odb::dbNet_create $block eco_port_repeater_${name}_net]
            $pin_iterm connect $near
            [$repeater findITerm A] connect $near
            [$repeater findITerm Y] connect $inner
            $repeater setLocation {*}[outside_pin $pin_iterm]
            $repeater setPlacementStatus PLACED
            puts [format "eco: port %s gets %s by %s, %.1f um from the port" [$bterm getName] $port_cell \
                [iterm_name $pin_iterm] $reach]
            incr port_repeaters
        }
    }
}
puts "eco: $port_repeaters port repeaters by partition pins"
global_connect
puts "eco: $port_buffers port buffers"

# Hold is mended first, at a small margin, so that setup repair sees the
# delay cells it must live with. The FF corner sets the worst hold slack.
lassign [dict get $summary before fast] setup setup_count hold hold_count
lassign [dict get $summary before slow] slow_setup slow_setup_count slow_hold slow_hold_count
if {min($hold, $slow_hold) < $margin} {
    repair_timing -hold -hold_margin $margin -verbose
}

# The pin that a hold buffer goes in front of. An endpoint that is an
# output port (the TSV ports of the port stages) is reached through the
# buffer that drives the port, so that the port keeps its net. Until R40 a
# port's name went to get_pins, which found nothing, and insert_buffer only
# warned (RSZ-3015): 518 of the first round's 528 shift hold buffers were
# never made. A port that a partition pin drives, abutting it, is left:
# the partition buffers that pin itself, and the top has no room between
# them. So is a partition pin on a net that the clock tree stage kept from
# repair, between an input port and the pin it abuts. A name that resolves
# to none of these stops the stage.
proc hold_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            return {}
        }
        return $pin
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        error "eco: hold endpoint $name is neither one pin nor an output port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} {
                return [get_pins [iterm_name [$driver findITerm A]]]
            }
            if {[[$driver getMaster] isBlock]} {
                return {}
            }
            error "eco: output port $name is driven by [[$driver getMaster] getName], not a buffer"
        }
    }
    error "eco: output port $name has no driver"
}

# Endpoints that hold repair leaves (RSZ-0064) get a buffer of their own
# in front of the failing pin.
set hold_cell BUFx2_ASAP7_75t_R
set left {}
foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        dict set left [get_full_name [get_property $path endpoint]] $corner
    }
}
set mended 0
set hold_serial [last_serial {^eco_hold_(\d+)$}]
foreach pin [dict keys $left] {
    set load [hold_pin $pin]
    if {$load eq ""} {
        puts "eco: hold at $pin: a port abutting its partition pin, left"
        continue
    }
    insert_buffer -buffer_cell $hold_cell -load_pins $load -buffer_name eco_hold_[incr hold_serial]
    incr mended
}
puts "eco: $mended hold endpoints left by repair given a $hold_cell each"
step_time "hold repair"

set shift_needs [shift_hold_needs]
set shift_buffers 0
set shift_serial  [last_serial {^eco_shift_hold_(\d+)$}]
set shift_left    0
dict for {pin count} $shift_needs {
    set load [hold_pin $pin]
    if {$load eq ""} {
        puts "eco: shift hold at $pin: a port abutting its partition pin, left"
        incr shift_left
        continue
    }
    for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell $hold_cell -load_pins $load -buffer_name eco_shift_hold_[incr shift_serial]
        incr shift_buffers
    }
    puts "eco: shift hold at $pin ([get_full_name $load]): $count $hold_cell"
}
puts "eco: [dict size $shift_needs] shift hold endpoints, $shift_buffers buffers, $shift_left at partition-driven ports left"
step_time "shift hold"

if {[lindex [slack_summary slow max 0] 0] < 0 || [lindex [slack_summary fast max 0] 0] < 0} {
    repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_gate_cloning -verbose
}
step_time "setup repair"

# ----------------------------------------------------------------------------
# Slew at signal drivers
# ----------------------------------------------------------------------------

set resized 0
foreach pin_name $slow_drivers {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        error "eco: slow driver $pin_name is gone after repair"
    }
    set inst     [[sta::sta_to_db_pin $pin] getInst]
    set name     [$inst getName]
    set original [[$inst getMaster] getName]
    set measured [slew_ps $pin]
    set cells    [family_cells $original]
    set larger   [lrange $cells [expr {[lsearch -exact $cells $original] + 1}] end]
    if {[lsearch -exact $cells $original] < 0 || ![llength $larger]} {
        puts [format "eco: slew %s (%s) %.1f ps, no larger cell in its family" [get_full_name $pin] $original $measured]
        continue
    }
    foreach cell $larger {
        replace_cell $name $cell
        if {[slew_ps $pin] <= $slew_mark} break
    }
    puts [format "eco: slew %s %.1f ps as %s, %.1f ps as %s" [get_full_name $pin] $measured $original \
        [slew_ps $pin] [[$inst getMaster] getName]]
    incr resized
}
puts "eco: [llength $slow_drivers] signal drivers over $slew_mark ps, $resized resized"
step_time "driver slew"

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

# Every unchanged instance is locked for the legalizer and gets its own
# status back afterwards, so that only new and resized cells can move.
set changed {}
set held    {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    } else {
        dict set changed $name [list {*}[$inst getLocation]]
    }
}
puts "eco: [dict size $changed] new or resized cells, [llength $held] unchanged cells locked"

# A round changes some hundred cells. Far more means that the snapshot was
# lost, and every net would be routed again (R29's first round, where the
# slew pass reused the snapshot's variable name).
if {[dict size $changed] > 0.05 * [llength [$block getInsts]]} {
    error "eco: [dict size $changed] cells count as changed, over 5% of the design"
}

# New cells at the SRAM inputs can find no free site within 30 um, with
# their neighbours locked (R26: DPL-0036 for 39 of 622 hold buffers), so
# the limit widens twice before the stage stops.
proc legalize {} {
    foreach max_displacement {30 80 200} {
        if {![catch {detailed_placement -max_displacement $max_displacement} message]} break
        puts "eco: legalization within $max_displacement um failed: $message"
        if {$max_displacement == 200} {
            error "eco: new cells found no legal site within 200 um"
        }
    }
    return $max_displacement
}

# A new cell keeps a free site on either side. Packed against locked
# neighbours in the TSV bands and beside the spine's clock roots, R42's
# new cells left 95 markers (shorts and spacing on M1 and M2) that two
# routes of their nets did not clear.
# set_placement_padding takes names, which the brackets of bus and
# generate names would turn into patterns, so the database call is used.
proc pad {insts sites} {
    foreach inst $insts {
        dpl::set_padding_inst $inst $sites $sites
    }
}
set new_cells {}
foreach name [dict keys $changed] {
    if {![dict exists $before $name]} {
        lappend new_cells [$block findInst $name]
    }
}
pad $new_cells 1
puts "eco: new cells legalized within [legalize] um, [llength $new_cells] of them with a free site on either side"
pad $new_cells 0
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

set unit      [$block getDbUnitsPerMicron]
set moved     0
set stray     {}
set travelled 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[dict exists $changed $name]} {
        lassign [dict get $changed $name] x0 y0
        if {$x != $x0 || $y != $y0} {
            incr moved
            set travelled [expr {$travelled + (abs($x - $x0) + abs($y - $y0)) / double($unit)}]
        }
    } elseif {[dict exists $before $name]} {
        lassign [dict get $before $name] master x0 y0 status
        if {$x != $x0 || $y != $y0 || [$inst getPlacementStatus] ne $status} {
            lappend stray $name
        }
    }
}
puts [format "eco: %d cells moved by legalization, %.1f um in all" $moved $travelled]
if {[llength $stray]} {
    error "eco: [llength $stray] unchanged cells moved or changed status: [lrange $stray 0 9]"
}
step_time "legalization"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# A net is rerouted when its pins changed, or when one of its cells was
# resized or moved. Every other wire stays, so the router's work is
# limited to these nets.
set dirty {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set dirty $name $net
    }
}
foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set dirty [$net getName] $net
        }
    }
}

if {[env_var_equals ECO_STOP_AT route]} {
    report_state legal $margin
    exit
}

proc destroy_wires {nets} {
    set destroyed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}
set destroyed [destroy_wires [dict values $dirty]]
puts "eco: [dict size $dirty] nets changed, $destroyed wires taken out"
global_route -end_incremental
step_time "global route"

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}

# A pin whose access points are lost to a neighbour's new wires stops the
# router (DRT-1231) even on a net that was not changed. That net loses its
# wire as well, and the router runs again, up to six times (R42's first
# round used three attempts, one pin each).
set route_log $::env(LOG_DIR)/6_0_eco_route.log
set freed {}
for {set attempt 1} {1} {incr attempt} {
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route {*}$route_args} message]
    utl::teeFileEnd
    if {!$failed} break
    set pins {}
    set handle [open $route_log]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {DRT-1231\] Pin ([^ ]+) does not have access point} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $handle
    if {$attempt >= 6 || [llength $pins] == 0} {
        error "eco: detailed routing failed on attempt $attempt: $message"
    }
    set nets {}
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: DRT-1231 names $pin, which is on no net"
        }
        lappend nets [$iterm getNet]
        lappend freed [[$iterm getNet] getName]
    }
    puts "eco: DRT-1231 on [llength $pins] pins; [destroy_wires $nets] more wires taken out"
}
set markers [detailed_route_num_drvs]

# A route that ends with markers is routed again, at most three times
# (R29's first round ended with 242 markers after the DRT-1231 retry). Each
# signal net that the router's report names at a marker loses its wire
# first and keeps its guide. Routed again as they stood, R42's first round
# kept all of its 95 markers through two passes, every one beside a new or
# resized cell. So from the second pass on, the changed cells within 1 um
# of a marker are legalized again with two free sites on either side, and
# their nets are routed anew.
proc marker_report {report} {
    if {![file exists $report]} {
        error "eco: the router wrote no marker report $report"
    }
    set block   [ord::get_db_block]
    set handle  [open $report]
    set nets    {}
    set boxes   {}
    set markers 0
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
        if {[regexp {bbox\s*=\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)} \
                 $line -> x1 y1 x2 y2]} {
            lappend boxes [list $x1 $y1 $x2 $y2]
        }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        # Split on blanks rather than read as a Tcl list, which would eat
        # the backslashes of escaped names.
        foreach source [split [string trim $sources] " \t"] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "eco: the marker report names net $name, which the database does not hold"
                }
                if {[$net getSigType] ni {POWER GROUND}} {
                    dict set nets $name $net
                }
            }
        }
    }
    close $handle
    if {[llength $boxes] != $markers} {
        error "eco: the marker report lists $markers markers and [llength $boxes] boxes"
    }
    return [list $markers [dict values $nets] $boxes]
}

# Changed cells whose outline comes within 1 um of a marker box.
proc cells_at_markers {boxes changed} {
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set near  {}
    foreach name [dict keys $changed] {
        set inst [$block findInst $name]
        set box  [$inst getBBox]
        set x1 [expr {[$box xMin] / double($unit) - 1}]
        set y1 [expr {[$box yMin] / double($unit) - 1}]
        set x2 [expr {[$box xMax] / double($unit) + 1}]
        set y2 [expr {[$box yMax] / double($unit) + 1}]
        foreach marker $boxes {
            lassign $marker mx1 my1 mx2 my2
            if {$mx1 <= $x2 && $mx2 >= $x1 && $my1 <= $y2 && $my2 >= $y1} {
                lappend near $inst
                break
            }
        }
    }
    return $near
}

for {set pass 1} {$markers > 0 && $pass <= 3} {incr pass} {
    lassign [marker_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt] reported marked boxes
    if {$reported != $markers} {
        error "eco: the router counts $markers markers and its report lists $reported"
    }
    set replaced {}
    if {$pass >= 2} {
        set replaced [cells_at_markers $boxes $changed]
    }
    if {[llength $replaced]} {
        set moving {}
        foreach inst $replaced {
            dict set moving [$inst getName] 1
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
                lappend locked [list $inst [$inst getPlacementStatus]]
                $inst setPlacementStatus LOCKED
            }
        }
        global_route -start_incremental
        pad $replaced 2
        set reach [legalize]
        pad $replaced 0
        foreach entry $locked {
            lassign $entry inst status
            $inst setPlacementStatus $status
        }
        foreach inst $replaced {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $marked $net] < 0} {
                    lappend marked $net
                }
            }
        }
        set destroyed [destroy_wires $marked]
        global_route -end_incremental
        puts "eco: [llength $replaced] changed cells at markers legalized again within $reach um with two free sites on either side"
    } else {
        set destroyed [destroy_wires $marked]
    }
    foreach net $marked {
        lappend freed [$net getName]
    }
    puts "eco: detailed routing left $markers markers on [llength $marked] signal nets, whose wires are taken out ($destroyed); routing again, pass $pass"
    utl::teeFileBegin $route_log.again_$pass
    set failed [catch {detailed_route {*}$route_args} message]
    utl::teeFileEnd
    if {$failed} {
        puts "eco: detailed routing again failed on pass $pass: $message"
        break
    }
    set markers [detailed_route_num_drvs]
}
puts "eco: detailed routing ends with $markers markers, [llength [lsort -unique $freed]] unchanged nets rerouted for pin access"
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}
step_time "detailed route"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
step_time "fill"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# ----------------------------------------------------------------------------
# Slack after the ECO
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
read_corner_parasitics $::env(RESULTS_DIR)/6_0_eco.spef
report_state after $margin
step_time "extract and time"

puts "eco: ---------------------------------------------------------------"
puts [format "eco: %-34s %12s %12s" "" before after]
puts [format "eco: %-34s %12s %12d" "changed cells (new or resized)" - [dict size $changed]]
puts [format "eco: %-34s %12s %12d" "cells moved by legalization" - $moved]
puts [format "eco: %-34s %12s %12.1f" "total displacement (um)" - $travelled]
puts [format "eco: %-34s %12s %12d" "unchanged cells moved" - [llength $stray]]
puts [format "eco: %-34s %12s %12d" "nets rerouted" - [expr {[dict size $dirty] + [llength [lsort -unique $freed]]}]]
puts [format "eco: %-34s %12s %12d" "DRT markers at the end" - $markers]
foreach {label corner index} {"worst setup SS (ps)" slow 0 "setup endpoints under 0, SS" slow 1
                               "worst hold FF (ps)" fast 2 "hold endpoints under margin, FF" fast 3
                               "worst hold SS (ps)" slow 2 "worst setup FF (ps)" fast 0} {
    puts [format "eco: %-34s %12s %12s" $label [lindex [dict get $summary before $corner] $index] \
        [lindex [dict get $summary after $corner] $index]]
}
