# =============================================================================
# sfr_top.tcl   Top settings by stage of the flow
# =============================================================================

# -----------------------------------------------------------------------------
# Outline and macros
# -----------------------------------------------------------------------------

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

# -----------------------------------------------------------------------------
# Pins and north strip
# -----------------------------------------------------------------------------

set pin_layer_vertical       M5
set pin_layer_horizontal     M4
set side_pin_pitch_um        0.384
set south_pin_pitch_um       0.384
set export_pin_pitch_um      0.288
set north_buffer             BUFx2_ASAP7_75t_R
set ready_buffer             BUFx4_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Layers and power grid
# -----------------------------------------------------------------------------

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
set strap_m7_pitch_um        5.4
set strap_m7_offset_um       2.7
set strap_m8_width_um        1.6
set strap_m8_spacing_um      1.0
set strap_m8_pitch_um        5.4
set strap_m8_offset_um       5.4
set strap_m9_width_um        1.6
set strap_m9_spacing_um      1.0
set strap_m9_pitch_um        5.4
set strap_m9_offset_um       5.4
set sram_m5_pitch_um         1.62
set sram_m5_offset_um        1.2
set cut_pitch_m6_m7_um       0.078
set cut_pitch_m8_m9_um       0.114
set supply_pin_layer         M9

# -----------------------------------------------------------------------------
# Scan and placement
# -----------------------------------------------------------------------------

set scan_band_um             1.08
set scan_enable_fanout       64
set scan_chain_ports         {clk {0 1 2 3 4 5 6 7} reg_clk {8}}
set scan_chain_heads         [list 0 u_pipe3/scan_out\[0\] 1 u_pipe3/scan_out\[1\] 2 u_pipe3/scan_out\[2\] 3 u_pipe3/scan_out\[3\] 4 u_pipe3/scan_out\[4\] 5 u_pipe3/scan_out\[5\] 6 u_pipe3/scan_out\[6\] 7 u_pipe3/scan_out\[7\]]
set scan_pairs               {sync_q1 sync_q2}
set place_density            0.45

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

set clock_ports              {clk reg_clk}
set port_buffer              BUFx4_ASAP7_75t_R
set port_buffer_inset_um     1.5

# -----------------------------------------------------------------------------
# Threshold route
# -----------------------------------------------------------------------------

set threshold_source         {u_heap.root_rank*}
set threshold_sinks          {u_strip*.u_regs.thresh_rank*}
set threshold_buffer         BUFx12f_ASAP7_75t_L
set threshold_hop_um         160.0
set threshold_layers         {M6 M7}

# -----------------------------------------------------------------------------
# Clock trunk
# -----------------------------------------------------------------------------

set trunk_clock              clk
set trunk_buffer             BUFx24_ASAP7_75t_L
set trunk_y_um               12.15
set trunk_hop_um             160.0
set trunk_tap_offset_um      4.0
set trunk_ndr                clock_trunk
set trunk_layer_range        M6:M7
set trunk_layers             {M6 M7}
set clock_gate_move_um       20.0

# -----------------------------------------------------------------------------
# Clock trees and latency targets
# -----------------------------------------------------------------------------

set tap_pattern              clock_tap_*
set gate_tap_pattern         clock_gate_tap_*
set register_clock           reg_clk
set partition_clock          clk
set clock_wire_layer         M5
set clock_root_buffer        BUFx24_ASAP7_75t_SL
set clock_buffers            {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_skew_ps        30
set clock_sink_slew_ps       80
set clock_cluster_size       40
set clock_cluster_um         30
# The delay buffers are LVT like the partitions' trees, so that a partition
# balanced against the top's registers at SS stays so at FF: with SLVT delay
# buffers the partitions came up to 14 ps before the top's registers at FF.
set latency_buffer           BUFx4_ASAP7_75t_L
set latency_step_ps          26
set latency_rounds           4
set latency_buffers_max      8
set latency_fine_buffers     {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set partition_buffer_drop_um 2.0
# The partition's flip-flops' mean, as flat timing finds it, lies 9 to 11 ps
# (SS) and about 2 ps (FF) after its clock pin's latency plus the mean that
# its view session writes, since that session drives the clock port with no
# slew. Corner by corner:
set partition_offset_ps      {slow 10.0 fast 2.0}
# An SRAM's clock comes at most 40 ps before the mean of the top's registers.
# A second level up its branch took it 47 ps before the mean, but the long
# wire then loaded the branch, whose registers came up to 17 ps later, and
# flat skew reached 91.4 ps.
set sram_clock_levels        12
set sram_clock_lead_ps       40

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set slew_margin_pct          10
set setup_margin_ps          10
# The partition's margin: the top's own port budgets count from a mean that
# lies within 8 ps of the one flat timing counts them from (clock-offset
# check), where release 1.0 needed 15 ps for it.
set hold_margin_ps           10

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------

set route_adjustment         0.25
set min_route_layer          M2
set fill_masters             {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

set spare_clusters           48
set spare_cluster            {INVx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 DFFHQNx1_ASAP7_75t_R 1}
set spare_tie                TIELOx1_ASAP7_75t_R
set spare_clock              clk
set spare_keepout_um         3.0
