# =============================================================================
# sfr_top_func.sdc   Top constraints in functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk     -period  1176 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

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

# The scan outputs are observed only in scan shift, whose constraints time
# them. Here they carry the last functional register of each chain.
set_false_path -to [get_ports {scan_out[*]}]
