# =============================================================================
# views_pipe.tcl   Partition abstract and timing view of one corner
# =============================================================================

# The routed partition is timed with its tree and extracted wires, and the
# port delays count from the tree's mean arrival.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl

set views $out_dir/views
file mkdir $views

set_propagated_clock [all_clocks]
read_spef $out_dir/6_final.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# The mean clock latency of the flip-flops from the clock port, midway
# between early and late, in the view's own session. The top balances its
# registers against the partitions' by it (clock_report_top.tcl).
source $::env(FLOW_DIR)/clock_report.tcl
set flops [lindex [sink_latencies [[lindex [sta::scenes] 0] name]] 0]
set handle [open $views/${level}_${corner}_clock.txt w]
puts $handle [format "mean_ps %.2f" [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]]
puts $handle [format "flip_flops %d" [llength $flops]]
close $handle

# The abstract closes M1 to M6 over the whole partition, because the top
# routes nothing across it below M7.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
