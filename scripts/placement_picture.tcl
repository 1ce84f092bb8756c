# ============================================================================
# placement_picture.tcl
# Instance boxes of a placed database, by unit
# ============================================================================

# Run with: PICTURE_ODB=IN.odb PICTURE_BOXES=OUT.txt openroad -no_init -exit scripts/placement_picture.tcl
# Then: python3 scripts/placement_picture.py OUT.txt PICTURE.png [pixels per um]

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(PICTURE_BOXES) w]

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

set die [$block getDieArea]
puts $out "die [um [$die xMax]] [um [$die yMax]]"

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[string match TAP* [$master getName]] || [string match FILL* [$master getName]] ||
      [string match DECAP* [$master getName]]} continue

  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match *tsv_port_stage* $name]} {
    set kind tsv
  } elseif {[string match *clock_mux* $name] || [string match clkbuf* $name] || [string match clock_* $name]} {
    set kind clock
  } elseif {[string match *u_lane* $name]} {
    set kind lane
  } elseif {[string match *u_scalar_port* $name]} {
    set kind scalar
  } elseif {[string match *u_pim_sequencer* $name] || [string match *u_config_hub* $name]} {
    set kind sequencer
  }

  set box [$inst getBBox]
  puts $out "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $out "pin [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $out
