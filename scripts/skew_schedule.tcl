# ============================================================================
# skew_schedule.tcl
# Routed clock offsets against the skew plan
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/clock_common.tcl

set offset_limit 150.0
set plan_limit    20.0
set corners       {slow fast}
set step          $::env(STEP)

# ============================================================================
# Measurement of one level
# ============================================================================

proc measure_level {} {
  global corners offset_limit plan_limit
  set level $::env(LEVEL)
  set plan  [read_skew_plan $::env(SKEW_PLAN) $level]
  if {[llength $plan] == 0} { error "no rows for $level in $::env(SKEW_PLAN)" }

  # Both corners in one session
  define_corners {*}$corners
  foreach corner $corners {
    set variable EXTRA_LIBS_[string toupper $corner]
    read_corner_libraries $corner [expr {[info exists ::env($variable)] ? $::env($variable) : ""}] 1
  }
  read_db $::env(ODB)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)

  set sources {}
  foreach corner $corners {
    set variable SPEF_[string toupper $corner]
    if {[info exists ::env($variable)] && [file exists $::env($variable)]} {
      read_spef -corner $corner $::env($variable)
      lappend sources "$corner $::env($variable)"
    }
  }
  if {[llength $sources] == 0} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
    source $::env(RC_FILE)
    estimate_parasitics -placement
    set sources [list "parasitics estimated from placement"]
  } elseif {[llength $sources] != [llength $corners]} {
    error "SPEF for only one corner: $sources"
  }

  # Macro clock pins named in the plan
  set macro_pins {}
  foreach row $plan {
    set pattern [dict get $row register]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[string match $pattern $name]} { lappend macro_pins [get_pins $name] }
      }
    }
  }
  set arrivals [clock_arrivals $macro_pins]

  # Reference per clock and corner
  set reference {}
  dict for {clock pins} $arrivals {
    foreach corner $corners {
      set zero {}
      dict for {pin times} $pins {
        set row [plan_row_of $plan $pin $clock]
        if {$row ne "" && ([planned_offset $row slow] != 0 || [planned_offset $row fast] != 0)} continue
        lappend zero [dict get $times $corner]
      }
      dict set reference $clock $corner [mean $zero]
      puts [format "skew schedule: %-8s %-4s mean of %d zero-offset registers %.1f ps" \
        $clock $corner [llength $zero] [mean $zero]]
    }
  }

  # Planned registers
  set lines {}
  set failures 0
  foreach row $plan {
    set clock [dict get $row clock]
    set found 0
    if {[dict exists $arrivals $clock]} {
      foreach pin [lsort -dictionary [dict keys [dict get $arrivals $clock]]] {
        set times [dict get $arrivals $clock $pin]
        if {[plan_row_of $plan $pin $clock] ne $row} continue
        incr found
        set line [list $level $pin $clock [dict get $row reason]]
        set verdict PASS
        foreach corner $corners {
          set planned [planned_offset $row $corner]
          set routed  [expr {[dict get $times $corner] - [dict get $reference $clock $corner]}]
          if {abs($routed) > $offset_limit || abs($routed - $planned) > $plan_limit} { set verdict FAIL }
          lappend line $planned [format %.1f [expr {abs($routed) < 0.05 ? 0.0 : $routed}]]
        }
        if {$verdict ne "PASS"} { incr failures }
        lappend lines [concat $line $verdict]
      }
    }
    if {$found == 0} {
      incr failures
      lappend lines [list $level [dict get $row register] $clock [dict get $row reason] \
        [planned_offset $row slow] - [planned_offset $row fast] - FAIL]
      puts "skew schedule: no register of $clock matches [dict get $row register]"
    }
  }

  set out [open $::env(RESULT) w]
  puts $out "# $::env(ODB), [join $sources {, }]"
  foreach line $lines { puts $out [join $line \t] }
  close $out

  puts [format "%-9s %-44s %-8s %8s %8s %8s %8s  %s" level register clock plan_ss ss plan_ff ff verdict]
  foreach line $lines {
    lassign $line level pin clock reason plan_ss ss plan_ff ff verdict
    puts [format "%-9s %-44s %-8s %8s %8s %8s %8s  %s" $level $pin $clock $plan_ss $ss $plan_ff $ff $verdict]
  }
  return $failures
}

# ============================================================================
# Datasheet from the measured levels
# ============================================================================

proc rst_table {columns rows} {
  set widths {}
  foreach column $columns { lappend widths [string length $column] }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set text "$rule\n"
  append text [string trimright [join [lmap column $columns width $widths {format %-${width}s $column}] "  "]] \n
  append text $rule\n
  foreach row $rows {
    append text [string trimright [join [lmap cell $row width $widths {format %-${width}s $cell}] "  "]] \n
  }
  append text $rule\n
}

proc write_datasheet {} {
  global offset_limit plan_limit
  set runs     {}
  set measured {}
  set names    [expr {[info exists ::env(RUN_NAMES)] ? $::env(RUN_NAMES) : ""}]
  foreach result $::env(RESULTS) {
    set level [file rootname [file tail $result]]
    set name  [expr {[dict exists $names $level] ? [dict get $names $level] : "not named"}]
    if {![file exists $result]} {
      lappend runs [list $level $name "not run"]
      continue
    }
    set file [open $result]
    set source [string range [gets $file] 2 end]
    while {[gets $file line] >= 0} { lappend measured [split $line \t] }
    close $file
    lappend runs [list $level $name $source]
  }

  set groups {}
  foreach level {channel windsock} {
    foreach row [read_skew_plan $::env(SKEW_PLAN) $level] {
      lappend groups [list $level "``[dict get $row register]``" [dict get $row clock] \
        [dict get $row reason] [dict get $row offset_ss_ps] [dict get $row offset_ff_ps]]
    }
  }
  set registers [lmap line $measured {
    lassign $line level pin clock reason plan_ss ss plan_ff ff verdict
    list $level "``$pin``" $clock $plan_ss $ss $plan_ff $ff $verdict
  }]

  set doc [open $::env(DOC) w]
  puts $doc ".. Generated by scripts/skew_schedule.tcl (make skew-schedule). Do not edit."
  foreach run $runs { puts $doc ".. Run: [lindex $run 0], [lindex $run 1]." }
  puts $doc "
==========================
Windsock-PRA skew schedule
==========================

1 Planned offsets
=================

Some registers are clocked apart from the rest of their tree on purpose.
Each offset is counted from the mean arrival of the zero-offset registers
of the same clock at the same corner, and a negative offset is an early
clock. The planned groups are given in the following table.

[rst_table {Level Registers Clock Reason {SS (ps)} {FF (ps)}} $groups]
An offset must lie within [format %.0f $offset_limit] ps either way and within
[format %.0f $plan_limit] ps of its plan at SS and at FF. A group planned at 0 ps
is listed so that it is held at the mean.

2 Routed arrivals
=================

The routed offset of every planned register is given in the following
table, with its plan at each corner.

[rst_table {Level {Clock pin} Clock {Plan SS (ps)} {SS (ps)} {Plan FF (ps)} {FF (ps)} Result} $registers]
3 Runs
======

The measured databases and their parasitics are given in the following
table, with the run that made each. A level that was not run has no rows
above.

[rst_table {Level Run Source} $runs]"
  close $doc
}

# ============================================================================
# Entry
# ============================================================================

if {$step eq "measure"} {
  set failures [measure_level]
  if {$failures} {
    puts "skew schedule: FAIL ($failures)"
    exit 1
  }
  puts "skew schedule: PASS"
} else {
  write_datasheet
  puts "skew schedule: wrote $::env(DOC)"
}
