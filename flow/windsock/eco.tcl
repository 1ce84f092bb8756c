# ============================================================================
# eco.tcl
# Timing ECO on the routed top, with sign-off's parasitics
# ============================================================================

# The last hold and setup misses are mended on the routed database. Its
# wires are extracted with the platform's rules, as the partition's views
# are, new and resized cells alone are legalized, the nets whose pins changed lose their
# wires and are routed again, and the result is written as the fill stage of
# the ECO variant, from which the stock final report and GDS stages run.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(ECO_SOURCE)
read_db  $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_source.spef
read_spef  $::env(RESULTS_DIR)/eco_source.spef

set block [ord::get_db_block]

# Worst setup and hold slack of each corner, from the worst path of each.
proc worst_slack_ps {corner delay} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "eco: no $delay path in the $corner corner"
    }
    # The property is in the user time unit, which the SDC sets to ps.
    return [get_property [lindex $paths 0] slack]
}

proc report_state {label} {
    foreach corner {slow fast} {
        puts [format "eco: %-6s %-4s setup %8.1f ps  hold %8.1f ps" $label $corner \
            [worst_slack_ps $corner max] [worst_slack_ps $corner min]]
    }
}
report_state before

# With every corner's setup slack at 0 or more and hold slack at the margin
# or more there is nothing to mend, and the routed database passes through.
set clean 1
foreach corner {slow fast} {
    if {[worst_slack_ps $corner max] < 0 || [worst_slack_ps $corner min] < $::env(ECO_HOLD_MARGIN)} {
        set clean 0
    }
}
if {$clean} {
    puts "eco: no setup miss and no hold slack under $::env(ECO_HOLD_MARGIN) ps; the database passes unchanged"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# ----------------------------------------------------------------------------
# Legalization of the changed cells only
# ----------------------------------------------------------------------------

set changed {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } elseif {![[$inst getMaster] isBlock]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $nets] nets changed, $destroyed wires taken out"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# Slack after the ECO with global-route estimates on the changed nets; the
# final report extracts the whole layout again.
estimate_parasitics -global_routing
report_state after
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
