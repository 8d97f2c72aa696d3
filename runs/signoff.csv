name,figure,value
sfr_pipe,bench_cycles,23998
sfr_pipe,bench_descriptor_rate_gps,1.70068
sfr_pipe,bench_pipe_descriptor_rate_gps,0.42517
sfr_pipe,cell_area_um2,5880.38
sfr_pipe,core_area_um2,15564
sfr_pipe,die_area_um2,16111.2
sfr_pipe,excepted_endpoints,0
sfr_pipe,exceptions,2
sfr_pipe,hold_slack_ns,0.008973
sfr_pipe,period_ns,1.176
sfr_pipe,power_mw,33.3892
sfr_pipe,setup_slack_ns,0.03577
sfr_pipe,synth_cells,31620
sfr_pipe,timed_endpoints,31050
sfr_pipe,wire_length_um,221945
