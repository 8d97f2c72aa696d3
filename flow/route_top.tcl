# =============================================================================
# route_top.tcl   Top global route, repair, antennas and detailed route
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set reports $out_dir/reports
set rules $platform/rcx_patterns.rules
source $::env(FLOW_DIR)/modes.tcl
read_modes

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

# Estimates on global routes foretell the extraction by the same rules.
set_extraction_rules_file $rules

proc report_corners {stage} {
    foreach scene [sta::scenes] {
        puts [format "%s: %s worst setup slack %.1f ps, worst hold slack %.1f ps, setup TNS %.1f ps" $stage [$scene name] \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
    }
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# A quarter of each layer is kept back for the detailed router. The route
# fails on any overflow.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "route: global"
source $::env(FLOW_DIR)/hold_classes.tcl
file delete $reports/5_route_hold.classes
report_hold_classes global $hold_margin_ps $reports/5_route_hold.classes

# Repair on the global routes, then route again what moved
global_route -start_incremental
repair_design -slew_margin $slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps
repair_hold $hold_margin_ps
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "route: global, repaired"

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

set antenna_nets [check_antennas]
puts "route: $antenna_nets nets break antenna rules after global route"
if {$antenna_nets > 0} {
    repair_antennas -jumper_only
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set drc_report $reports/5_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $min_route_layer -top_routing_layer $max_signal_layer \
    -droute_end_iter 64 -verbose 1

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules -for_timing
report_corners "route: extracted"
if {[llength [info procs repair_routed]] > 0} {
    repair_routed $rules [expr {$setup_margin_ps / 2.0}] [expr {$hold_margin_ps / 2.0}] $drc_report
    report_corners "route: extracted, repaired"
} else {
    puts "route: the router has no repair on extracted wires, timing stays as routed"
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The router's report names one violation a line under "violation type". A
# router that can check a routed design again writes it afresh.
if {[llength [info procs check_routes]] > 0} {
    file delete $drc_report
    check_routes $drc_report
}
if {![file exists $drc_report]} {
    error "route: the router wrote no violation report"
}
set handle [open $drc_report]
set violations [llength [regexp -all -inline -line {violation type} [read $handle]]]
close $handle
set antenna_nets [check_antennas]
puts "route: $violations router violations, $antenna_nets antenna nets"
if {[llength [info procs wiring_faults]] > 0} {
    puts "route: [wiring_faults] wiring faults"
}
check_placement

load_hold_endpoints $reports/4_cts_hold.endpoints
report_hold_buffers route hold* $reports/5_route_hold.classes
save_stage 5_route
if {$violations > 0 || $antenna_nets > 0} {
    error "route: violations left"
}
