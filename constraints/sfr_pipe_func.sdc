# =============================================================================
# sfr_pipe_func.sdc       Partition functional mode, 850 MHz grade
# =============================================================================

set core_period 1176
source [file join [file dirname [info script]] sfr_pipe_common_func.sdc]
