# =============================================================================
# sfr_pipe_common_func.sdc   Partition functional mode of either speed grade
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# The speed grade's file sets the period, core_period, before this one.
create_clock -name clk -period $core_period [get_ports clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan enable is tied low in functional operation, so every flip-flop takes
# its functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] sfr_pipe_common.sdc]

# -----------------------------------------------------------------------------
# Scan ports (south edge, to and from the neighbouring partitions)
# -----------------------------------------------------------------------------

# The chains also join neighbouring partitions register to register in
# functional mode, so each side of a hop keeps about a third of the cycle.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core_reference -max 700 $scan_inputs
set_input_delay  {*}$core_reference -min   0 $scan_inputs
set_output_delay {*}$core_reference -max 700 $scan_outputs
set_output_delay {*}$core_reference -min -25 $scan_outputs
