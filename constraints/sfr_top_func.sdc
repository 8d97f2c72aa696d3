# =============================================================================
# sfr_top_func.sdc       Top functional mode, 850 MHz grade
# =============================================================================

set core_period 1176
source [file join [file dirname [info script]] sfr_top_common_func.sdc]
