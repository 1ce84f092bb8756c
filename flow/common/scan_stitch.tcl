# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ============================================================================

source $::env(COMMON_FLOW)/scan_cells.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count  $::env(SCAN_CHAINS)
set chain_limit  $::env(SCAN_MAX_LENGTH)
set early_match  [expr {[info exists ::env(SCAN_EARLY_PATTERN)] ? $::env(SCAN_EARLY_PATTERN) : ""}]
set buffer       [$db findMaster BUFx2_ASAP7_75t_L]
set lockup       [$db findMaster DLLx1_ASAP7_75t_L]

# SCAN_PORT_OFFSET is the first scan port bit of this level's chains, where
# the bits below it belong to hardened blocks.
set port_offset  [expr {[info exists ::env(SCAN_PORT_OFFSET)] ? $::env(SCAN_PORT_OFFSET) : 0}]

# ----------------------------------------------------------------------------
# Flops by clock domain and offset group
# ----------------------------------------------------------------------------

# Group 0 takes no clock offset, group -1 may be clocked early. Chains run
# from late to early, so a shift never enters a later group unless a chain
# is forced to, and then a lockup latch stands at the step.
proc offset_group {inst} {
  upvar 1 early_match pattern
  expr {$pattern ne "" && [string match $pattern [$inst getName]] ? -1 : 0}
}

proc is_first_stage {inst} {
  string match *stage1* [$inst getName]
}

proc location {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set domains {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set port [clock_port_of [$inst findITerm CLK]]
  if {$port eq ""} { error "scan stitch: no clock port behind [$inst getName]" }
  dict lappend domains $port $inst
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

# Each domain gets chains in proportion to its flops, at least one, and no
# chain holds more than the limit.
set total 0
dict for {port flops} $domains { incr total [llength $flops] }

set shares {}
set given  0
foreach port [lsort [dict keys $domains]] {
  set size  [llength [dict get $domains $port]]
  set share [expr {max(1, int(round(double($chain_count) * $size / $total)),
                       int(ceil(double($size) / $chain_limit)))}]
  dict set shares $port $share
  incr given $share
}
set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
dict incr shares $largest [expr {$chain_count - $given}]

# ----------------------------------------------------------------------------
# Order within a domain
# ----------------------------------------------------------------------------

# Late groups first, then rows of 5 um from south to north, walked east and
# west in turn, so each chain stays short and local.
proc chain_order {flops} {
  upvar 1 early_match early_match dbu dbu
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x0 y0 x1 y1
    set band [expr {int(($y0 + $y1) / 2.0 / $dbu / 5.0)}]
    set x [expr {($x0 + $x1) / 2}]
    if {$band % 2} { set x [expr {-$x}] }
    lappend keyed [list [expr {-[offset_group $inst]}] $band $x $inst]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# A chain never ends on a synchronizer's first stage, whose output would
# otherwise reach the scan-out port unsynchronized.
proc fix_chain_end {chain} {
  set last [expr {[llength $chain] - 1}]
  if {![is_first_stage [lindex $chain $last]]} { return $chain }
  for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
    if {![is_first_stage [lindex $chain $i]]} {
      set moved [lindex $chain $i]
      return [linsert [lreplace $chain $i $i] end $moved]
    }
  }
  error "scan stitch: chain of first stages only"
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

proc place_beside {inst target} {
  lassign [location $target] x0 y0 x1 y1
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
}

proc net_name {port_name} {
  string map {[ _ ] {}} $port_name
}

# The scan-in port's net, or the output of its port buffer. A port that
# drives nothing yet gets a buffer of its own.
proc scan_input_net {block port_name buffer first} {
  set net   [[$block findBTerm $port_name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads] > 0} { error "scan stitch: $port_name already drives logic" }
  set inst [odb::dbInst_create $block $buffer scan_in_buffer_[net_name $port_name]]
  set out  [odb::dbNet_create $block scan_in_[net_name $port_name]]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  place_beside $inst $first
  return $out
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The scan-out port is tied low in the RTL. Its tie cell goes, and the port
# buffer, new if the port had none, takes the chain's last QN.
proc connect_scan_output {block port_name buffer last_net last} {
  set net    [[$block findBTerm $port_name] getNet]
  set driver [driver_of $net]
  set master [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
  if {[string match BUF* $master]} {
    set input [[$driver getInst] findITerm A]
    set tie   [driver_of [$input getNet]]
    $input connect $last_net
  } else {
    set tie $driver
    if {$tie ne ""} { $tie disconnect }
    set inst [odb::dbInst_create $block $buffer scan_out_buffer_[net_name $port_name]]
    [$inst findITerm A] connect $last_net
    [$inst findITerm Y] connect $net
    place_beside $inst $last
  }
  if {$tie ne "" && [string match TIELO* [[[$tie getInst] getMaster] getName]]} {
    set tie_net [$tie getNet]
    odb::dbInst_destroy [$tie getInst]
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
}

proc insert_lockup {block lockup from to index} {
  set latch [odb::dbInst_create $block $lockup scan_lockup_$index]
  set net   [odb::dbNet_create $block scan_lockup_net_$index]
  [$latch findITerm D]   connect [[$from findITerm QN] getNet]
  [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
  [$latch findITerm Q]   connect $net
  place_beside $latch $to
  return $net
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set chain   0
set lockups 0
puts [format "%-6s %-8s %6s  %-32s %s" chain clock flops first last]
foreach port [lsort [dict keys $domains]] {
  set ordered [chain_order [dict get $domains $port]]
  set parts   [dict get $shares $port]
  set size    [expr {int(ceil(double([llength $ordered]) / $parts))}]
  if {$size > $chain_limit} { error "scan stitch: $port needs chains of $size flops" }

  for {set part 0} {$part < $parts} {incr part} {
    set members [fix_chain_end [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]]
    if {[llength $members] == 0} continue

    set port_bit [expr {$chain + $port_offset}]
    set net [scan_input_net $block "$::env(SCAN_IN_PORT)\[$port_bit\]" $buffer [lindex $members 0]]
    set previous ""
    foreach inst $members {
      if {$previous ne "" && [offset_group $inst] > [offset_group $previous]} {
        set net [insert_lockup $block $lockup $previous $inst $lockups]
        incr lockups
      }
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      set previous $inst
    }
    connect_scan_output $block "$::env(SCAN_OUT_PORT)\[$port_bit\]" $buffer $net $previous

    puts [format "%-6d %-8s %6d  %-32s %s" $chain $port [llength $members] \
      [[lindex $members 0] getName] [$previous getName]]
    incr chain
  }
}

if {$chain != $chain_count} { error "scan stitch: $chain chains built, $chain_count ports" }
puts "scan stitch: $chain chains, $lockups lockup latches"

# The scan ports are constrained by the domain of their chain, which only
# now exists.
read_sdc $::env(FLOW_SDC_FILE)
