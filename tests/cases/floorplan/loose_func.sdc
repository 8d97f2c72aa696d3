# =============================================================================
# loose_func.sdc   Partition constraints with two faults for the CI checks
# =============================================================================

create_clock -name clk -period 1176 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk 250 [all_inputs -no_clocks]

# cfg_rvalid is left without an output delay
set_output_delay -clock clk 250 [get_ports {desc_ready cand_valid cand_data[*] cfg_rdata[*] scan_out[*]}]

# A false path to a port that the partition does not have
set_false_path -to [get_ports cand_ready]
