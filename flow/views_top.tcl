# =============================================================================
# views_top.tcl   Top abstract and timing view of one corner
# =============================================================================

# The partitions stand as their own views of the same corner, read by
# open.tcl as in the top's stages, and the top's wires are extracted.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl

set views $out_dir/views
file mkdir $views

set_propagated_clock [all_clocks]
read_spef $out_dir/6_final.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# The chip routes nothing across the block, so the abstract closes every
# layer that the top uses, M8 and M9 included, and keeps the supply pins.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
