name,figure,value
channel,cell_area_um2,5543.29
channel,core_area_um2,8571.99
channel,die_area_um2,8985.6
channel,excepted_endpoints,2072
channel,exceptions,10
channel,hold_slack_ns,0.010465
channel,max_delays_ns,1.111
channel,period_ns,1.111
channel,power_mw,12.1799
channel,setup_slack_ns,0.00176
channel,synth_cells,37730
channel,timed_endpoints,28563
channel,wire_length_um,184110
windsock,bench_host_latency_cycles,4
windsock,bench_restore_cycles,523
windsock,bench_save_cycles,545
windsock,bench_window_wait_cycles,622
windsock,cell_area_um2,5190.51
windsock,core_area_um2,146324
windsock,die_area_um2,147060
windsock,excepted_endpoints,2536
windsock,exceptions,12
windsock,hold_slack_ns,-0.001523
windsock,max_delays_ns,1.111
windsock,period_ns,1.111
windsock,power_mw,178.15
windsock,setup_slack_ns,-0.019343
windsock,synth_cells,23127
windsock,timed_endpoints,39614
windsock,wire_length_um,1.01848e+06
