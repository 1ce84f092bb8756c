# ============================================================================
# views.tcl
# Hand-off views of one corner from a saved database
# ============================================================================

# One corner per session: with several loaded, write_timing_model gives the
# fast view the slow corner's clock to output, which hides hold at the top.
set view_corner $::env(CORNERS)
set database    $::env(VIEW_SOURCE)
set views       $::env(VIEW_DIR)
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(LAYER_PARASITICS_FILE)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# VIEW_FINAL is 1 for the routed database, 0 for the early abstract.
set final $::env(VIEW_FINAL)
if {$final} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/channel_$view_corner.spef
  read_spef $views/channel_$view_corner.spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# CHANNEL_VIEWS leaves out the clock ports' driving cell.
set ::env(CHANNEL_VIEWS) 1
set ::clock_tree_built $final
read_sdc $::env(CHANNEL_CONSTRAINTS)/channel_func.sdc

# write_timing_model counts any source latency into the arcs.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name channel_$view_corner -cell_name channel $views/channel_$view_corner.lib

# The registers' mean clock arrival from each clock pin, which the top's
# tree takes as the partition's own insertion at this corner. It is taken
# after the model is written, with the top's clock driver at each pin, so
# that the pin sees the driver's slew. STA puts the driver's delay on the
# arc from the port to the cells of its net, and the top counts that delay
# before the pin, so it is taken off: the mean arrival at those cells,
# whose wire from the port adds under a picosecond, is subtracted (R12 at
# SS: 20.6 ps on ck_ch, which the top had counted twice).
proc port_driver_ps {port} {
  set net   [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set times {}
  foreach load $loads {
    set found [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise 1]
    if {![dict exists $found $port]} {
      error "views: no $port arrival at [get_full_name $load]"
    }
    lappend times [expr {[lindex [dict get $found $port] 1] * 1e12}]
  }
  if {![llength $times]} {
    error "views: $port drives no cell"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

if {$final} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {ck_ch pim_clk}]
  set insertion [open $views/channel_${view_corner}_clock.txt w]
  foreach clock {ck_ch pim_clk} {
    set mean   [mean_clock_arrival $clock]
    set driver [port_driver_ps $clock]
    puts [format "views: %s mean arrival %.1f ps, driver %.1f ps" $clock $mean $driver]
    puts $insertion [format "%-8s %7.1f" $clock [expr {$mean - $driver}]]
  }
  close $insertion
}

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/channel.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/channel.v
}
