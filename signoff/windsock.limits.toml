# Windsock-PRA top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_32x46 = 1.5
fakeram7_64x256 = 1.5
fakeram7_256x34 = 1.5

[[timing.clock]]
name = "ck_ch*"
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
name = "host_cmd_ch*"
modes = ["func"]
input_ns = [0.030, 0.445]
driver = "BUFx4_ASAP7_75t_L"
against = "mean"

[[timing.port]]
name = "host_stall_ch*"
modes = ["func"]
output_ns = [0.030, 0.445]
load_ff = 3.0
against = "mean"

[[timing.port]]
name = "tsv_cmd_ch*"
modes = ["func"]
output_ns = [0.040, 0.555]
load_ff = 6.0
against = "mean"

[[timing.port]]
name = "tsv_rdata_ch*"
modes = ["func"]
input_ns = [0.030, 0.555]
driver = "BUFx4_ASAP7_75t_L"
against = "mean"

[[timing.port]]
name = "tsv_wdata_ch*"
modes = ["func"]
output_ns = [0.040, 0.555]
load_ff = 6.0
against = "mean"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

[[goal]]
figure = "bench_save_cycles"
max = 560

[[goal]]
figure = "bench_restore_cycles"
max = 560

[[goal]]
figure = "bench_host_latency_cycles"
max = 5

# Outline from eight partitions at 62% utilization in one row, their
# channels and the spine (680.832 x 216 um with the register tap's six
# buffer lines), with 1% allowance
[[goal]]
figure = "die_area_um2"
max = 148500
