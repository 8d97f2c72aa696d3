# =============================================================================
# eco_spare.tcl   Functional change wired onto placed spare cells
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/eco_common.tcl

set block [ord::get_db_block]
set reports $out_dir/reports
set rules $platform/rcx_patterns.rules
if {$level eq "sfr_pipe"} {
    source $::env(FLOW_DIR)/modes.tcl
    read_modes
} else {
    set_propagated_clock [all_clocks]
}

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

read_start_parasitics $rules $reports/6_eco_spare_start.spef

# -----------------------------------------------------------------------------
# Edit list
# -----------------------------------------------------------------------------

# One edit a line, # for comments:
#   connect INSTANCE PIN NET    the pin leaves its net for NET, made if new
#   disconnect INSTANCE PIN     the pin is left open
set handle [open $::env(ECO_EDITS)]
set edits {}
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} {
        lappend edits [regexp -all -inline {\S+} $line]
    }
}
close $handle
puts "eco: [llength $edits] edits from $::env(ECO_EDITS)"

# -----------------------------------------------------------------------------
# Rewiring
# -----------------------------------------------------------------------------

# Cells and fill stay where they are, so only wires change.
set cells_before [cell_record $block]
set pins_before [pin_record $block]
set wires_before [wire_record $block]

global_route -start_incremental

# Names may be given as the netlist prints them or with the database's
# escaped brackets.
proc find_object {block kind name} {
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    return $object
}

set undo {}
set spares {}
set touched {}
foreach edit $edits {
    lassign $edit action name pin net_name
    set words {connect 4 disconnect 3}
    if {![dict exists $words $action] || [llength $edit] != [dict get $words $action]} {
        error "eco: malformed edit '$edit'"
    }
    set inst [find_object $block Inst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    set name [$inst getName]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name ([[$inst getMaster] getName]) has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched [$old getName]
    }
    set undo [linsert $undo 0 [expr {$old eq "NULL" ? "disconnect $name $pin" : "connect $name $pin [$old getName]"}]]
    if {[string match spare_* $name]} {
        dict set spares $name 1
    }

    # The dont_touch mark of a spare gate is lifted for the edit only.
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    switch -- $action {
        connect {
            set net [find_object $block Net $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
            set net_name [$net getName]
            if {[$net isSpecial]} {
                error "eco: $net_name is a supply net"
            }
            if {[$iterm isOutputSignal]} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && $other ne $iterm} {
                        error "eco: $net_name is already driven by [[$other getInst] getName]"
                    }
                }
            }
            if {$old ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
            lappend touched $net_name
        }
        disconnect {
            $iterm disconnect
        }
    }
    $inst setDoNotTouch $dont_touch
}
puts "eco: [dict size $spares] spare cells wired"

# A net that the edits left without pins goes, such as an earlier round's
# net after its undo.
foreach net_name [lsort -unique $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        puts "eco: net $net_name has no pins left and goes"
        odb::dbNet_destroy $net
    }
}

set undo_file $reports/6_eco_spare_undo.txt
set handle [open $undo_file w]
puts $handle [join $undo "\n"]
close $handle
puts "eco: [llength $undo] edits to take back in $undo_file"

# -----------------------------------------------------------------------------
# Incremental route of the changed nets
# -----------------------------------------------------------------------------

set changed [report_cells $cells_before $block]
set edited [changed_nets $pins_before $block $changed]
puts "eco: [llength $edited] nets new or changed, [unroute_nets $block $edited] of them unrouted"
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_spare_drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer -droute_end_iter 64 -verbose 1
report_wires $wires_before [wire_record $block] $edited

# -----------------------------------------------------------------------------
# Checks and final stage
# -----------------------------------------------------------------------------

set faults [route_violations $reports/6_eco_spare_drc.rpt]
write_final $block $rules
report_corners "eco: end, flow extraction"
foreach net_name $edited {
    set net [get_nets -quiet $net_name]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} continue
    set slacks [lmap kind {slack_max slack_min} {
        set slack [get_property $driver $kind]
        expr {[string is double -strict $slack] && $slack < 1e20 ? [format "%.1f ps" $slack] : "none"}
    }]
    puts "eco: net $net_name from [get_full_name $driver], setup slack [lindex $slacks 0], hold slack [lindex $slacks 1]"
}
if {$faults > 0} {
    error "eco: violations left"
}
