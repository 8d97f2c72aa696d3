# ==============================================================================
# odb_masters.tcl   Instance and master list of a database
# ==============================================================================

read_db $::env(CELLS_DB)

set block [ord::get_db_block]
set handle [open $::env(CELLS_OUT) w]
puts $handle "design\t[$block getName]"
foreach instance [$block getInsts] {
    puts $handle "[$instance getName]\t[[$instance getMaster] getName]"
}
close $handle
