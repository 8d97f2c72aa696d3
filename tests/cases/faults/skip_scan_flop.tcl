# =============================================================================
# skip_scan_flop.tcl   Scan chain that bypasses one flip-flop
# =============================================================================

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set chain $::env(FAULT_CHAIN)
set position $::env(FAULT_POSITION)

# Skipped flip-flop and its successor, from the flow's chain table
set names [dict create]
set handle [open $::env(FAULT_CHAINS)]
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] number place name
    if {$number eq $chain && ($place == $position || $place == $position + 1)} {
        dict set names $place [string map {\\ {}} $name]
    }
}
close $handle

foreach place [list $position [expr {$position + 1}]] {
    if {![dict exists $names $place]} {
        error "skip_scan_flop: chain $chain has no flip-flop at $place"
    }
    set inst [$block findInst [dict get $names $place]]
    if {$inst eq "NULL"} {
        error "skip_scan_flop: no instance [dict get $names $place]"
    }
    dict set insts $place $inst
}

# The successor's scan input takes the skipped flip-flop's source
set skipped [dict get $insts $position]
set next [dict get $insts [expr {$position + 1}]]
set source [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $source

write_db $::env(FAULT_DB)
puts "skip_scan_flop: chain $chain bypasses [$skipped getName] into [$next getName]"
