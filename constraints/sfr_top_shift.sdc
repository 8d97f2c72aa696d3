# =============================================================================
# sfr_top_shift.sdc   Top constraints in scan shift
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The crossing and reset bounds of sfr_top_common.sdc take one period of the
# mode's core clock, which in shift is the tester's clock.
set core_period 10000
create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name reg_clk -period        10000 [get_ports reg_clk]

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

set_input_delay  {*}$core_reference     -max 4000 $core_scan_inputs
set_input_delay  {*}$core_reference     -min    0 $core_scan_inputs
set_output_delay {*}$core_reference     -max 4000 $core_scan_outputs
set_output_delay {*}$core_reference     -min    0 $core_scan_outputs
set_input_delay  {*}$register_reference -max 4000 $register_scan_inputs
set_input_delay  {*}$register_reference -min    0 $register_scan_inputs
set_output_delay {*}$register_reference -max 4000 $register_scan_outputs
set_output_delay {*}$register_reference -min    0 $register_scan_outputs
