# ============================================================================
# clock_domains.tcl
# Queries for the clock behind a register
# ============================================================================

# Object queries throughout, since register names hold brackets that a name
# pattern would read as a character class.

proc register_clock {cell} {
  set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {[llength $clock_pin] == 0} { return "" }
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] == 0} { return "" }
  return [get_full_name [lindex $clocks 0]]
}

# The clock of the chain behind a scan port, or "" while it is unstitched.
proc chain_clock {port} {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -flat -endpoints_only -trace_arcs all]
  } else {
    set pins [get_fanin -to $port -flat -startpoints_only -trace_arcs all]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set clock [register_clock [get_cells -of_objects $pin]]
    if {$clock ne ""} { return $clock }
  }
  return ""
}

# Register data pins reached from the given registers, outside their set.
proc capture_pins_beyond {cells} {
  set own {}
  foreach cell $cells { dict set own [get_full_name $cell] 1 }
  set captures {}
  foreach pin [get_fanout -from [get_pins -of_objects $cells -filter "direction == output"] -flat -endpoints_only] {
    if {[get_property $pin is_port]} continue
    if {[dict exists $own [get_full_name [get_cells -of_objects $pin]]]} continue
    lappend captures $pin
  }
  return $captures
}

# An empty list would turn an exception into one on every path.
proc require {what objects} {
  if {[llength $objects] == 0} { error "constraints: no $what found" }
  return $objects
}

# The words '-clock CLOCK -reference_pin PIN' that count the top's port
# budgets. In the top's own timing every register of a clock is the top's,
# and the words are at_mean_arrival's. Read flat, the partitions' registers
# join the clock, so the mean and the register nearest it are taken over
# the top's registers alone, by the same rule, and the ports keep the
# budgets that the top is signed off with.
proc top_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set top {}
  dict for {pin corners} $pins {
    if {![regexp {^channel_\d+/} [get_full_name $pin]]} { dict set top $pin $corners }
  }
  if {[dict size $top] == [dict size $pins]} { return [at_mean_arrival $clock] }
  if {![dict size $top]} { error "top_mean_arrival: $name reaches no register of the top" }
  set sums {}
  dict for {pin corners} $top {
    dict for {corner time} $corners { dict lappend sums $corner $time }
  }
  set means [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set ranked {}
  dict for {pin corners} $top {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} { error "top_mean_arrival: $name reaches every top register inverted" }
  return [list -clock $name -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}
