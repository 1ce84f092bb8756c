name,figure,value
channel,cell_area_um2,4970.66
channel,core_area_um2,7731.6
channel,die_area_um2,8121.6
channel,excepted_endpoints,1888
channel,exceptions,8
channel,hold_slack_ns,0.006924
channel,max_delays_ns,1.111
channel,period_ns,1.111
channel,power_mw,10.7654
channel,setup_slack_ns,0.027821
channel,synth_cells,33907
channel,timed_endpoints,25459
channel,wire_length_um,168917
