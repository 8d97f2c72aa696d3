# =============================================================================
# pnr_hooks.tcl   Router commands beyond OpenROAD's, for the flow scripts
# =============================================================================

# Keeps single nets to a range of routing layers, given as {LOW HIGH}.
proc route_on_layers {nets layers} {
    set_net_routing -layers [join $layers -] $nets
}
