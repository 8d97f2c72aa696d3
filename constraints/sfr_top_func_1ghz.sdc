# =============================================================================
# sfr_top_func_1ghz.sdc  Top functional mode, 1 GHz grade
# =============================================================================

set core_period 1000
source [file join [file dirname [info script]] sfr_top_common_func.sdc]
