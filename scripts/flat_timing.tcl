# ============================================================================
# flat_timing.tcl
# Flat timing and clock match across partition boundaries
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/clock_common.tcl

set corner      $::env(CORNER)
set mode        $::env(MODE)
set partitions  {channel_0 channel_1 channel_2 channel_3 channel_4 channel_5 channel_6 channel_7}
set match_limit 20.0
set skew_limit  100.0
set path_count  [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]
set only        [expr {[info exists ::env(ONLY)] ? $::env(ONLY) : ""}]
set failures    0
set start_time  [clock seconds]
if {$only ni {"" hierarchy_skew}} { error "ONLY is hierarchy_skew or unset, not $only" }

proc verdict {name value limit pass} {
  global failures
  if {!$pass} { incr failures }
  puts [format "FLAT %-5s %-5s %-36s %10s %10s %s" $::mode $::corner $name $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

proc step {name} {
  puts [format "flat timing: %-28s %5d s" $name [expr {[clock seconds] - $::start_time}]]
}

proc finish {} {
  if {$::failures} {
    puts "flat timing: FAIL ($::failures)"
    exit 1
  }
  puts "flat timing: PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Every input is checked before the long read, so that a missing one fails
# at once instead of after minutes of timing.
set input_files {}
foreach name {TOP_NETLIST CHANNEL_NETLIST TOP_SPEF CHANNEL_SPEF SDC SKEW_PLAN} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    set path [expr {[info exists ::env($name)] ? $::env($name) : "(not set)"}]
    puts "flat timing: no file for $name: $path"
    verdict [string tolower $name] missing - 0
    continue
  }
  dict set input_files $name $::env($name)
}
if {$failures} finish

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set srams {}
foreach name {fakeram_256x128 fakeram7_64x256 fakeram_32x46 fakeram7_256x34} {
  lappend srams $lib_dir/$name.lib
}
read_corner_libraries $corner $srams

read_verilog [dict get $input_files CHANNEL_NETLIST]
read_verilog [dict get $input_files TOP_NETLIST]
link_design windsock
foreach instance $partitions {
  if {[llength [get_cells -quiet $instance]] == 0} { error "instance $instance not found in the top netlist" }
}
step linked

# Every level's parasitics, each partition copy under its instance
read_spef [dict get $input_files TOP_SPEF]
foreach instance $partitions {
  read_spef -path $instance [dict get $input_files CHANNEL_SPEF]
}
report_parasitic_annotation
step annotated

# The top's constraints time each partition through its Liberty and name
# none of its crossings, so every copy gets the partition's own bounds.
# Both come from the folder of the SDC, so a test copy is read whole. The
# SDC runs at global level and sets variables of its own (inputs, period),
# so this script keeps its values under other names.
set sdc_file [dict get $input_files SDC]
set sdc_dir  [file dirname [file normalize $sdc_file]]
set ::clock_tree_built 1
set ::crossings_flat 1
read_sdc $sdc_file
foreach instance $partitions {
  current_instance $instance
  source $sdc_dir/clock_domains.tcl
  source $sdc_dir/channel_crossings.sdc
  current_instance
}
step constrained

# ----------------------------------------------------------------------------
# Skew through the hierarchy
# ----------------------------------------------------------------------------

# The partition a pin belongs to, or top.
proc owner {name} {
  if {[regexp {^(channel_\d+)/} $name -> instance]} { return $instance }
  return top
}

# The clocks that enter a partition by one of its clock pins, read at the
# leaf pins inside, because a hierarchical pin carries no clock.
proc entering_clocks {instance port} {
  set clocks {}
  set connected [[get_pins $instance/$port] connected_pin_iterator]
  while {[$connected has_next]} {
    set leaf [$connected next]
    if {[$leaf is_hierarchical] || [get_property $leaf is_port]} continue
    if {![string match $instance/* [get_full_name $leaf]]} continue
    foreach clock [get_property $leaf clocks] { lappend clocks [get_full_name $clock] }
  }
  $connected finish
  return [lsort -unique $clocks]
}

# Each clock's spread of arrival over the registers of both levels that the
# skew plan gives no offset at this corner. The registers are every
# register clock pin of the flat design (flip-flops, latches and SRAMs,
# without clock gates), and the SRAMs fall out by their planned offsets. A
# partition's register is looked up in the partition's rows by its name
# inside the partition, under the name of the partition pin that its clock
# enters by, since the partition's constraints name each clock after its
# pin. In shift every register runs on scan_clk through the functional
# trees below the root muxes, so the figure is taken in func alone.
if {$mode ne "func"} {
  puts "flat timing: skew through the hierarchy is not judged in shift, which runs scan_clk on the functional trees"
} else {
  set top_rows       [read_skew_plan [dict get $input_files SKEW_PLAN] windsock]
  set partition_rows [read_skew_plan [dict get $input_files SKEW_PLAN] channel]

  set entering  {}
  set unclocked 0
  foreach instance $partitions {
    foreach port {ck_ch pim_clk} {
      set clocks [entering_clocks $instance $port]
      if {[llength $clocks] == 0} {
        puts "flat timing: $instance/$port carries no clock"
        incr unclocked
      }
      foreach clock $clocks { dict set entering $instance $clock $port }
    }
  }
  if {$unclocked} { verdict unclocked_partition_pins $unclocked 0 0 }

  set arrivals [clock_arrivals]
  set clocks   [lsort [lmap clock [get_clocks -quiet * -filter "is_virtual == 0"] {get_full_name $clock}]]
  if {[llength $clocks] == 0} { verdict hierarchy_skew_ps - $skew_limit 0 }
  foreach clock $clocks {
    set levels  {}
    set offsets 0
    if {[dict exists $arrivals $clock]} {
      dict for {pin times} [dict get $arrivals $clock] {
        set level [owner $pin]
        set row   ""
        if {$level eq "top"} {
          set row [plan_row_of $top_rows $pin $clock]
        } elseif {[dict exists $entering $level $clock]} {
          set row [plan_row_of $partition_rows [string range $pin [string length $level/] end] \
                     [dict get $entering $level $clock]]
        }
        if {[planned_offset $row $corner] != 0} {
          incr offsets
          continue
        }
        dict lappend levels $level [list [lindex $times 1] $pin]
      }
    }

    # The top and every partition that the clock enters must hold registers.
    set missing {}
    foreach level [concat top $partitions] {
      if {$level ne "top" && ![dict exists $entering $level $clock]} continue
      if {![dict exists $levels $level]} { lappend missing $level }
    }
    if {[llength $missing]} {
      puts "flat timing: skew $clock has no register without offset in [join $missing {, }]"
      verdict ${clock}_hierarchy_skew_ps - $skew_limit 0
      continue
    }

    set all {}
    foreach level [concat top $partitions] {
      if {![dict exists $levels $level]} continue
      set registers [lsort -real -index 0 [dict get $levels $level]]
      lappend all {*}$registers
      puts [format "flat timing: skew %-8s %-9s %6d registers %7.1f to %7.1f ps" $clock $level \
        [llength $registers] [lindex $registers 0 0] [lindex $registers end 0]]
    }
    set all [lsort -real -index 0 $all]
    lassign [lindex $all 0] early early_pin
    lassign [lindex $all end] late late_pin
    puts [format "flat timing: skew %-8s %d registers, earliest %s %.1f ps, latest %s %.1f ps, %d with a planned offset left out" \
      $clock [llength $all] $early_pin $early $late_pin $late $offsets]
    set skew [expr {$late - $early}]
    verdict ${clock}_hierarchy_skew_ps [format %.1f $skew] $skew_limit [expr {$skew <= $skew_limit}]
  }
}
step "hierarchy skew"
if {$only eq "hierarchy_skew"} finish

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

proc slack_ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} { return "" }
  return $value
}

foreach {check side} {setup max hold min} {
  set worst [slack_ps [worst_slack -$side]]
  if {$worst eq ""} {
    puts "flat timing: no constrained $check path"
    verdict ${check}_slack_ps - 0 0
    continue
  }
  verdict ${check}_slack_ps [format %.1f $worst] 0 [expr {$worst >= 0}]
}
step "worst slack"

# Worst paths, each marked where its pins lie in more than one level.
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count $path_count \
               -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "flat timing: no $check paths listed"
    verdict ${check}_paths_listed 0 $path_count 0
    continue
  }
  set rank 0
  foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
    set levels {}
    foreach point [get_property $path points] {
      set level [owner [get_full_name [get_property $point pin]]]
      if {[lindex $levels end] ne $level} { lappend levels $level }
    }
    set crossing [expr {[llength [lsort -unique $levels]] > 1 ? [join $levels >] : "-"}]
    puts [format "flat timing: %-5s path %2d %9.1f ps  %-22s %s -> %s" $check [incr rank] \
      [get_property $path slack] $crossing \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Both worst paths in full, for the log
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
step "worst paths"

# ----------------------------------------------------------------------------
# Boundary paths
# ----------------------------------------------------------------------------

# Clock pins carry no data path, so they stay out of the boundary.
proc data_pins {instance {direction ""}} {
  set pins {}
  foreach pin [get_pins -quiet $instance/*] {
    if {[regsub {^.*/} [get_full_name $pin] ""] in {ck_ch pim_clk}} continue
    if {$direction ne "" && [get_property $pin direction] ne $direction} continue
    lappend pins $pin
  }
  return $pins
}

# Leaf loads across the boundary from a partition pin. Every path through
# one of them passes the pin, so their slack is the pin's. Slack is read at
# these loads because a -through query over every boundary pin did not
# finish in 45 minutes.
proc far_loads {instance pin} {
  set inward [expr {[get_property $pin direction] eq "input"}]
  set loads {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set leaf [$connected next]
    if {[$leaf is_hierarchical]} continue
    set name [get_full_name $leaf]
    if {[get_property $leaf is_port]} {
      if {!$inward && [get_property $leaf direction] eq "output"} { lappend loads $leaf }
      continue
    }
    if {[get_property $leaf direction] ni {input inout}} continue
    if {$inward == [string match $instance/* $name]} { lappend loads $leaf }
  }
  $connected finish
  return $loads
}

set boundary_pins 0
set boundary_loads {}
foreach instance $partitions {
  foreach pin [data_pins $instance] {
    incr boundary_pins
    foreach load [far_loads $instance $pin] { lappend boundary_loads [list $pin $load] }
  }
}
puts "flat timing: $boundary_pins boundary pins, [llength $boundary_loads] loads across them"
if {$boundary_pins == 0 || [llength $boundary_loads] == 0} { error "no partition pins or loads found" }

foreach {check side} {setup max hold min} {
  set worst ""
  foreach pair $boundary_loads {
    lassign $pair pin load
    set slack [slack_ps [get_property $load slack_$side]]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst      $slack
      set worst_pair $pair
    }
  }
  if {$worst eq ""} {
    puts "flat timing: no constrained $check path across the boundary"
    verdict boundary_${check}_slack_ps - 0 0
    continue
  }

  # One pin makes a small -through query.
  lassign $worst_pair pin load
  set path [lindex [find_timing_paths -through $load -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path ne ""} {
    set worst_path "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  } else {
    set worst_path "(not found)"
  }
  puts "flat timing: worst $check path through [get_full_name $pin] ([get_full_name $load]) $worst_path"
  verdict boundary_${check}_slack_ps [format %.1f $worst] 0 [expr {$worst >= 0}]
}
step "boundary slack"

# ----------------------------------------------------------------------------
# Level match
# ----------------------------------------------------------------------------

# Each partition's boundary registers against the top registers across the
# boundary from them, clock by clock. In shift every register takes
# scan_clk, through the root mux of its functional clock; the registers
# are then grouped by that root, as in the functional mode, since the
# partition's Liberty is timed from its pin in both modes. A register's
# root is the clock port whose fan-out, through every arc of the mux,
# reaches its clock pin.
proc register_clock_pin {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} { return $candidate }
  }
  return ""
}

set root_of {}
if {$mode eq "shift"} {
  foreach root [get_ports {ck_ch* pim_clk}] {
    set name [get_full_name $root]
    set count 0
    foreach pin [get_fanout -from $root -flat -trace_arcs all] {
      if {[get_property $pin is_register_clock]} {
        dict set root_of [get_full_name $pin] $name
        incr count
      }
    }
    puts [format "flat timing: root %-8s reaches %6d register clock pins" $name $count]
  }
  step "shift roots"
}

# The group of a register clock pin under one clock: the clock itself, or
# in shift the root behind the pin.
proc group_of {clock_pin clock} {
  if {$::mode ne "shift"} { return $clock }
  set name [get_full_name $clock_pin]
  if {![dict exists $::root_of $name]} { return "" }
  return [dict get $::root_of $name]
}

proc add_arrivals {pins inside_prefix side} {
  upvar 1 groups groups
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set name   [get_full_name $pin]
    set inside [string match $inside_prefix* $name]
    if {$inside != ($side eq "partition")} continue
    set clock_pin [register_clock_pin $pin]
    if {$clock_pin eq ""} continue
    foreach clock [get_property $clock_pin clocks] {
      set times [pin_arrivals_ps $clock_pin [get_full_name $clock]]
      if {[dict size $times] == 0} continue
      set group [group_of $clock_pin [get_full_name $clock]]
      if {$group eq ""} {
        puts "flat timing: [get_full_name $clock_pin] lies behind no clock root"
        incr ::unrooted
        continue
      }
      dict lappend groups [list $group $side] [lindex $times 1]
    }
  }
}

set unrooted 0
foreach instance $partitions {
  set inputs  [data_pins $instance input]
  set outputs [data_pins $instance output]
  set groups  {}
  add_arrivals [get_fanout -from $inputs -endpoints_only -flat] $instance/ partition
  add_arrivals [get_fanin -to $outputs -startpoints_only -flat] $instance/ partition
  add_arrivals [get_fanin -to $inputs -startpoints_only -flat] $instance/ top
  add_arrivals [get_fanout -from $outputs -endpoints_only -flat] $instance/ top

  set compared 0
  foreach clock [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
    if {![dict exists $groups [list $clock partition]] || ![dict exists $groups [list $clock top]]} {
      puts "flat timing: $instance $clock has registers on one side of the boundary only, not compared"
      continue
    }
    set inside  [dict get $groups [list $clock partition]]
    set outside [dict get $groups [list $clock top]]
    puts [format "flat timing: %-9s %-8s partition %4d registers %7.1f ps, top %4d registers %7.1f ps" \
      $instance $clock [llength $inside] [mean $inside] [llength $outside] [mean $outside]]
    set mismatch [expr {abs([mean $inside] - [mean $outside])}]
    verdict "${instance}_${clock}_mismatch_ps" [format %.1f $mismatch] $match_limit [expr {$mismatch <= $match_limit}]
    incr compared
  }
  if {$compared == 0} { verdict "${instance}_mismatch_ps" - $match_limit 0 }
}
if {$unrooted} { verdict unrooted_registers $unrooted 0 0 }
step "level match"

finish
