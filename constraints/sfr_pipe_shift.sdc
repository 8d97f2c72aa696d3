# =============================================================================
# sfr_pipe_shift.sdc   Partition constraints in scan shift
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan enable is held high for the whole shift, so every clock gate passes
# the clock.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] sfr_pipe_common.sdc]

# -----------------------------------------------------------------------------
# Scan ports (south edge, to and from the tester through the top)
# -----------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core_reference -max 4350 $scan_inputs
set_input_delay  {*}$core_reference -min  -25 $scan_inputs
set_output_delay {*}$core_reference -max 4350 $scan_outputs
set_output_delay {*}$core_reference -min  -25 $scan_outputs
