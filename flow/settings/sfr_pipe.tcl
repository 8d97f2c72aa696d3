# =============================================================================
# sfr_pipe.tcl   Partition outline and placement settings
# =============================================================================

set macro_masters            {fakeram_256x128}
set sram_master              fakeram_256x128
set sram_width_um            16.72
set sram_height_um           84.0
set sketch_rows              4

set synth_cell_area_um2      4645.1
set synth_flops              7266
set scan_growth_um2          [expr {$synth_flops * (0.3645 - 0.2916)}]
set tap_area_um2             59.0
set repair_share             0.024
set placed_cell_area_um2     [expr {($synth_cell_area_um2 + $scan_growth_um2) * (1.0 + $repair_share) + $tap_area_um2}]

set utilization              0.54
set utilization_tolerance    0.02
set macro_area_um2           [expr {$sketch_rows * $sram_width_um * $sram_height_um}]
set free_area_um2            [expr {$placed_cell_area_um2 / $utilization}]
set core_area_um2            [expr {$free_area_um2 + $macro_area_um2}]

set site_um                  0.054
set row_um                   0.27
set channels                 [expr {($sketch_rows + 1) / 2}]
set channel_um               36.5
set core_width_um            [expr {$sketch_rows * $sram_width_um + $channels * $channel_um}]
set core_height_um           [expr {$core_area_um2 / $core_width_um}]
set core_sites               [expr {int(ceil($core_width_um / $site_um))}]
set core_rows                [expr {2 * int(ceil($core_height_um / $row_um / 2))}]
set core_margin_um           1.08

set north_share              0.35
set band_um                  [expr {$core_rows * $row_um - $sram_height_um}]
set north_band_um            [expr {$band_um * $north_share}]
set south_band_um            [expr {$band_um - $north_band_um}]

set sram_halo_x_um           2.16
set sram_halo_y_um           1.08
set tap_distance_um          25

set pin_layer                M5
set north_pin_pitch_um       0.384
set south_pin_pitch_um       0.192
set south_pin_reach_um       42.0
set clock_pin_gap_um         0.96

set min_signal_layer         M2
set max_signal_layer         M6
set min_clock_layer          M4

set strap_m5_width_um        0.12
set strap_m5_spacing_um      0.072
set strap_m5_pitch_um        1.62
set strap_m5_offset_um       0.3
set strap_m6_width_um        0.288
set strap_m6_spacing_um      0.096
set strap_m6_pitch_um        2.7
set strap_m6_offset_um       0.513
set supply_pin_layer         M6

set place_density            0.62

set scan_band_um             1.08
set scan_enable_fanout       64
set scan_chain_ports         {clk {0 1 2 3 4 5 6 7}}
set scan_chain_heads         {}
set scan_pairs               {sync_q1 sync_q2}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_wire_layer         M5
set clock_root_buffer        BUFx24_ASAP7_75t_L
set clock_buffers            {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew_ps        30
set clock_latency_budget_ps  250
set clock_cluster_size       24
set clock_cluster_um         20

# The SRAMs take their clock through a buffer of their own from at most
# four tree levels above the leaves, up to 30 ps ahead of the earliest
# flip-flop (the clock tree stage says why).
set sram_clock_levels        4
set sram_clock_lead_ps       30
set sram_clock_buffers       {BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set sram_clock_buffer_um     3.0

# Setup repair aims 20 ps past the clock, because flat timing took about
# 10 ps from the partition's own worst path in release 1.2.
set setup_margin_ps          20
set hold_margin_ps           10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set route_adjustment         0.25

# -----------------------------------------------------------------------------
# Final
# -----------------------------------------------------------------------------

set fill_masters             {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

set spare_clusters           48
set spare_cluster            {INVx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 DFFHQNx1_ASAP7_75t_R 1}
set spare_tie                TIELOx1_ASAP7_75t_R
set spare_clock              clk
set spare_keepout_um         3.0
