# ============================================================================
# post_cts.tcl
# Timing repair against the built tree
# ============================================================================

# Port budgets count from the mean clock arrival, which exists only now, so
# the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree figures
# ----------------------------------------------------------------------------

foreach clock {ck_ch pim_clk} {
  foreach corner {slow fast} {
    puts [format "clock tree: %-8s %-5s mean arrival %6.1f ps" $clock $corner \
      [mean_clock_arrival $clock $corner]]
  }
}
report_clock_skew -setup
report_clock_skew -hold

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
