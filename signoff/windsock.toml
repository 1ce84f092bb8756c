# ============================================================================
# windsock.toml
# Sign-off configuration of the windsock top
# ============================================================================

include  = ["signoff/windsock.limits.toml", "signoff/windsock_sources.toml"]
design   = "designs/windsock.json"
patience = 4

[files]
synth = "build/windsock/results/asap7/windsock/base/1_synth.v"
odb   = "build/windsock/results/asap7/windsock/base/6_final.odb"
gds   = "build/windsock/results/asap7/windsock/base/6_final.gds"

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
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "channel"
lef  = "build/channel/views/channel.lef"
gds  = "build/channel/views/channel.gds"
lib  = { slow = "build/channel/views/channel_slow.lib", fast = "build/channel/views/channel_fast.lib" }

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
# Own checks as planted faults
# ----------------------------------------------------------------------------

[[fault]]
name    = "stall_without_reset"
patch   = "tests/faults/stall_without_reset.patch"
command = "make xcheck"
says    = "XCHECK FAIL"
