# =============================================================================
# sfr_top_shift.sdc   Top constraints in scan shift
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# Test mode is held high for the whole shift.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] sfr_top_common.sdc]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Chains 0 to 7 shift on clk and chain 8 on reg_clk.
set core_scan_inputs      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set register_scan_inputs  [get_ports {scan_in[8]}]
set register_scan_outputs [get_ports {scan_out[8]}]

set_input_delay  {*}$core_reference     -max 4000 $core_scan_inputs
set_input_delay  {*}$core_reference     -min    0 $core_scan_inputs
set_output_delay {*}$core_reference     -max 4000 $core_scan_outputs
set_output_delay {*}$core_reference     -min    0 $core_scan_outputs
set_input_delay  {*}$register_reference -max 4000 $register_scan_inputs
set_input_delay  {*}$register_reference -min    0 $register_scan_inputs
set_output_delay {*}$register_reference -max 4000 $register_scan_outputs
set_output_delay {*}$register_reference -min    0 $register_scan_outputs
