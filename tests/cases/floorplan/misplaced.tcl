# =============================================================================
# misplaced.tcl   Partition with a turned SRAM, stray pins, broken chain
# =============================================================================

set block [ord::get_db_block]

# Row 1 turned to face away from its channel
foreach inst [$block getInsts] {
    if {[string match "*row*1*" [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
    }
}

# Descriptor bit 5 moved to the east edge
set die [$block getDieArea]
foreach pin [[$block findBTerm "desc_data\[5\]"] getBPins] {
    set box [lindex [$pin getBoxes] 0]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] [expr {[$die xMax] - 100}] 50000 [$die xMax] 50024
}

# One chain cut at its fifth flip-flop
set cut 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set source [[$inst findITerm SI] getNet]
        if {$source ne "NULL" && [[$source getFirstOutput] getInst] ne "NULL"} {
            incr cut
            if {$cut == 5} {
                [$inst findITerm SI] disconnect
                break
            }
        }
    }
}
