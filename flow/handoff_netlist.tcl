# =============================================================================
# handoff_netlist.tcl   Final netlists with and without physical cells
# =============================================================================

read_db $::env(HANDOFF_DB)

set handle [open $::env(HANDOFF_EXEMPT)]
set physical [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle

# Fill, decap and tap cells stay in the first netlist with their supply
# pins, so that it matches the layout cell for cell.
set out $::env(HANDOFF_OUT)
write_verilog -include_pwr_gnd $out.physical.v.tmp
write_verilog -remove_cells $physical $out.v.tmp
file rename -force $out.physical.v.tmp ${out}_physical.v
file rename -force $out.v.tmp $out.v
puts "handoff: netlists of [[ord::get_db_block] getName] from $::env(HANDOFF_DB)"
