# =============================================================================
# eco_paths.tcl   Worst paths through the nets of a spare-cell round
# =============================================================================

# Times the round's final database with its extracted parasitics in every
# mode, and writes for each net that the edit list connects the worst setup
# path at the slow corner and the worst hold path at the fast one.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/modes.tcl
read_modes
read_spef $out_dir/6_final.spef

set handle [open $::env(ECO_EDITS)]
set nets {}
foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {[lindex $words 0] eq "connect"} {
        lappend nets [lindex $words 3]
    }
}
close $handle

proc pin_name {pin} {
    return [expr {$pin eq "" ? "-" : [get_full_name $pin]}]
}

set file $out_dir/reports/6_eco_paths.rpt
set report [open $file w]
puts $report [format "%-24s %-11s %-5s %9s  %s" net scene check slack_ps "startpoint -> endpoint"]
set missing 0
foreach net [lsort -unique $nets] {
    set driver [get_pins -quiet -of_objects [get_nets -quiet $net] -filter "direction==output"]
    if {$driver eq ""} {
        puts $report [format "%-24s no driver in the final netlist" $net]
        incr missing
        continue
    }
    foreach scene [sta::scenes] {
        set name [$scene name]
        set side [expr {[string match slow* $name] ? "max" : "min"}]
        set paths [find_timing_paths -scenes $scene -path_delay $side -through $driver -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts $report [format "%-24s %-11s %-5s %9s  %s" $net $name [expr {$side eq "max" ? "setup" : "hold"}] - \
                "no constrained path"]
            continue
        }
        set path [lindex $paths 0]
        puts $report [format "%-24s %-11s %-5s %9.1f  %s -> %s" $net $name [expr {$side eq "max" ? "setup" : "hold"}] \
            [get_property $path slack] [pin_name [get_property $path startpoint]] [pin_name [get_property $path endpoint]]]
    }
}
close $report
puts "eco: worst paths through [llength [lsort -unique $nets]] nets written to $file"
if {$missing > 0} {
    error "eco: $missing nets of the edit list have no driver"
}
