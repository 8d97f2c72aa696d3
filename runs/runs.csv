run,level,stage,setup_wns_ps,setup_tns_ps,setup_wns_groute_ps,hold_wns_ps,overflow_tracks,drc,cell_area_um2,utilization_pct,commit,record
pipe-001,sfr_pipe,3_place,10.4,0.0,1.0,-33.1,0,,5356.6,53.9,b57a0eb,sfr_pipe_first_placement.rst
pipe-002,sfr_pipe,3_place,9.2,0.0,0.1,-33.2,2,,5354.4,53.8,b57a0eb,sfr_pipe_first_placement.rst
pipe-003,sfr_pipe,3_place,9.5,0.0,-1.9,-33.3,0,,5357.4,53.9,b57a0eb,sfr_pipe_first_placement.rst
pipe-004,sfr_pipe,3_place,6.3,0.0,-3.5,-33.3,0,,5355.7,53.8,b57a0eb,sfr_pipe_first_placement.rst
pipe-005,sfr_pipe,3_2_global (failed),,,,,,,,,b57a0eb,sfr_pipe_channel_fences.rst
pipe-006,sfr_pipe,3_place,9.3,0.0,-1.9,-33.1,2,,5356.6,53.9,13de95c,sfr_pipe_grid_pitch.rst
top-001,sfr_top,3_place,-3.9,-7.2,-2.8,10.8,113,,5411.4,16.2,c42457a,sfr_top_sram_column.rst
top-002,sfr_top,3_place,5.8,0.0,-16.2,23.7,170,,5406.8,16.2,c42457a,sfr_top_sram_column.rst
top-003,sfr_top,3_place,56.4,0.0,25.7,11.2,90,,5413.2,16.2,10fbb69,sfr_top_sram_column.rst
top-004,sfr_top,3_place,58.0,0.0,-62.2,6.1,54,,5433.7,16.3,8d547ff,sfr_top_sram_column.rst
top-005,sfr_top,3_place,157.1,0.0,105.0,2.1,1,,5426.4,16.3,c0b89b2,sfr_top_routability.rst
top-006,sfr_top,6_final,146.7,0.0,148.8,3.7,,0,,,7da4d22,sfr_top_route_signoff.rst
top-007,sfr_top,6_final,142.4,0.0,,4.5,31,0,6768.1,20.3,7b92855,sfr_top_route_signoff.rst
top-008,sfr_top,6_final,121.0,0.0,156.1,6.3,65,0,6879.7,20.6,f3c94f9,sfr_top_route_signoff.rst
pipe-007,sfr_pipe,6_final,27.0,0.0,17.9,-15.3,23,1,6015.1,60.5,63b5273,sfr_pipe_first_route.rst
pipe-008,sfr_pipe,6_final,53.7,0.0,39.3,9.3,22,0,6049.1,60.8,94edf6d,sfr_pipe_first_route.rst
pipe-009,sfr_pipe,6_final,14.8,0.0,16.5,9.8,,0,5981.1,60.1,94edf6d,sfr_pipe_sram_clock.rst
pipe-010,sfr_pipe,6_final,42.1,0.0,31.8,8.2,12,0,5924.1,59.6,f66c128,sfr_pipe_sram_clock.rst
pipe-011,sfr_pipe,6_final,35.8,0.0,25.3,9.0,15,0,5939.1,59.7,586efae,sfr_pipe_sram_clock.rst
pipe-012,sfr_pipe,6_final,35.8,0.0,25.3,9.0,15,0,5939.4,59.7,ec2f878,sfr_signoff_clean.rst
top-011,sfr_top,6_final,98.6,0.0,134.1,9.9,91,0,7061.4,21.2,ec2f878,sfr_signoff_clean.rst
pipe-013,sfr_pipe,6_final,28.4,0.0,49.6,6.4,2,0,5868.0,59.0,38062b5,sfr_release.rst
top-012,sfr_top,6_final,43.9,0.0,101.0,6.7,73,0,6263.5,18.8,38062b5,sfr_release.rst
pipe-014,sfr_pipe,6_final,25.2,0.0,30.5,6.5,3,0,5733.5,58.2,06e2f50,sfr_hold_recovery.rst
top-013,sfr_top,6_final,87.6,0.0,108.7,2.6,73,0,6253.3,18.8,06e2f50,sfr_hold_recovery.rst
pipe-015,sfr_pipe,6_final,25.2,0.0,,6.2,,0,5733.5,58.2,4684034,sfr_eco_rev01.rst
top-014,sfr_top,6_final,87.0,0.0,,2.6,,0,6253.3,18.8,4684034,sfr_eco_rev01.rst
pipe-016,sfr_pipe,6_final,1.4,0.0,23.0,7.9,31,0,5826.8,59.2,598c553,sfr_speed_grade_1ghz.rst
top-015,sfr_top,6_final,34.9,0.0,36.2,2.4,56,0,6161.6,18.5,598c553,sfr_speed_grade_1ghz.rst
pipe-017,sfr_pipe,6_final,3.3,0.0,21.7,4.3,,0,,,598c553,sfr_speed_grade_1ghz.rst
top-016,sfr_top,6_final,27.8,0.0,-59.4,5.4,,0,,,598c553,sfr_speed_grade_1ghz.rst
top-017,sfr_top,4_cts,-338.7,-16327.0,,10.1,,,,,598c553,sfr_speed_grade_1ghz.rst
pipe-018,sfr_pipe,3_place,-4.4,-4.4,-5.7,-33.3,,,5693.4,57.2,baac3c0,sfr_speed_grade_1ghz.rst
pipe-019,sfr_pipe,6_final,13.4,0.0,21.9,6.6,,0,,,a1e390e,sfr_speed_grade_1ghz.rst
top-018,sfr_top,6_final,,,,2.6,,0,6281.0,,e9b98dc,sfr_release_2.1.rst
top-019,sfr_top,6_final,32.9,0.0,46.0,4.7,96,0,6283.5,18.6,4323da0,sfr_release_2.1.rst
top-020,sfr_top,6_final,27.6,0.0,4.4,6.1,,0,,,cf9ca81,sfr_release_2.2.rst
top-021,sfr_top,6_final,26.4,0.0,19.4,6.1,,0,,,de43066,sfr_release_2.2.rst
top-022,sfr_top,6_final,44.0,0.0,44.5,3.3,72,0,6239.6,,de43066,sfr_release_2.2.rst
