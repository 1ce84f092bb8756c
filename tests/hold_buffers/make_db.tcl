# ============================================================================
# make_db.tcl
# Unplaced database of the hold-buffer fixture
# ============================================================================

# Each line of a cell list is: count, master, instance name, where # in the
# name stands for the serial number 1 to count.
set netlist [file rootname $::env(ODB)].v
set out [open $netlist w]
puts $out "module fixture ();"
foreach list $::env(CELL_LISTS) {
  set file [open $list]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line count master name
    for {set serial 1} {$serial <= $count} {incr serial} {
      puts $out "  $master \\[string map [list # $serial] $name] ();"
    }
  }
  close $file
}
puts $out "endmodule"
close $out

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
suppress_message ORD 2011
read_verilog $netlist
link_design fixture
write_db $::env(ODB)
puts "hold buffer fixture: [llength [[ord::get_db_block] getInsts]] cells in $::env(ODB)"
