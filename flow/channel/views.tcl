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
# after the model is written, with the top's clock driver at each pin, since
# the pin's slew adds 14 to 19 ps at SS to the arrival from an ideal edge.
if {$final} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {ck_ch pim_clk}]
  set insertion [open $views/channel_${view_corner}_clock.txt w]
  foreach clock {ck_ch pim_clk} {
    puts $insertion [format "%-8s %7.1f" $clock [mean_clock_arrival $clock]]
  }
  close $insertion
}

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/channel.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/channel.v
}
