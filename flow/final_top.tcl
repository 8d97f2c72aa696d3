# =============================================================================
# final_top.tcl   Top fill, final database, netlist, parasitics, reports
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clock_report_top.tcl

set block [ord::get_db_block]
set reports $out_dir/reports
set rules $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Every gap in the rows gets a filler; taps stay where they are.
filler_placement $fill_masters
global_connect
check_placement

save_stage 6_final

# -----------------------------------------------------------------------------
# Netlist, constraints and parasitics
# -----------------------------------------------------------------------------

write_verilog -remove_cells $fill_masters $out_dir/6_final.v
write_sdc $out_dir/6_final.sdc

# The kit has one set of extraction rules, so one extraction serves the slow
# and the fast corner.
extract_parasitics -ext_model_file $rules
write_spef $out_dir/6_final.spef
read_spef $out_dir/6_final.spef

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

file delete $reports/6_final_skew.rpt
foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "final: %s worst setup slack %.1f ps, setup TNS %.1f ps, worst hold slack %.1f ps" $name \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    report_checks -scenes $name -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $reports/6_final_setup_$name.rpt
    report_checks -scenes $name -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $reports/6_final_hold_$name.rpt
    report_clock_skew -scenes $name -digits 1 >> $reports/6_final_skew.rpt
    report_clock_skew -hold -scenes $name -digits 1 >> $reports/6_final_skew.rpt
}
report_top_clock final $reports/6_final_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_cell_usage > $reports/6_final_cells.rpt
report_design_area
