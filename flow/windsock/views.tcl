# ============================================================================
# views.tcl
# Hand-off views of the routed top, one corner a session
# ============================================================================

set corner $::env(WINDSOCK_VIEW_CORNER)
set views  $::env(WINDSOCK_VIEWS)
set lib_files [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]

foreach lib $lib_files {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# The clock ports carry no driving cell here, because write_timing_model
# would count it into every arc.
set ::clock_tree_built 1
set ::windsock_views   1
source $::env(FLOW_SDC_FILE)

# The kit has one set of extraction rules, so both corners share a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/windsock_$corner.spef
read_spef $views/windsock_$corner.spef

write_timing_model -library_name windsock_$corner $views/windsock_$corner.lib

# Corner-independent views come with the slow session.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/windsock.lef
    write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $views/windsock.v
    write_sdc -no_timestamp $views/windsock.sdc
    file copy -force $::env(RESULTS_DIR)/6_final.gds $views/windsock.gds
}
