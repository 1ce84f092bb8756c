# ============================================================================
# scan_cells.tcl
# Scan twins and net tracing shared by the scan steps
# ============================================================================

# DFFHQN of every drive has an SDFH twin with the same D, CLK and QN.
proc scan_twin_name {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    return "SDFHx${drive}_ASAP7_75t_${flavour}"
  }
  return ""
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# The clock port behind a clock pin, searched back through buffers,
# inverters, clock gates and test clock muxes. Where SCAN_CLOCK_PORTS is set,
# only those ports count, so a mux that also passes scan_clk resolves to its
# functional clock.
proc clock_port_of {iterm} {
  set wanted [expr {[info exists ::env(SCAN_CLOCK_PORTS)] ? $::env(SCAN_CLOCK_PORTS) : ""}]
  set nets [list [$iterm getNet]]
  set seen {}
  for {set depth 0} {[llength $nets] && $depth < 64} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] eq "INPUT" && ($wanted eq "" || $name in $wanted)} { return $name }
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  return ""
}
