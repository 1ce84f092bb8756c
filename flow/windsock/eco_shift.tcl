# ============================================================================
# eco_shift.tcl
# Shift-mode hold endpoints of the ECO's database, in a session of its own
# ============================================================================

# The ECO session holds the functional constraints, so the shift mode is
# timed here on the database that the ECO wrote after its functional
# repair. Nets that the ECO made carry no parasitics; every other net keeps
# the routed SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The parasitics come before the constraints, whose port budgets count
# from the register nearest the mean clock arrival with wires.
read_db $::env(ECO_SHIFT_DB)
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SHIFT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SHIFT_SDC)

# One line per endpoint and corner under the margin: corner, pin, slack in ps.
set out [open $::env(ECO_SHIFT_OUT) w]
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $::env(ECO_HOLD_MARGIN) \
                      -group_path_count 100000 -endpoint_path_count 1] {
        puts $out [list $corner [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}
close $out
