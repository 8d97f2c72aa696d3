# =============================================================================
# place_detail.tcl   Design repair, legal placement and timing report
# =============================================================================

source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $out_dir/reports

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/spares.tcl

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# Standard cells with taps and buffers count, fill and decap do not.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set outside_macros [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set with_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "place: %d cells, %.1f um2, core %.1f um2, macros %.1f um2" $cells $cell_area $core_area $macro_area]
puts [format "place: utilization %.1f%% outside the macros, %.1f%% with them" $outside_macros $with_macros]

# -----------------------------------------------------------------------------
# Timing at the slow corner
# -----------------------------------------------------------------------------

set worst [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "place: worst setup slack %.1f ps, WNS %.1f ps, TNS %.1f ps" $worst [expr {min(0.0, $worst)}] $tns]

# The worst path to each of the 200 worst endpoints, by start and end
# register
set paths [open $reports/3_place_paths.tsv w]
puts $paths "slack_ps\tstartpoint\tendpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    puts $paths [format "%.1f\t%s\t%s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $reports/3_place_ends.rpt
report_cell_usage > $reports/3_place_cells.rpt
report_design_area

save_stage 3_place

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------

# A trial global route, with a quarter of each layer kept back as the
# router's stage will, shows congestion and the slack on routed wires. It is
# not saved.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
puts [format "place: after a trial global route, worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
