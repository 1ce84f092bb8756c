{
 "top": "channel",
 "files": [
  "rtl/windsock_pkg.sv",
  "rtl/sync_cell.sv",
  "rtl/reset_sync.sv",
  "rtl/async_fifo.sv",
  "rtl/host_port.sv",
  "rtl/issue_loop.sv",
  "rtl/refresh_scheduler.sv",
  "rtl/pim_control.sv",
  "rtl/register_tap.sv",
  "rtl/channel_config.sv",
  "rtl/restore_skid.sv",
  "rtl/spine_stage.sv",
  "rtl/channel.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "ck_ch",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "pim_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "rst_ch_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "pim_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "channel_tb",
  "files": [
   "tb/dram_model.sv",
   "tb/spine_model.sv",
   "tb/channel_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=host +seed=1",
   "+test=stall +seed=2",
   "+test=mrw +seed=3",
   "+test=refresh +seed=4",
   "+test=contend +seed=5",
   "+test=pim +seed=6",
   "+test=quiesce +seed=7",
   "+test=save +seed=8",
   "+test=save +seed=9 +pim_ppm=2000",
   "+test=scalar +seed=10",
   "+test=chreset +seed=11",
   "+test=pimreset +seed=12"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "tb/windsock_model.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/channel/config.mk",
  "sdc": [
   "constraints/channel_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}