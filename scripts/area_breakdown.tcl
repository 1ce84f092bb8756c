# ============================================================================
# area_breakdown.tcl
# Partition cell area by class and its outline
# ============================================================================

# Usage: openroad -exit -no_splash scripts/area_breakdown.tcl
#   AREA_DB    synthesized database (1_synth.odb) of the partition
#   AREA_GOAL  die-area goal, um2
#
# The outline follows the floorplan hook: width 80 um, margins 1.08 um, an
# even number of 0.27 um rows at 62% utilization of the core. Each flop
# counts as its scan twin. The bound takes out every buffer that synthesis
# put in (BUF* masters), which placement repair would partly add back, so
# the die it gives is a bound for that mapping with no buffer at all.

source [file join [file dirname [info script]] .. flow common scan_cells.tcl]

foreach name {AREA_DB AREA_GOAL} {
  if {![info exists ::env($name)]} {
    error "area_breakdown: $name is not set"
  }
}

read_db $::env(AREA_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "area_breakdown: $::env(AREA_DB) holds no block"
}
set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ----------------------------------------------------------------------------
# Area by class
# ----------------------------------------------------------------------------

set classes {flops buffers inverters logic}
foreach class $classes {
  set count($class) 0
  set area($class)  0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set twin   [scan_twin_name $name]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "area_breakdown: no master $twin"
    }
    set class flops
  } elseif {[string match BUF* $name]} {
    set class buffers
  } elseif {[string match INV* $name]} {
    set class inverters
  } else {
    set class logic
  }
  incr count($class)
  set area($class) [expr {$area($class) + [master_area $master $dbu]}]
}
if {$count(flops) == 0} {
  error "area_breakdown: no flop with a scan twin in $::env(AREA_DB)"
}

# ----------------------------------------------------------------------------
# Outline at 62%
# ----------------------------------------------------------------------------

proc die_area {cell_area} {
  set core_width [expr {80.0 - 2 * 1.08}]
  set rows [expr {int(ceil($cell_area / 0.62 / $core_width / 0.27))}]
  set rows [expr {$rows + $rows % 2}]
  expr {80.0 * ($rows * 0.27 + 2 * 1.08)}
}

set total 0.0
puts [format "%-10s %7s %10s" class cells "area um2"]
foreach class $classes {
  puts [format "%-10s %7d %10.1f" $class $count($class) $area($class)]
  set total [expr {$total + $area($class)}]
}
set bound [expr {$total - $area(buffers)}]
puts [format "%-10s %7s %10.1f" total "" $total]
puts [format "die at 62%%, as synthesized     %8.1f um2" [die_area $total]]
puts [format "die at 62%%, without buffers    %8.1f um2" [die_area $bound]]
puts [format "goal                           %8.1f um2" $::env(AREA_GOAL)]
puts [format "area bound: %s" [expr {[die_area $bound] <= $::env(AREA_GOAL) ? "meets" : "misses"}]]
