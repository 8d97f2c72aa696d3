# =============================================================================
# flat_case.sdc   Constraints of the flat timing case
# =============================================================================

create_clock -name clk -period 150 [get_ports clk]
set_input_delay  -clock clk 10 [get_ports din]
set_output_delay -clock clk 10 [get_ports dout]
set_load 4 [all_outputs]
