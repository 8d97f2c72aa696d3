# =============================================================================
# sfr_top_common.sdc   Top constraints shared by both modes
# =============================================================================

# -----------------------------------------------------------------------------
# Clock uncertainty
# -----------------------------------------------------------------------------

set_clock_uncertainty -setup 35 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold   8 [get_clocks {clk reg_clk}]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so their delays take twice the derate.
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$sram]
}

# -----------------------------------------------------------------------------
# Drive and load
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference     [at_mean_arrival clk]
set register_reference [at_mean_arrival reg_clk]

# -----------------------------------------------------------------------------
# Descriptor ports (clk)
# -----------------------------------------------------------------------------

set descriptor_inputs [get_ports {desc*_valid desc*_data[*]}]
set descriptor_ready  [get_ports desc*_ready]

set_input_delay  {*}$core_reference -max 530 $descriptor_inputs
set_input_delay  {*}$core_reference -min   0 $descriptor_inputs
set_output_delay {*}$core_reference -max 530 $descriptor_ready
set_output_delay {*}$core_reference -min   0 $descriptor_ready

# -----------------------------------------------------------------------------
# Export ports (clk)
# -----------------------------------------------------------------------------

set export_inputs  [get_ports exp_ready]
set export_outputs [get_ports {exp_valid exp_data[*]}]

set_input_delay  {*}$core_reference -max 470 $export_inputs
set_input_delay  {*}$core_reference -min   0 $export_inputs
set_output_delay {*}$core_reference -max 470 $export_outputs
set_output_delay {*}$core_reference -min   0 $export_outputs

# -----------------------------------------------------------------------------
# Register port (reg_clk)
# -----------------------------------------------------------------------------

set register_inputs  [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*]}]

set_input_delay  {*}$register_reference -max 5000 $register_inputs
set_input_delay  {*}$register_reference -min    0 $register_inputs
set_output_delay {*}$register_reference -max 5000 $register_outputs
set_output_delay {*}$register_reference -min    0 $register_outputs

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Chains 0 to 7 shift on clk and chain 8 on reg_clk. The mode files time them.
set core_scan_inputs      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set register_scan_inputs  [get_ports {scan_in[8]}]
set register_scan_outputs [get_ports {scan_out[8]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

set reset_inputs [get_ports {rst_n reg_rst_n}]

# Both resets are asynchronous and enter plain two-flop synchronizers. The
# path from each pin to the first stage is bounded to one core period, and its
# hold is not checked because that stage may go metastable.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs ;# asynchronous reset pins

# -----------------------------------------------------------------------------
# Register bridge crossing (reg_clk and clk)
# -----------------------------------------------------------------------------

# The request is synchronized into clk by two flip-flops, and the address,
# write flag and data are held from before the request until the acknowledge.
# Each path is bounded to one core period. The clocks have no phase relation,
# so hold is not checked between them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk] ;# no phase relation

# The acknowledge is synchronized back into reg_clk by two flip-flops, and the
# read data is held from before the acknowledge until the request falls.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk] ;# no phase relation
