# =============================================================================
# sfr_pipe_func_1ghz.sdc  Partition functional mode, 1 GHz grade
# =============================================================================

set core_period 1000
source [file join [file dirname [info script]] sfr_pipe_common_func.sdc]
