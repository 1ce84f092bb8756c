# ============================================================================
# scan_swap.tcl
# Every functional flop to its SDFH scan twin
# ============================================================================

source $::env(COMMON_FLOW)/scan_cells.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set enable  [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set swapped 0
set kept    {}

# swapMaster refuses a master with more pins, so each flop is rebuilt under
# its own name with D, CLK and QN on their nets. SI stays open until the
# chains are stitched after placement.
proc replace_with_twin {block inst twin enable} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $enable
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin_name [$master getName]]
  if {$twin eq ""} {
    if {[$master isSequential]} { lappend kept "[$inst getName] ([$master getName])" }
    continue
  }
  replace_with_twin $block $inst [$db findMaster $twin] $enable
  incr swapped
}

puts "scan swap: $swapped flops now SDFH"
foreach name $kept {
  puts "scan swap: kept $name"
}

# The rebuilt flops left every exception that named them, so the SDC is read
# again on the scan netlist.
read_sdc $::env(FLOW_SDC_FILE)
