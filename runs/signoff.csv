name,figure,value
sfr_pipe,bench_cycles,23998
sfr_pipe,bench_descriptor_rate_gps,1.70068
sfr_pipe,bench_pipe_descriptor_rate_gps,0.42517
sfr_pipe,cell_area_um2,5826.82
sfr_pipe,core_area_um2,15564
sfr_pipe,die_area_um2,16111.2
sfr_pipe,excepted_endpoints,0
sfr_pipe,exceptions,2
sfr_pipe,hold_slack_ns,0.007881
sfr_pipe,period_ns,1.176
sfr_pipe,power_mw,33.8369
sfr_pipe,setup_slack_ns,0.177392
sfr_pipe,synth_cells,31042
sfr_pipe,timed_endpoints,31050
sfr_pipe,wire_length_um,232951
sfr_pipe_1ghz,bench_cycles,23998
sfr_pipe_1ghz,bench_descriptor_rate_gps,2
sfr_pipe_1ghz,bench_pipe_descriptor_rate_gps,0.5
sfr_pipe_1ghz,cell_area_um2,5826.82
sfr_pipe_1ghz,core_area_um2,15564
sfr_pipe_1ghz,die_area_um2,16111.2
sfr_pipe_1ghz,excepted_endpoints,0
sfr_pipe_1ghz,exceptions,2
sfr_pipe_1ghz,hold_slack_ns,0.007881
sfr_pipe_1ghz,period_ns,1
sfr_pipe_1ghz,power_mw,37.4105
sfr_pipe_1ghz,setup_slack_ns,0.001392
sfr_pipe_1ghz,synth_cells,31042
sfr_pipe_1ghz,timed_endpoints,31050
sfr_pipe_1ghz,wire_length_um,232951
sfr_top,bench_cycles,23998
sfr_top,bench_descriptor_rate_gps,1.70068
sfr_top,bench_pipe_descriptor_rate_gps,0.42517
sfr_top,cell_area_um2,6239.61
sfr_top,core_area_um2,100591
sfr_top,die_area_um2,102349
sfr_top,excepted_endpoints,340
sfr_top,exceptions,11
sfr_top,hold_slack_ns,0.003328
sfr_top,max_delays_ns,11.176
sfr_top,period_ns,1.176
sfr_top,power_mw,162.705
sfr_top,setup_slack_ns,0.220006
sfr_top,synth_cells,24413
sfr_top,timed_endpoints,40343
sfr_top,wire_length_um,461240
sfr_top_1ghz,bench_cycles,23998
sfr_top_1ghz,bench_descriptor_rate_gps,2
sfr_top_1ghz,bench_pipe_descriptor_rate_gps,0.5
sfr_top_1ghz,cell_area_um2,6239.61
sfr_top_1ghz,core_area_um2,100591
sfr_top_1ghz,die_area_um2,102349
sfr_top_1ghz,excepted_endpoints,340
sfr_top_1ghz,exceptions,11
sfr_top_1ghz,hold_slack_ns,0.003328
sfr_top_1ghz,max_delays_ns,11
sfr_top_1ghz,period_ns,1
sfr_top_1ghz,power_mw,180.238
sfr_top_1ghz,setup_slack_ns,0.044006
sfr_top_1ghz,synth_cells,24413
sfr_top_1ghz,timed_endpoints,40343
sfr_top_1ghz,wire_length_um,461240
