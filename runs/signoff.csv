name,figure,value
sfr_pipe,bench_cycles,23998
sfr_pipe,bench_descriptor_rate_gps,1.70068
sfr_pipe,bench_pipe_descriptor_rate_gps,0.42517
sfr_pipe,cell_area_um2,5733.53
sfr_pipe,core_area_um2,15564
sfr_pipe,die_area_um2,16111.2
sfr_pipe,excepted_endpoints,0
sfr_pipe,exceptions,2
sfr_pipe,hold_slack_ns,0.006243
sfr_pipe,period_ns,1.176
sfr_pipe,power_mw,33.5355
sfr_pipe,setup_slack_ns,0.025174
sfr_pipe,synth_cells,31766
sfr_pipe,timed_endpoints,31050
sfr_pipe,wire_length_um,233067
sfr_top,bench_cycles,23998
sfr_top,bench_descriptor_rate_gps,1.70068
sfr_top,bench_pipe_descriptor_rate_gps,0.42517
sfr_top,cell_area_um2,6253.35
sfr_top,core_area_um2,100591
sfr_top,die_area_um2,102349
sfr_top,excepted_endpoints,340
sfr_top,exceptions,11
sfr_top,hold_slack_ns,0.002571
sfr_top,max_delays_ns,1.176
sfr_top,period_ns,1.176
sfr_top,power_mw,160.915
sfr_top,setup_slack_ns,0.087025
sfr_top,synth_cells,24769
sfr_top,timed_endpoints,40239
sfr_top,wire_length_um,465384
