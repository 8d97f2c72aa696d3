# =============================================================================
# netlist.tcl   Verilog netlist of a layout database
# =============================================================================

set database $::env(NETLIST_DB)
set netlist  $::env(NETLIST_OUT)
set exempt   $::env(NETLIST_EXEMPT)

read_db $database

# Fill, decap and tap cells have no function
set handle [open $exempt]
set physical [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle

write_verilog -remove_cells $physical $netlist.tmp
file rename -force $netlist.tmp $netlist
puts "netlist: [[ord::get_db_block] getName] from $database"
