# =============================================================================
# views_pipe.tcl   Partition abstract and timing view of one corner
# =============================================================================

source $::env(FLOW_DIR)/open.tcl

set views $out_dir/views
file mkdir $views

estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# The abstract closes M1 to M6 over the whole partition, because the top
# routes nothing across it below M7.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
