# =============================================================================
# eco_pipe.tcl   Timing and electrical repair on the routed partition
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

set block [ord::get_db_block]
set reports $out_dir/reports
set rules $platform/rcx_patterns.rules
source $::env(FLOW_DIR)/modes.tcl
read_modes

proc report_corners {stage} {
    foreach scene [sta::scenes] {
        puts [format "%s: %s worst setup slack %.1f ps, worst hold slack %.1f ps, setup TNS %.1f ps" $stage [$scene name] \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
    }
}

# -----------------------------------------------------------------------------
# Sign-off parasitics
# -----------------------------------------------------------------------------

# The sign-off run's extraction of each corner, slow with max RC and fast
# with min RC, so that the repair sees what sign-off saw. Each mode has a
# scene at both corners.
foreach scene [sta::scenes] {
    set name [$scene name]
    set spef [expr {[string match slow* $name] ? $::env(ECO_SPEF_SLOW) : $::env(ECO_SPEF_FAST)}]
    read_spef -corner $name $spef
}
report_corners "eco: before"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_electrical_before.rpt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
# Only ends that miss are repaired, a few cells at a time, so that the
# patch stays small.
repair_design
repair_setup_few [expr {$setup_margin_ps / 2.0}]
repair_hold [expr {$hold_margin_ps / 2.0}]

# Only new and resized cells may move, so that the rest of the routing stays.
set kept {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} continue
    dict set kept $name 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $kept]}] cells new or resized"

# Nets that reach a new or resized cell lose their wires and are routed
# again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![dict exists $kept [[$iterm getInst] getName]]} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
            break
        }
    }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_drc.rpt -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_end_iter 64 -verbose 1

# -----------------------------------------------------------------------------
# Fill and checks
# -----------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement

set drc_report $reports/6_eco_drc.rpt
file delete $drc_report
check_routes $drc_report
set handle [open $drc_report]
set violations [llength [regexp -all -inline -line {violation type} [read $handle]]]
close $handle
puts "eco: $violations router violations"

save_stage 6_final
set fill_cells [lsort -unique [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $fill_masters} continue
    set master
}]]
write_verilog -remove_cells $fill_cells $out_dir/6_final.v
extract_parasitics -ext_model_file $rules
write_spef $out_dir/6_final.spef
read_spef $out_dir/6_final.spef
report_corners "eco: after"
if {$violations > 0} {
    error "eco: violations left"
}
