# =============================================================================
# eco_top.tcl   Timing and electrical repair on the routed top
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/eco_common.tcl

set block [ord::get_db_block]
set reports $out_dir/reports
set rules $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

# -----------------------------------------------------------------------------
# Sign-off parasitics
# -----------------------------------------------------------------------------

read_start_parasitics $rules $reports/6_eco_start.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_electrical_before.rpt

# -----------------------------------------------------------------------------
# Edits and repair
# -----------------------------------------------------------------------------

remove_fillers
set cells_before [cell_record $block]
set pins_before [pin_record $block]
set wires_before [wire_record $block]

global_route -start_incremental

# Sizing and buffer commands of the ECO itself, or the undo file of an
# earlier round
if {[info exists ::env(ECO_CHANGES)] && $::env(ECO_CHANGES) ne ""} {
    puts "eco: changes from $::env(ECO_CHANGES)"
    source $::env(ECO_CHANGES)
}

# Half the flow's margins, as on the partition, unless the ECO asks for more
set setup_margin [expr {$setup_margin_ps / 2.0}]
set hold_margin [expr {$hold_margin_ps / 2.0}]
if {[info exists ::env(ECO_SETUP_MARGIN_PS)] && $::env(ECO_SETUP_MARGIN_PS) ne ""} {
    set setup_margin $::env(ECO_SETUP_MARGIN_PS)
}
if {[info exists ::env(ECO_HOLD_MARGIN_PS)] && $::env(ECO_HOLD_MARGIN_PS) ne ""} {
    set hold_margin $::env(ECO_HOLD_MARGIN_PS)
}
puts "eco: setup margin $setup_margin ps, hold margin $hold_margin ps"

# Repair only sizes and adds buffers, so that an undo file can take it back.
repair_design
if {[llength [info procs repair_setup_sizes]] > 0} {
    repair_setup_sizes $setup_margin
} else {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
if {[llength [info procs repair_hold]] > 0} {
    repair_hold $hold_margin
} else {
    repair_timing -hold -hold_margin $hold_margin
}

# Only new and resized cells may move, so that the rest of the routing stays.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set changed [report_cells $cells_before $block]

# -----------------------------------------------------------------------------
# Undo file
# -----------------------------------------------------------------------------

# Added buffers come out and resized cells get their old size back. A round
# that removed a cell or added other logic can't be taken back this way, so
# it writes no undo file.
set undo {}
set undoable 1
foreach name $changed {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before $name]} {
        if {[[sta::find_liberty_cell $master] is_buffer]} {
            set undo [linsert $undo 0 "remove_buffers [list $name]"]
        } else {
            puts "eco: no undo for the new $master $name"
            set undoable 0
        }
    } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
        lappend undo "replace_cell [list $name] [lindex [dict get $cells_before $name] 0]"
    }
}
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL" && [lindex [dict get $cells_before $name] 0] ni $fill_masters} {
        puts "eco: no undo for the removed $name"
        set undoable 0
    }
}
set undo_file $reports/6_eco_undo.tcl
file delete $undo_file
if {$undoable && [llength $undo] > 0} {
    set handle [open $undo_file w]
    puts $handle [join $undo "\n"]
    close $handle
    puts "eco: [llength $undo] changes to take back in $undo_file"
}

# -----------------------------------------------------------------------------
# Incremental route
# -----------------------------------------------------------------------------

set edited [changed_nets $pins_before $block $changed]
puts "eco: [llength $edited] nets new or changed, [unroute_nets $block $edited] of them unrouted"
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_drc.rpt -bottom_routing_layer $min_route_layer -top_routing_layer $max_signal_layer \
    -droute_end_iter 64 -verbose 1
report_wires $wires_before [wire_record $block] $edited

# -----------------------------------------------------------------------------
# Fill, checks and final stage
# -----------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement
set faults [route_violations $reports/6_eco_drc.rpt]

write_final $block $rules
report_corners "eco: end, flow extraction"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_electrical_after.rpt
if {$faults > 0} {
    error "eco: violations left"
}
