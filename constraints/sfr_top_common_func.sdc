# =============================================================================
# sfr_top_common_func.sdc   Top functional mode of either speed grade
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The speed grade's file sets the core period, core_period, before this one.
create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name reg_clk -period        10000 [get_ports reg_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan enable is tied low in functional operation, so every flip-flop takes
# its functional input.
set_case_analysis 0 [get_ports scan_en]

# Test mode is tied low in functional operation and high in scan shift.
set_case_analysis 0 [get_ports test_mode]

# The scan inputs are held by the tester outside scan shift, which times them.
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] sfr_top_common.sdc]

# -----------------------------------------------------------------------------
# Scan outputs
# -----------------------------------------------------------------------------

# Nothing samples the scan outputs in functional mode, where they carry the
# last register of each chain. A nominal budget keeps them within the cycle.
set_output_delay {*}$core_reference     -max 100 $core_scan_outputs
set_output_delay {*}$core_reference     -min   0 $core_scan_outputs
set_output_delay {*}$register_reference -max 100 $register_scan_outputs
set_output_delay {*}$register_reference -min   0 $register_scan_outputs
