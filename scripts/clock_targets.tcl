# ============================================================================
# clock_targets.tcl
# Tree, threshold-voltage, hold-buffer and outline targets
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/clock_common.tcl

set level    $::env(LEVEL)
set corner   $::env(CORNER)
set database $::env(ODB)
set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set only     [expr {[info exists ::env(ONLY)] ? $::env(ONLY) : ""}]
set failures 0
if {$only ni {"" cell_mix}} { error "ONLY is cell_mix or unset, not $only" }

proc target {name value limit verdict} {
  global failures
  if {$verdict ne "PASS"} { incr failures }
  puts [format "TARGET %-34s %10s %10s %s" $name $value $limit $verdict]
}

proc finish {} {
  global failures
  if {$failures} {
    puts "clock targets: FAIL ($failures)"
    exit 1
  }
  puts "clock targets: PASS"
  exit 0
}

proc at_most {name value limit {digits 1}} {
  if {$value eq ""} {
    target $name - $limit FAIL
  } else {
    target $name [format %.${digits}f $value] $limit [expr {$value <= $limit ? "PASS" : "FAIL"}]
  }
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set limits [dict create \
  ck_ch_insertion_ps          350 \
  pim_clk_insertion_ps        600 \
  pim_clk_partition_ps        200 \
  channel_skew_ps              80 \
  top_skew_ps                 100 \
  slvt_share_pct               35 \
  hold_buffer_share_pct         8 \
  channel_width_um             10]
if {[info exists ::env(LIMIT_OVERRIDE)]} {
  dict for {key value} $::env(LIMIT_OVERRIDE) { dict set limits $key $value }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set extra_libs [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]
read_corner_libraries $corner $extra_libs
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "clock targets: $level $corner, [file tail $database]"

# ----------------------------------------------------------------------------
# Cell mix and hold buffers
# ----------------------------------------------------------------------------

proc master_area {master} {
  upvar #0 dbu dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Hold buffers are known by the names of the steps that insert them:
# repair_timing names its own, in the flow's repair and in the top's ECO,
# and the ECO names those it puts ahead of the endpoints that repair leaves,
# in either mode. The ECO's port buffers, port repeaters and clock slew
# buffers and the clock delay cells of the skew schedule are no hold
# buffers. They are listed apart, as is any cell of the kit's hold buffer
# under another name.
set hold_kinds {
  repair    {^hold[0-9]+$}                "repair_timing (hold<N>)"
  eco       {^eco_hold_[0-9]+$}           "ECO (eco_hold_<N>)"
  eco_shift {^eco_shift_hold_[0-9]+$}     "ECO shift (eco_shift_hold_<N>)"
}
set other_kinds {
  eco_port_buffer   {^eco_port_buffer_}        "ECO port buffers"
  eco_port_repeater {^eco_port_repeater_}      "ECO port repeaters"
  eco_clock_slew    {^eco_clock_slew_[0-9]+$}  "ECO clock slew buffers"
  clock_slew        {^clock_slew_buffer_}      "tree clock slew buffers"
  clock_delay       {^clock_delay_}            "clock delay cells"
  hold_cell         {}                         "HB cells under other names"
}

proc kind_of {kinds name} {
  foreach {kind pattern label} $kinds {
    if {$pattern ne "" && [regexp $pattern $name]} { return $kind }
  }
  return ""
}

# Well taps, fillers, decaps and endcaps carry no logic and stay out of
# every share.
set cells     0
set slvt      0
set cell_area 0.0
set tally     {}
foreach {kind pattern label} [concat $hold_kinds $other_kinds] { dict set tally $kind {0 0.0} }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  incr cells
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} { incr slvt }
  set leaf [regsub {^.*/} [$inst getName] ""]
  set kind [kind_of $hold_kinds $leaf]
  if {$kind eq ""} { set kind [kind_of $other_kinds $leaf] }
  if {$kind eq "" && [string match HB* [$master getName]]} { set kind hold_cell }
  if {$kind eq ""} continue
  lassign [dict get $tally $kind] count sum
  dict set tally $kind [list [incr count] [expr {$sum + $area}]]
}

set hold_count 0
set hold_area  0.0
foreach {kind pattern label} $hold_kinds {
  lassign [dict get $tally $kind] count area
  incr hold_count $count
  set hold_area [expr {$hold_area + $area}]
  puts [format "clock targets: hold buffers, %-34s %7d cells %9.1f um2" $label $count $area]
}
foreach {kind pattern label} $other_kinds {
  lassign [dict get $tally $kind] count area
  puts [format "clock targets: not counted,  %-34s %7d cells %9.1f um2" $label $count $area]
}
puts [format "clock targets: %d cells, %.1f um2, %d SLVT, %d hold buffers of %.1f um2" \
  $cells $cell_area $slvt $hold_count $hold_area]

# The share is judged on the database that sign-off reads, which at the top
# is the ECO's, because each ECO round adds hold buffers.
set signed_off [expr {[info exists ::env(SIGNOFF_ODB)] ? [file normalize $::env(SIGNOFF_ODB)] : ""}]
set on_signed_off [expr {$signed_off eq [file normalize $database]}]
if {!$on_signed_off} {
  set expected [expr {$signed_off eq "" ? "SIGNOFF_ODB not set" : $signed_off}]
  puts "clock targets: hold buffers are judged on the signed-off database ($expected), not on [file normalize $database]"
}

set hold_limit [dict get $limits hold_buffer_share_pct]
if {$cells == 0} {
  target slvt_share_pct - [dict get $limits slvt_share_pct] FAIL
  target hold_buffer_share_pct - $hold_limit FAIL
} else {
  at_most slvt_share_pct [expr {100.0 * $slvt / $cells}] [dict get $limits slvt_share_pct] 2
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  if {$on_signed_off} {
    at_most hold_buffer_share_pct $hold_share $hold_limit 2
  } else {
    target hold_buffer_share_pct [format %.2f $hold_share] $hold_limit FAIL
  }
}

if {$only eq "cell_mix"} finish

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "clock targets: parasitics [load_parasitics $spef $::env(RC_FILE)]"

set plan [read_skew_plan $::env(SKEW_PLAN) $level]

# ----------------------------------------------------------------------------
# Insertion delay and unscheduled skew
# ----------------------------------------------------------------------------

proc port_arrival_ps {port clock} {
  set times [pin_arrivals_ps [sta::get_port_pin [get_ports $port]] $clock]
  expr {[dict size $times] ? [lindex $times 1] : ""}
}

if {[catch {clock_arrivals} arrivals]} {
  puts "clock targets: no clock arrivals: $arrivals"
  set arrivals {}
}
set tree {}
foreach clock [lsort [dict keys $arrivals]] {
  # A clock with no arrival at its port counts from its source, which can
  # only overstate the insertion delay.
  set start [port_arrival_ps $clock $clock]
  if {$start eq ""} { set start 0.0 }
  set zero {}
  dict for {pin times} [dict get $arrivals $clock] {
    set time [lindex $times 1]
    set row [plan_row_of $plan $pin $clock]
    if {$row ne "" && [planned_offset $row $corner] != 0} continue
    lappend zero [expr {$time - $start}]
  }
  if {[llength $zero] == 0} continue
  dict set tree $clock [list [tcl::mathfunc::min {*}$zero] [tcl::mathfunc::max {*}$zero] [llength $zero] $start]
  puts [format "clock targets: %-8s %6d registers, from the pin %7.1f to %7.1f ps, mean %7.1f ps" \
    $clock [llength $zero] [tcl::mathfunc::min {*}$zero] [tcl::mathfunc::max {*}$zero] [mean $zero]]
}

proc tree_figure {clock index} {
  upvar 1 tree tree
  if {![dict exists $tree $clock]} { return "" }
  lindex [dict get $tree $clock] $index
}

proc tree_skew {clock} {
  upvar 1 tree tree
  if {![dict exists $tree $clock]} { return "" }
  lassign [dict get $tree $clock] low high
  expr {$high - $low}
}

if {$level eq "channel"} {
  at_most ck_ch.insertion_ps   [tree_figure ck_ch 1]   [dict get $limits ck_ch_insertion_ps]
  at_most pim_clk.partition_ps [tree_figure pim_clk 1] [dict get $limits pim_clk_partition_ps]
  at_most ck_ch.skew_ps        [tree_skew ck_ch]       [dict get $limits channel_skew_ps]
  at_most pim_clk.skew_ps      [tree_skew pim_clk]     [dict get $limits channel_skew_ps]
} else {
  # The partition is a macro here. Its pim_clk registers arrive the
  # partition's own insertion delay after its pin, taken from the partition's
  # run of this script at the same corner.
  set inside ""
  if {[info exists ::env(PARTITION_REPORT)] && [file exists $::env(PARTITION_REPORT)]} {
    set report [open $::env(PARTITION_REPORT)]
    regexp {TARGET pim_clk.partition_ps\s+([-0-9.]+)} [read $report] -> inside
    close $report
  }
  set latest [tree_figure pim_clk 1]
  set root [port_arrival_ps pim_clk pim_clk]
  if {$root eq ""} { set root 0.0 }
  set partition_pins [get_pins -quiet channel_*/pim_clk]
  if {[llength $partition_pins] != 8} { set latest "" }
  foreach pin $partition_pins {
    set time [lindex [pin_arrivals_ps $pin pim_clk] 1]
    if {$time eq "" || $inside eq "" || $latest eq ""} { set latest ""; break }
    set latest [expr {max($latest, $time - $root + $inside)}]
  }
  if {$inside eq ""} { puts "clock targets: no partition figure for pim_clk, PARTITION_REPORT not read" }
  at_most pim_clk.insertion_ps $latest [dict get $limits pim_clk_insertion_ps]
  # The top's own registers only. The spread through the hierarchy is
  # judged on the flat design by flat_timing.tcl.
  foreach clock [lsort [dict keys $tree]] {
    at_most $clock.top_registers_skew_ps [tree_skew $clock] [dict get $limits top_skew_ps]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

if {$level eq "channel"} {
  # The 62% target is judged on the floorplan database by check_floorplan.tcl.
  # After repair and the clock tree the figure is only reported.
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "clock targets: utilization %.2f%% of the %.1f um2 core after repair, reported only" \
    [expr {100.0 * $cell_area / $core_area}] $core_area]
} else {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "channel"} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax]]
  }
  set widest ""
  set boxes [lsort -integer -index 0 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set gap [expr {double([lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]) / $dbu}]
    set widest [expr {$widest eq "" ? $gap : max($widest, $gap)}]
  }
  if {[llength $boxes] != 8} { set widest "" }
  at_most channel_width_um $widest [dict get $limits channel_width_um] 3
}

finish
