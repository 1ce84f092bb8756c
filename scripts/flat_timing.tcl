# ============================================================================
# flat_timing.tcl
# Flat timing and clock match across partition boundaries
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/clock_common.tcl

set corner     $::env(CORNER)
set mode       $::env(MODE)
set partitions {channel_0 channel_1 channel_2 channel_3 channel_4 channel_5 channel_6 channel_7}
set match_limit 20.0
set failures   0

proc verdict {name value limit pass} {
  global failures
  if {!$pass} { incr failures }
  puts [format "FLAT %-5s %-5s %-36s %10s %10s %s" $::mode $::corner $name $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set srams {}
foreach name {fakeram_256x128 fakeram7_64x256 fakeram_32x46 fakeram7_256x34} {
  lappend srams $lib_dir/$name.lib
}
read_corner_libraries $corner $srams

foreach netlist [list $::env(CHANNEL_NETLIST) $::env(TOP_NETLIST)] {
  if {![file exists $netlist]} { error "netlist $netlist not found" }
  read_verilog $netlist
}
link_design windsock

# Every level's parasitics, each partition copy under its instance
set annotated 1
foreach {path spef} [concat [list "" $::env(TOP_SPEF)] \
    [concat {*}[lmap instance $partitions {list $instance $::env(CHANNEL_SPEF)}]]] {
  if {![file exists $spef]} {
    puts "flat timing: no parasitics $spef"
    set annotated 0
    continue
  }
  if {$path eq ""} { read_spef $spef } else { read_spef -path $path $spef }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

# The top's constraints time each partition through its Liberty and name
# none of its crossings, so every copy gets the partition's own bounds.
set constraints_dir [file dirname $script_dir]/constraints
foreach instance $partitions {
  current_instance $instance
  source $constraints_dir/clock_domains.tcl
  source $constraints_dir/channel_crossings.sdc
  current_instance
}

# ----------------------------------------------------------------------------
# Boundary paths
# ----------------------------------------------------------------------------

# Clock pins carry no data path, so they stay out of the through list.
proc data_pins {instance {direction ""}} {
  set pins {}
  foreach pin [get_pins -quiet $instance/*] {
    if {[regsub {^.*/} [get_full_name $pin] ""] in {ck_ch pim_clk}} continue
    if {$direction ne "" && [get_property $pin direction] ne $direction} continue
    lappend pins $pin
  }
  return $pins
}

set boundary {}
foreach instance $partitions {
  lappend boundary {*}[data_pins $instance]
}
if {[llength $boundary] == 0} { error "no partition pins found" }

foreach {check side} {setup max hold min} {
  set worst ""
  foreach path [find_timing_paths -through $boundary -path_delay $side \
                  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
  if {$worst eq ""} {
    verdict "boundary_${check}_slack_ps" - 0 0
    continue
  }
  puts "flat timing: worst $check path $worst_path"
  verdict "boundary_${check}_slack_ps" [format %.1f $worst] 0 [expr {$worst >= 0}]
}

# ----------------------------------------------------------------------------
# Level match
# ----------------------------------------------------------------------------

# Each partition's boundary registers against the top registers across the
# boundary from them, clock by clock.
proc register_clock_pin {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} { return $candidate }
  }
  return ""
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
      dict lappend groups [list [get_full_name $clock] $side] [lindex $times 1]
    }
  }
}

foreach instance $partitions {
  set inputs  [data_pins $instance input]
  set outputs [data_pins $instance output]
  set groups  {}
  add_arrivals [get_fanout -from $inputs -endpoints_only -flat] $instance/ partition
  add_arrivals [get_fanin -to $outputs -startpoints_only -flat] $instance/ partition
  add_arrivals [get_fanin -to $inputs -startpoints_only -flat] $instance/ top
  add_arrivals [get_fanout -from $outputs -endpoints_only -flat] $instance/ top

  foreach clock [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
    if {![dict exists $groups [list $clock partition]] || ![dict exists $groups [list $clock top]]} continue
    set inside  [dict get $groups [list $clock partition]]
    set outside [dict get $groups [list $clock top]]
    puts [format "flat timing: %-9s %-8s partition %4d registers %7.1f ps, top %4d registers %7.1f ps" \
      $instance $clock [llength $inside] [mean $inside] [llength $outside] [mean $outside]]
    set inside  [mean $inside]
    set outside [mean $outside]
    set mismatch [expr {abs($inside - $outside)}]
    verdict "${instance}_${clock}_mismatch_ps" [format %.1f $mismatch] $match_limit [expr {$mismatch <= $match_limit}]
  }
  if {[dict size $groups] == 0} { verdict "${instance}_mismatch_ps" - $match_limit 0 }
}

if {!$annotated} { verdict parasitics missing all 0 }
if {$failures} {
  puts "flat timing: FAIL ($failures)"
  exit 1
}
puts "flat timing: PASS"
