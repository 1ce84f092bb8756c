# ============================================================================
# clock_common.tcl
# Libraries, parasitics and clock arrivals for own checks
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# With use_corner, each file is read for its corner of a multi-corner
# session. Extra files are given per corner as {corner paths}.
proc read_corner_libraries {corner {extra {}} {use_corner 0}} {
  set tag     [dict get {slow SS fast FF} $corner]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set option  [expr {$use_corner ? [list -corner $corner] : {}}]
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach flavour {LVT RVT SLVT} {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavour}_${tag}_nldm_*.lib*]]
      if {[llength $found] == 0} { error "no $tag Liberty file for $family $flavour" }
      read_liberty {*}$option [lindex $found 0]
    }
  }
  foreach path $extra {
    if {![file exists $path]} { error "Liberty file $path not found" }
    read_liberty {*}$option $path
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off's SPEF where it exists, else the placement estimate with the
# level's own layer RC.
proc load_parasitics {spef rc_file} {
  if {$spef ne "" && [file exists $spef]} {
    read_spef $spef
    return "spef $spef"
  }
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source $rc_file
  estimate_parasitics -placement
  return "estimated from placement"
}

# ----------------------------------------------------------------------------
# Skew plan
# ----------------------------------------------------------------------------

# Rows of flow/skew_plan.csv for one level, each a dict of its columns.
proc read_skew_plan {path level} {
  set rows {}
  set file [open $path]
  set header ""
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [lmap field [split $line ,] {string trim $field}]
    if {$header eq ""} { set header $fields; continue }
    set row {}
    foreach key $header value $fields { dict set row $key $value }
    if {[dict get $row level] eq $level} { lappend rows $row }
  }
  close $file
  return $rows
}

proc plan_row_of {rows pin_name clock} {
  foreach row $rows {
    if {[dict get $row clock] eq $clock && [string match [dict get $row register] $pin_name]} {
      return $row
    }
  }
  return ""
}

proc planned_offset {row corner} {
  if {$row eq ""} { return 0.0 }
  dict get $row [dict get {slow offset_ss_ps fast offset_ff_ps} $corner]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Midway between early and late, as the port budgets count it, in ps at
# each corner.
proc pin_arrivals_ps {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found $clock]} { return {} }
  dict map {corner time} [dict get $found $clock] { expr {$time * 1e12} }
}

# {clock {pin_name {corner ps}}} over register clock pins, plus the given
# macro clock pins, which the register list leaves out.
proc clock_arrivals {{macro_pins {}}} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set arrivals $clock [get_full_name $pin] [dict map {corner time} $corners { expr {$time * 1e12} }]
    }
  }
  foreach pin $macro_pins {
    foreach clock [get_property $pin clocks] {
      set times [pin_arrivals_ps $pin [get_full_name $clock]]
      if {[dict size $times]} { dict set arrivals [get_full_name $clock] [get_full_name $pin] $times }
    }
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}
