# ============================================================================
# check_floorplan.tcl
# Placed design held to floorplan and scan targets
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/flow/common/scan_cells.tcl

set level    $::env(LEVEL)
set only     [expr {[info exists ::env(ONLY)] ? $::env(ONLY) : ""}]
set failures 0

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc check {name detail pass} {
  global failures
  if {!$pass} { incr failures }
  puts [format "CHECK %-28s %-56s %s" $name $detail [expr {$pass ? "PASS" : "FAIL"}]]
}

proc um {value} {
  upvar #0 dbu dbu
  expr {double($value) / $dbu}
}

# Settings as the flow's config.mk writes them, NAME = VALUE.
proc flow_setting {name} {
  set file [open $::env(FLOW_CONFIG)]
  set text [read $file]
  close $file
  if {![regexp -line "^\\s*(?:override\\s+)?(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $text -> value]} {
    return ""
  }
  return $value
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The partition's standard-cell area after scan replacement over its core,
# taps and fillers left out. It is judged on the floorplan database, before
# placement adds buffers.
if {$level eq "channel" && $only ne "rest"} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core      [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set aim [flow_setting CHANNEL_UTILIZATION]
  puts [format "floorplan check: %.1f um2 of cells in a %.1f um2 core" $cell_area $core_area]
  check utilization [format "%.2f%% of the core, target %s+-1%%" $utilization $aim] \
    [expr {$aim ne "" && abs($utilization - $aim) <= 1.0}]
}

if {$only eq "utilization"} {
  puts "floorplan check: [expr {$failures ? "FAIL" : "PASS"}] ($failures)"
  exit [expr {$failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
  upvar #0 die die
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

if {$level eq "channel"} {
  set sides {
    host_*     north
    tsv_*      south
    spine_*    south
    scan_in*   south
    scan_out*  south
    test_mode  south
    scan_en    south
    pim_*      south
  }
} else {
  set sides {
    host_*     north
    tsv_*      south
  }
}

set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern side} $sides {
    if {![string match $pattern $name]} continue
    incr counted
    if {[llength [$bterm getBPins]] == 0 || [pin_edge $bterm] ne $side} { lappend wrong "$name [pin_edge $bterm]" }
    break
  }
}
check pin_sides "$counted pins, [llength $wrong] off their edge" [expr {$counted > 0 && [llength $wrong] == 0}]
foreach item [lrange $wrong 0 9] { puts "  off edge: $item" }

# Pins above the signal layers would cut into the level above.
set top_layer [[[ord::get_db] getTech] findLayer [flow_setting MAX_ROUTING_LAYER]]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} { lappend high [$bterm getName] }
    }
  }
}
check pin_layers "[llength $high] signal pins above [$top_layer getName]" [expr {[llength $high] == 0}]
foreach name [lrange [lsort -unique $high] 0 9] { puts "  above: $name" }

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set layers [dict get {channel {M2 M6} windsock {M2 M7}} $level]
set found  [list [flow_setting MIN_ROUTING_LAYER] [flow_setting MAX_ROUTING_LAYER]]
check routing_layers "flow $found, planned $layers" [expr {$found eq $layers}]

# ----------------------------------------------------------------------------
# Macros: keep-outs and orientation
# ----------------------------------------------------------------------------

proc grown {box width} {
  upvar #0 dbu dbu
  set grow [expr {round($width * $dbu)}]
  list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
}

proc covers {outer inner} {
  lassign $outer x0 y0 x1 y1
  lassign $inner a0 b0 a1 b1
  expr {$x0 <= $a0 && $y0 <= $b0 && $x1 >= $a1 && $y1 >= $b1}
}

# Blockages are clipped at the die edge, so the needed keep-out is too.
proc clipped {rect} {
  upvar #0 die die
  lassign $rect x0 y0 x1 y1
  list [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
       [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]
}

proc centre_x {box} {
  expr {([$box xMin] + [$box xMax]) / 2.0}
}

if {$level eq "windsock"} {
  set store_halo [flow_setting GENERAL_STORE_HALO_UM]
  set other_halo [lindex [flow_setting MACRO_PLACE_HALO] 0]
  set blockages  [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]

  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match fakeram* [$master getName]]} { lappend srams $inst }
  }
  check sram_count "[llength $srams] SRAMs, 11 planned" [expr {[llength $srams] == 11}]

  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }

  foreach inst $srams {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    set width  [expr {$master eq "fakeram_256x128" ? $store_halo : $other_halo}]
    set keep   [clipped [grown $box $width]]

    set blocked 0
    foreach blockage $blockages {
      if {[covers $blockage $keep]} { set blocked 1; break }
    }
    set inside {}
    lassign $keep x0 y0 x1 y1
    foreach cell $cells {
      lassign $cell a0 b0 a1 b1 cell_name
      if {$a1 > $x0 && $a0 < $x1 && $b1 > $y0 && $b0 < $y1} { lappend inside $cell_name }
    }
    check keep_out "$name ${width} um, [llength $inside] cells inside" \
      [expr {$blocked && [$inst getPlacementStatus] in {FIRM LOCKED} && [llength $inside] == 0}]
    check orientation "$name [$inst getOrient]" [expr {[$inst getOrient] in {R0 MY MX R180}}]

    # A general store's pins face its lane logic, or the die centre while
    # the lane logic is unplaced.
    if {$master ne "fakeram_256x128"} continue
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      lappend pin_x [centre_x [$iterm getBBox]]
    }
    set pin_side [expr {[tcl::mathop::+ 0.0 {*}$pin_x] / [llength $pin_x] - [centre_x $box]}]
    set prefix [string range $name 0 [string last .u_store. $name]]
    set logic_x {}
    foreach inst_other [$block getInsts] {
      if {$inst_other eq $inst || ![string match $prefix* [$inst_other getName]]} continue
      if {[$inst_other isPlaced] && [[$inst_other getMaster] getType] eq "CORE"} {
        lappend logic_x [centre_x [$inst_other getBBox]]
      }
    }
    if {[llength $logic_x]} {
      set reference [expr {[tcl::mathop::+ 0.0 {*}$logic_x] / [llength $logic_x]}]
      set against "lane logic"
    } else {
      set reference [centre_x $die]
      set against "die centre"
    }
    set logic_side [expr {$reference - [centre_x $box]}]
    check pins_facing "$name toward $against" [expr {$pin_side * $logic_side > 0}]
  }

  # Channels between partitions
  set partitions [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "channel"} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }]]
  set widest 0.0
  for {set i 1} {$i < [llength $partitions]} {incr i} {
    set widest [expr {max($widest, [um [expr {[lindex $partitions $i 0] - [lindex $partitions [expr {$i - 1}] 1]}]])}]
  }
  check channel_width [format "%d partitions, widest channel %.3f um" [llength $partitions] $widest] \
    [expr {[llength $partitions] == 8 && $widest <= 10.0}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc master_kind {master} {
  set name [$master getName]
  if {[string match SDFH* $name]} { return flop }
  if {[string match DLL* $name]} { return lockup }
  if {[string match INV* $name] || [string match CKINV* $name]} { return pass }
  if {[string match BUF* $name] || [string match HB* $name]} { return pass }
  return other
}

# Stops on the scan path from a net: {flop inst} or {port name} or
# {partition pin}, through buffers, inverters and lockup latches.
proc scan_stops {net} {
  set stops {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match $::scan_out_port* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match $::scan_in_port* $pin]} { lappend stops [list partition "[$inst getName]/$pin"] }
        continue
      }
      switch [master_kind [$inst getMaster]] {
        flop   { if {$pin eq "SI"} { lappend stops [list flop $inst] } }
        lockup { if {$pin eq "D"} { lappend pending [[$inst findITerm Q] getNet] } }
        pass   { if {$pin eq "A"} { lappend pending [[$inst findITerm Y] getNet] } }
      }
    }
  }
  return $stops
}

set scan_in_port  [flow_setting SCAN_IN_PORT]
set scan_out_port [flow_setting SCAN_OUT_PORT]
set chain_limit   [flow_setting SCAN_MAX_LENGTH]
set port_count  [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] "$::scan_in_port\\\[*"]]
set chained     {}
set chains      0
set partition_chains 0
for {set k 0} {$k < $port_count} {incr k} {
  set bterm [$block findBTerm "$::scan_in_port\[$k\]"]
  set net   [$bterm getNet]
  set flops {}
  set domains {}
  set problem ""
  while {1} {
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      set problem "[llength $stops] stops after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in"}]"
      break
    }
    lassign [lindex $stops 0] type object
    if {$type eq "partition"} {
      incr partition_chains
      set flops {}
      set problem partition
      break
    }
    if {$type eq "port"} {
      if {$object ne "$::scan_out_port\[$k\]"} { set problem "ends at $object" }
      break
    }
    if {[dict exists $chained $object]} { set problem "loops"; break }
    dict set chained $object 1
    lappend flops $object
    dict set domains [clock_port_of [$object findITerm CLK]] 1
    set net [[$object findITerm QN] getNet]
  }
  if {$problem eq "partition"} continue
  incr chains
  set last [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
  set pass [expr {$problem eq "" && [llength $flops] > 0 && [llength $flops] <= $chain_limit
                  && [dict size $domains] == 1 && [lindex [dict keys $domains] 0] ne ""
                  && ![regexp {(^|\.)stage1(\$|\[|$)} $last]}]
  check "scan_chain $k" [format "%d flops, %s%s" [llength $flops] [join [dict keys $domains] +] \
    [expr {$problem eq "" ? "" : ", $problem"}]] $pass
}

set loose 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $chained $inst]} { incr loose }
}
check scan_coverage "$chains chains, $partition_chains through partitions, $loose flops outside" \
  [expr {$chains > 0 && $loose == 0}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
foreach name [lrange $floating 0 9] { puts "  floating: $name" }
check supplies "[llength $floating] supply pins without a net" [expr {[llength $floating] == 0}]

if {$failures} {
  puts "floorplan check: FAIL ($failures)"
  exit 1
}
puts "floorplan check: PASS"
