# =============================================================================
# place_global.tcl   Timing-driven global placement
# =============================================================================

source $::env(FLOW_DIR)/open.tcl

# Placement goes on from the stitched one, so that the chains, which were
# ordered by location, stay short.
global_placement -timing_driven -skip_initial_place -density $place_density

estimate_parasitics -placement
report_wns
report_tns
save_stage 3_2_global
