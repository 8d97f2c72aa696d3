# =============================================================================
# sfr_pipe_common.sdc   Partition constraints shared by both modes
# =============================================================================

# -----------------------------------------------------------------------------
# Clock uncertainty
# -----------------------------------------------------------------------------

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The sketch SRAMs have a typical view only, so their delays take twice the
# derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# -----------------------------------------------------------------------------
# Drive and load
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs -no_clocks]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# The partition's timing views are written without this line, because the
# driver of the clock port would be counted into every arc of a view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]

# Port delays count from the mean clock arrival at the registers. The
# minimum delays allow an offset between that mean and the top's registers
# that the specification derives for each port (section 10).
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# Descriptor ports (north edge, behind the top's strip buffers)
# -----------------------------------------------------------------------------

set descriptor_inputs [get_ports {desc_valid desc_data[*]}]
set descriptor_ready  [get_ports desc_ready]

set_input_delay  {*}$core_reference -max 640 $descriptor_inputs
set_input_delay  {*}$core_reference -min -35 $descriptor_inputs
set_output_delay {*}$core_reference -max 640 $descriptor_ready
set_output_delay {*}$core_reference -min -10 $descriptor_ready

# -----------------------------------------------------------------------------
# Strip ports (south edge, registers of the top's strip under the partition)
# -----------------------------------------------------------------------------

set strip_inputs      [get_ports {rst_n cand_credit thresh_rank[*] epoch_start cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set candidate_outputs [get_ports {cand_valid cand_data[*]}]
set register_outputs  [get_ports {cfg_rvalid cfg_rdata[*]}]

set_input_delay  {*}$core_reference -max 250 $strip_inputs
set_input_delay  {*}$core_reference -min   0 $strip_inputs
set_output_delay {*}$core_reference -max 250 $candidate_outputs
set_output_delay {*}$core_reference -min -30 $candidate_outputs
set_output_delay {*}$core_reference -max 250 $register_outputs
set_output_delay {*}$core_reference -min -35 $register_outputs
