# =============================================================================
# move_partition.tcl   Partition copy moved east in the top
# =============================================================================

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set inst [$block findInst $::env(FAULT_INSTANCE)]
if {$inst eq "NULL"} {
    error "move_partition: no instance $::env(FAULT_INSTANCE)"
}
lassign [$inst getLocation] x y
set x [expr {$x + round($::env(FAULT_SHIFT_UM) * $dbu)}]

set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation $x $y
$inst setPlacementStatus $status

write_db $::env(FAULT_DB)
puts "move_partition: [$inst getName] now at [expr {$x / double($dbu)}] um"
