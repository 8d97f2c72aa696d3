# =============================================================================
# handoff_sdc.tcl   Constraints of one mode with every figure resolved
# =============================================================================

# Port delays in the project's constraints count from the mean clock arrival
# at the registers, which a procedure of the sign-off command works out from
# the tree. Written back from the routed database, each becomes a plain
# figure that any timer reads.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl

set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC_OUT)
