# ============================================================================
# pins.tcl
# Partition pins on the edges that face their neighbours
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_left   [expr {double([$die xMin]) / $dbu}]
set die_right  [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top    [expr {double([$die yMax]) / $dbu}]

# Pins keep 2 um from each corner, so the neighbours' pins never meet.
set corner_gap 2.0

# M5 carries the grid's straps, which start 0.3 um into every 5.4 um of the
# core and cover 0.312 um as a pair. Pins on M5 keep 0.1 um clear of them.
set strap_pitch  5.4
set strap_offset [expr {$::env(CHANNEL_MARGIN_X_UM) + 0.3}]
set strap_width  0.312
set strap_clear  0.1

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

proc clear_of_straps {x} {
  upvar 1 strap_pitch pitch strap_offset offset strap_width width strap_clear clear
  set phase [expr {fmod($x - $offset + $pitch, $pitch)}]
  expr {$phase > $width + $clear && $phase < $pitch - $clear}
}

# Slots along a horizontal edge, every four tracks on M3 and on M5, merged
# west to east. The pins take evenly spread slots, in the order given.
proc place_on_edge {names y left right} {
  upvar 1 tech tech strap_pitch strap_pitch strap_offset strap_offset \
          strap_width strap_width strap_clear strap_clear
  set slots {}
  foreach {layer_name step} {M3 0.144 M5 0.192} {
    for {set x [expr {$left + $step / 2}]} {$x < $right} {set x [expr {$x + $step}]} {
      if {$layer_name eq "M5" && ![clear_of_straps $x]} continue
      lappend slots [list $x $layer_name]
    }
  }
  set slots [lsort -real -index 0 $slots]
  set count [llength $names]
  if {$count > [llength $slots]} { error "pins: $count pins, [llength $slots] slots" }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int(($i + 0.5) * [llength $slots] / $count)}]] x layer_name
    set width [expr {double([[$tech findLayer $layer_name] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location [list $x $y] \
      -pin_size [list $width [expr {8 * $width}]] -force_to_die_boundary
  }
}

# ----------------------------------------------------------------------------
# North edge, toward the host PHY
# ----------------------------------------------------------------------------

set north [concat [bus_bits host_cmd 56] host_stall [bus_bits host_status 8]]
place_on_edge $north $die_top [expr {$die_left + 8}] [expr {$die_right - 8}]

# ----------------------------------------------------------------------------
# South edge, toward the spine
# ----------------------------------------------------------------------------

# West to east: TSV command, TSV data with each read bit beside its write
# bit, then the spine with pim_clk and pim_rst_n amid it, then test.
set tsv [bus_bits tsv_cmd 56]
for {set i 0} {$i < 256} {incr i} {
  lappend tsv "tsv_rdata\[$i\]" "tsv_wdata\[$i\]"
}

set spine {}
foreach bterm [$block getBTerms] {
  if {[string match spine_* [$bterm getName]]} { lappend spine [$bterm getName] }
}
set spine [lsort -dictionary $spine]
set middle [expr {[llength $spine] / 2}]
set spine [concat [lrange $spine 0 [expr {$middle - 1}]] pim_clk pim_rst_n [lrange $spine $middle end]]

set test [concat test_mode scan_en [bus_bits scan_in 12] [bus_bits scan_out 12]]

place_on_edge [concat $tsv $spine $test] $die_bottom \
  [expr {$die_left + $corner_gap}] [expr {$die_right - $corner_gap}]

# ----------------------------------------------------------------------------
# East edge, from the channel between partitions
# ----------------------------------------------------------------------------

# The top's channel brings ck_ch and rst_ch_n down from its clock mux at the
# north end, so both pins sit near the north-east corner on M4.
set m4_width [expr {double([[$tech findLayer M4] getWidth]) / $dbu}]
set y [expr {$die_top - 4.0}]
foreach name {ck_ch rst_ch_n} {
  place_pin -pin_name $name -layer M4 -location [list $die_right $y] \
    -pin_size [list [expr {8 * $m4_width}] $m4_width] -force_to_die_boundary
  set y [expr {$y - 1.0}]
}
