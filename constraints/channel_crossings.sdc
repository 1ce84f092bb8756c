# ============================================================================
# channel_crossings.sdc
# Bounds on every crossing between ck_ch and pim_clk
# ============================================================================

# Written on pins, so they hold in shift too, where both sides of every
# crossing run on scan_clk. Each bound is half a period, taken from the
# launching clock pin, and the hold check of a crossing means nothing. A
# crossing that enters at a port keeps 200 ps of the 500 inside the
# partition on top of the port's input delay, and the top keeps 300 ps to
# the pin. Flat timing reads these bounds for whole paths and sets
# crossings_flat to leave the port shares out.
set crossing_bound 500
set crossing_share 200
set port_shares    [expr {![info exists ::crossings_flat]}]

# The scan swap rebuilds every flop, which drops it from any exception made
# before and would leave that exception on every path. The bounds are set
# once the flops are scan flops, and the flow reads its SDC again after the
# swap.
if {[llength [get_cells -quiet * -filter "ref_name =~ SDFH*"]] == 0} {
  puts "channel_crossings: flops not yet swapped to scan, crossings left for later"
  return
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

set sync_stages [get_cells -quiet *stage1* -filter "ref_name !~ DFFASR*"]
set sync_inputs [require sync_inputs [get_pins -of_objects $sync_stages -filter "name == D"]]

# Gray pointers, the completion count and the level handshakes enter their
# synchronizers here, so each bit lands within one period of its neighbours.
set_max_delay $crossing_bound -ignore_clock_latency -to $sync_inputs
# A synchronizer first stage has no meaningful hold check.
set_false_path -hold -to $sync_inputs

# Grants and the transfer done enter their synchronizers from the spine pins
if {$port_shares} {
  set spine_inputs [get_ports spine_* -filter "direction == input"]
  set_max_delay [expr {$boundary_max + $crossing_share}] -ignore_clock_latency -from $spine_inputs -to $sync_inputs
}

# ----------------------------------------------------------------------------
# FIFO storage to read side
# ----------------------------------------------------------------------------

set fifo_storage  [require fifo_storage  [get_cells -quiet *fifo.storage*]]
set fifo_captures [require fifo_captures [capture_pins_beyond $fifo_storage]]

# A word is read two synchronizer stages after its write pointer moves, so
# the data needs only a bound, not a clock relation.
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_storage -to $fifo_captures
# Storage is written long before the read side samples it.
set_false_path -hold -from $fifo_storage -to $fifo_captures

# ----------------------------------------------------------------------------
# Transfer op
# ----------------------------------------------------------------------------

set op_launch  [require op_launch [get_cells -quiet *u_register_tap.xfer_op*]]
set op_capture [require op_capture [get_pins -quiet -of_objects \
                   [get_cells -quiet *u_spine_stage.spine_xfer_op*] -filter "name == D"]]

# The op (op_q, named xfer_op in the netlist) is held from the XFER's
# acceptance to the end of its transfer, and spine_stage loads it only in
# the cycle after the synchronized toggle, so the path needs a bound only.
# Left out (R9), the path met hold inside the partition only because both
# clocks enter it together, and flat timing of R25 found it 136 ps short.
set_max_delay $crossing_bound -ignore_clock_latency -from $op_launch -to $op_capture
set_false_path -hold -from $op_launch -to $op_capture

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_pins [require reset_pins [get_pins -quiet -of_objects [get_cells -quiet *stage* -filter "ref_name =~ DFFASR*"] -filter "name == RESETN"]]

# Reset assertion is asynchronous and release is synchronized by the
# reset_sync stages, so the async pins need a bound only.
set_max_delay $crossing_bound -ignore_clock_latency -to $reset_pins
# Reset removal is timed by the synchronizer, not at its async pins.
set_false_path -hold -to $reset_pins

# Reset ports carry no input delay, so their share is the bound itself
if {$port_shares} {
  set_max_delay $crossing_share -ignore_clock_latency -from [get_ports {rst_ch_n pim_rst_n}] -to $reset_pins
}
