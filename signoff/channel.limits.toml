# Windsock-PRA channel partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "ck_ch"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "pim_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "host_cmd"
modes = ["func"]
input_ns = [0.030, 0.445]
driver = "BUFx4_ASAP7_75t_L"
against = "mean"

[[timing.port]]
name = "host_stall"
modes = ["func"]
output_ns = [0.030, 0.445]
load_ff = 3.0
against = "mean"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# Outline at the specification's 62% utilization (80 x 112.32 um with the
# register tap's six buffer lines), with 1% allowance
[[goal]]
figure = "die_area_um2"
max = 9075
