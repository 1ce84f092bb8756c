# ============================================================================
# channel_shift.sdc
# Scan shift mode of the channel partition
# ============================================================================

source /opt/signoff/sdc.tcl

set constraints_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(CHANNEL_CONSTRAINTS)]} {
  set constraints_dir $::env(CHANNEL_CONSTRAINTS)
}
source $constraints_dir/clock_domains.tcl

set period 10000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The test clock mux stands at the top's roots, so scan_clk reaches the
# partition through its ck_ch and pim_clk pins and shifts along both trees.
create_clock -name scan_clk -period $period [get_ports {ck_ch pim_clk}]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift holds the synchronized resets released and selects scan-in.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 3 [all_outputs]
set_load 6 [get_ports {tsv_cmd[*] tsv_wdata[*]}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Ports (scan_clk)
# ----------------------------------------------------------------------------

# Shift keeps the functional budget of a partition-to-top path (563 ps
# outside the partition, as in channel_func.sdc). It holds easily at 10 ns,
# and a crossing bound that starts at a port counts the port's external
# delay. The outputs still toggle while the chains shift, so every port
# keeps a bound.
set boundary_max [expr {1111 - 35 - (1111 - 35 - 20 - 30) / 2}]
set shift_clock  [at_mean_arrival scan_clk]
set inputs       [get_ports -filter "direction == input" {host_cmd[*] tsv_rdata[*] spine_* scan_in[*]}]

set_input_delay  {*}$shift_clock -max $boundary_max $inputs
set_input_delay  {*}$shift_clock -min 30            $inputs
set_output_delay {*}$shift_clock -max $boundary_max [all_outputs]
set_output_delay {*}$shift_clock -min 0             [all_outputs]

# Both resets are asserted asynchronously. The input delay only gives each a
# clock, and the bound that counts is the one in channel_crossings.sdc.
set_input_delay {*}$shift_clock 0 [get_ports {rst_ch_n pim_rst_n}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

source $constraints_dir/channel_crossings.sdc

# The shift input delays count from scan_clk's mean arrival at the
# registers, which the ck_ch tree sets, so the partition's share of a
# crossing that enters at a port counts from that arrival too.
if {[info exists sync_inputs] && $port_shares} {
  set shift_latency [mean_clock_arrival scan_clk]
  set_max_delay [expr {$boundary_max + $shift_latency + $crossing_share}] -ignore_clock_latency \
    -from $spine_inputs -to $sync_inputs
  set_max_delay [expr {$shift_latency + $crossing_share}] -ignore_clock_latency \
    -from [get_ports {rst_ch_n pim_rst_n}] -to $reset_pins
}
