# ============================================================================
# windsock.toml
# Sign-off configuration of the windsock top
# ============================================================================

include  = ["signoff/windsock.limits.toml", "signoff/windsock_sources.toml"]
design   = "designs/windsock.json"
patience = 4

# The partition's hand-off views; CI points this at the early abstract.
[vars]
views  = "build/channel/views"
# The flow variant signed off: eco, the routed database after the scripted
# clock and timing ECO (a copy of base where it finds nothing to mend).
result = "eco"

[files]
synth = "build/windsock/results/asap7/windsock/base/1_2_yosys.v"
# The routed top, of the variant that [vars] result names.
odb   = "build/windsock/results/asap7/windsock/$result/6_final.odb"
gds   = "build/windsock/results/asap7/windsock/$result/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/windsock_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/windsock_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "host_status_ch*"
modes     = ["func"]
output_ns = [0.030, 0.445]
load_ff   = 3.0

[[timing.port]]
name      = "pim_status"
modes     = ["func"]
output_ns = [0.030, 0.445]
load_ff   = 3.0

# Scan ports hold still in functional operation, and scan_clk is only a
# static input there, behind the root muxes.
[[timing.port]]
name      = "scan_in"
modes     = ["func"]
input_ns  = [0.030, 0.100]

[[timing.port]]
name      = "scan_out"
modes     = ["func"]
output_ns = [0.030, 0.100]

[[timing.port]]
name      = "scan_clk"
modes     = ["func"]
input_ns  = [0.030, 0.100]

# In shift the functional clock ports are static inputs behind the root
# muxes, and the scan ports get the tester's 2 ns at 10 ns.
[[timing.port]]
name      = "ck_ch*"
modes     = ["shift"]
input_ns  = [0.030, 0.100]

[[timing.port]]
name      = "pim_clk"
modes     = ["shift"]
input_ns  = [0.030, 0.100]

[[timing.port]]
name      = "scan_in"
modes     = ["shift"]
input_ns  = [0.030, 2.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.030, 0.555]
output_ns = [0.040, 0.555]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "channel"
lef  = "$views/channel.lef"
gds  = "$views/channel.gds"
lib  = { slow = "$views/channel_slow.lib", typical = "$views/channel_typical.lib", fast = "$views/channel_fast.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

# ----------------------------------------------------------------------------
# Scan inserted by the flow
# ----------------------------------------------------------------------------

# The flow turns the top's flops into scan flops after the floorplan and
# stitches its own chains (scan_in/scan_out 96 to 111) after global
# placement, so the layout is compared with the synthesised netlist in
# functional operation. The partitions' chains pass through their own ports.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the top's chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["pim_rst_n"]
to     = ["u_pim_reset_sync.stage1", "u_pim_reset_sync.stage2"]
reason = "asserted asynchronously and released through the pim_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_ch*_n"]
to     = ["channel_root[*].u_reset_sync.stage1", "channel_root[*].u_reset_sync.stage2"]
reason = "asserted asynchronously and released through each ck_chN reset synchronizer"

# The partition is a black box here. Its own sign-off proves that these
# pins reach only reset synchronizers and two-flop synchronizers inside it.
[[crossing]]
scheme = "other"
from   = ["rst_ch*_n", "pim_rst_n"]
to     = ["channel_*.rst_ch_n", "channel_*.pim_rst_n"]
reason = "resets into the partition, which synchronizes each in its own domain"

[[crossing]]
scheme = "other"
from   = ["u_save_engine.u_scalar_port.scalar_grant", "u_pim_sequencer.quiesce_grant"]
to     = ["channel_*.spine_scalar_grant", "channel_*.spine_quiesce_grant"]
reason = "level handshakes from pim_clk registers, synchronized into ck_ch inside the partition"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["pim_status[3]"]
reason = "reserved status bit, driven to zero (interface specification, PIM status)"

# ----------------------------------------------------------------------------
# Own checks as planted faults
# ----------------------------------------------------------------------------

[[fault]]
name    = "stall_without_reset"
patch   = "tests/faults/stall_without_reset.patch"
command = "make xcheck"
says    = "XCHECK FAIL"
