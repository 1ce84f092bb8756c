{
 "top": "windsock",
 "files": [
  "rtl/windsock_pkg.sv",
  "rtl/sync_cell.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_mux.sv",
  "rtl/round_robin.sv",
  "rtl/async_fifo.sv",
  "rtl/host_port.sv",
  "rtl/issue_loop.sv",
  "rtl/refresh_scheduler.sv",
  "rtl/pim_control.sv",
  "rtl/register_tap.sv",
  "rtl/channel_config.sv",
  "rtl/restore_skid.sv",
  "rtl/spine_stage.sv",
  "rtl/channel.sv",
  "rtl/general_store.sv",
  "rtl/scalar_store.sv",
  "rtl/kernel_store.sv",
  "rtl/replay_log.sv",
  "rtl/pim_sequencer.sv",
  "rtl/save_lane.sv",
  "rtl/scalar_port.sv",
  "rtl/save_engine.sv",
  "rtl/config_hub.sv",
  "rtl/tsv_port_stage.sv",
  "rtl/windsock.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "pim_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ck_ch0",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ck_ch1",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ck_ch2",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ck_ch3",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ck_ch4",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ck_ch5",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ck_ch6",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ck_ch7",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "pim_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_ch0_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ch1_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ch2_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ch3_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ch4_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ch5_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ch6_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ch7_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "windsock_tb",
  "files": [
   "tb/windsock_model.sv",
   "tb/dram_model.sv",
   "tb/windsock_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=window",
   "+test=last_instruction",
   "+test=bank_meet",
   "+test=phase",
   "+test=channel_reset",
   "+test=pim_reset",
   "+test=global_writes",
   "+test=status",
   "+test=row_ownership",
   "+test=transfer_window",
   "+test=reset_mid_restore"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "tb/windsock_model.sv",
 "macros": [
  "channel",
  "fakeram_256x128",
  "fakeram7_64x256",
  "fakeram_32x46",
  "fakeram7_256x34"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/windsock/config.mk",
  "sdc": [
   "constraints/windsock_func.sdc"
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