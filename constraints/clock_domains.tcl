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
