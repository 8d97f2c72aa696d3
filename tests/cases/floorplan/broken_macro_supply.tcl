# =============================================================================
# broken_macro_supply.tcl   Partition with an overlapping SRAM, a floating cell
# =============================================================================

set block [ord::get_db_block]

# Row 1's SRAM pushed onto row 0's
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*row*1*" [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$box xMin] - 40000}] [$box yMin]
        $inst setPlacementStatus FIRM
    }
}

# One flip-flop taken off its ground net
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VSS] disconnect
        break
    }
}
