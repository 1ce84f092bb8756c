# ============================================================================
# channel.toml
# Sign-off configuration of the channel partition
# ============================================================================

include = "signoff/channel.limits.toml"
design  = "designs/channel.json"

[files]
synth = "build/channel/results/asap7/channel/base/1_synth.v"
odb   = "build/channel/results/asap7/channel/base/6_final.odb"
gds   = "build/channel/results/asap7/channel/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/channel_shift.sdc"]
