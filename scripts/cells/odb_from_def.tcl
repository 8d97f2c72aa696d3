# ==============================================================================
# odb_from_def.tcl   Database from a DEF for the check tests
# ==============================================================================

foreach lef $::env(CELLS_LEFS) {
    read_lef $lef
}
read_def $::env(CELLS_DEF)
write_db $::env(CELLS_DB)
