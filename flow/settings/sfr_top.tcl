# =============================================================================
# sfr_top.tcl   Top outline and placement settings
# =============================================================================

set macro_masters            {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32}
set partition_master         sfr_pipe
set partition_count          4
set partition_channel_um     10.0
set partition_halo_x_um      1.08
set partition_halo_y_um      0.54

set site_um                  0.054
set row_um                   0.27
set core_margin_um           1.08
set north_strip_rows         15
set south_strip_rows         130
set east_column_um           60.0

set record_table_master      fakeram_256x128
set record_counters_master   fakeram_256x64
set heap_master              fakeram7_128x64
set index_master             fakeram7_256x32
set column_west_stack        [list $record_table_master $heap_master]
set column_east_stack        [list $index_master $record_counters_master]
set sram_gap_um              1.08
set sram_halo_x_um           2.16
set sram_halo_y_um           0.54

set pin_band_um              3.24

set tap_distance_um          25
set row_min_width_um         14.0

set pin_layer_vertical       M5
set pin_layer_horizontal     M4
set side_pin_pitch_um        0.384
set south_pin_pitch_um       0.384
set export_pin_pitch_um      0.288
set north_buffer             BUFx2_ASAP7_75t_R
set ready_buffer             BUFx4_ASAP7_75t_R

set min_signal_layer         M2
set max_signal_layer         M7
set min_clock_layer          M4

set strap_m5_width_um        0.12
set strap_m5_spacing_um      0.072
set strap_m5_pitch_um        5.4
set strap_m5_offset_um       0.3
set strap_m6_width_um        0.288
set strap_m6_spacing_um      0.096
set strap_m6_pitch_um        5.4
set strap_m6_offset_um       0.513
set strap_m7_width_um        0.544
set strap_m7_spacing_um      0.096
set strap_m7_pitch_um        10.8
set strap_m8_width_um        1.6
set strap_m8_spacing_um      1.0
set strap_m8_pitch_um        21.6
set strap_m9_width_um        1.6
set strap_m9_spacing_um      1.0
set strap_m9_pitch_um        21.6
set cut_pitch_m6_m7_um       0.078
set cut_pitch_m8_m9_um       0.114
set supply_pin_layer         M9

set scan_band_um             1.08
set scan_enable_fanout       64
set scan_chain_ports         {clk {0 1 2 3 4 5 6 7} reg_clk {8}}
set scan_chain_heads         [list 0 u_pipe3/scan_out\[0\] 1 u_pipe3/scan_out\[1\] 2 u_pipe3/scan_out\[2\] 3 u_pipe3/scan_out\[3\] 4 u_pipe3/scan_out\[4\] 5 u_pipe3/scan_out\[5\] 6 u_pipe3/scan_out\[6\] 7 u_pipe3/scan_out\[7\]]
set scan_pairs               {sync_q1 sync_q2}
set place_density            0.45
