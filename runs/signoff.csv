name,figure,value
channel,cell_area_um2,5621.04
channel,core_area_um2,8614.01
channel,die_area_um2,9028.8
channel,excepted_endpoints,2086
channel,exceptions,14
channel,hold_slack_ns,0.010138
channel,max_delays_ns,2.74398
channel,period_ns,1.111
channel,power_mw,12.2364
channel,setup_slack_ns,-0.002669
channel,synth_cells,37853
channel,timed_endpoints,28651
channel,wire_length_um,188958
windsock,bench_host_latency_cycles,4
windsock,bench_restore_cycles,523
windsock,bench_save_cycles,539
windsock,bench_window_wait_cycles,637
windsock,cell_area_um2,5127.63
windsock,core_area_um2,146324
windsock,die_area_um2,147427
windsock,excepted_endpoints,2568
windsock,exceptions,14
windsock,hold_slack_ns,0.002417
windsock,max_delays_ns,0.8
windsock,period_ns,1.111
windsock,power_mw,178.373
windsock,setup_slack_ns,0.014854
windsock,synth_cells,23127
windsock,timed_endpoints,39614
windsock,wire_length_um,1.01437e+06
