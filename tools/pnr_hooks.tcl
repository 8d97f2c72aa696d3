# =============================================================================
# pnr_hooks.tcl   Router commands beyond OpenROAD's, for the flow scripts
# =============================================================================

# Keeps single nets to a range of routing layers, given as {LOW HIGH}.
proc route_on_layers {nets layers} {
    set_net_routing -layers [join $layers -] $nets
}

# Repairs setup and hold on extracted wires, routes what changed and keeps
# the router's report of violations up to date. Hold is repaired to the
# margin alone, as repair_hold does.
proc repair_routed {rules setup_margin hold_margin drc_report} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] \
        -setup_margin $setup_margin -hold_margin $hold_margin -hold_args [list -hold_missed_only] \
        -route_args [list -output_drc $drc_report]
}

# Checks the routed design against the rules again and writes the report.
proc check_routes {drc_report} {
    detailed_route -check_only -output_drc $drc_report
}

# Counts opens, shorts and loops in the routed wiring.
proc wiring_faults {} {
    check_wiring
}

# Repairs hold to the margin alone. Without -hold_missed_only the router also
# pads ends that already meet the margin, which took about 1,800 buffers at
# the top.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repairs setup by changing few cells at a time, as an ECO round wants.
proc repair_setup_few {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
}

# Repairs setup a few cells at a time by sizes and buffers alone: no cell
# moves, pin swaps, copies or rebuilt logic, so that an ECO round's undo file
# can take every change back.
proc repair_setup_sizes {margin} {
    repair_timing -setup -setup_margin $margin -few_cells -skip_cell_moves -skip_pin_swap \
        -skip_gate_cloning -skip_remap -skip_buffer_removal
}
