# =============================================================================
# flat_sta.tcl   Flat timing and clock arrival over both levels
# =============================================================================

set top        $::env(FLAT_TOP)
set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set out        $::env(FLAT_OUT)
set sdc_file   $::env(FLAT_SDC)
set_thread_count $::env(FLAT_THREADS)

proc read_list {file} {
    set handle [open $file]
    set items [lsearch -all -inline -not [split [read $handle] "\n"] {}]
    close $handle
    return $items
}

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------

foreach lib [concat [read_list $::env(FLAT_LIB_LIST)] $::env(FLAT_MACRO_LIBS)] {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
if {![link_design $top -no_black_boxes]} {
    error "flat: $top does not link, a cell is in no library"
}

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

# The block's parasitics are read once for each copy. They are read again
# after the constraints, because a load that the constraints set after a
# parasitics file is timed wrongly until the file is read again.
proc read_parasitics {} {
    if {$::env(FLAT_TOP_SPEF) eq ""} {
        return
    }
    read_spef $::env(FLAT_TOP_SPEF)
    foreach instance $::env(FLAT_BLOCK_INSTANCES) {
        read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
    }
}

read_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_parasitics

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

set handle [open $out.slack.txt w]
puts $handle "parasitics [expr {$::env(FLAT_TOP_SPEF) eq "" ? "none" : "read"}]"
foreach side {max min} {
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    puts $handle [format "%s_wns_ps %.2f" $kind [worst_slack -$side]]
    puts $handle [format "%s_tns_ps %.2f" $kind [total_negative_slack -$side]]
}
close $handle

report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded -digits 1 \
    -fields {slew capacitance fanout} > $out.setup.rpt
report_checks -path_delay min -group_path_count 1 -sort_by_slack -format full_clock_expanded -digits 1 > $out.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt

# -----------------------------------------------------------------------------
# Slack at the partitions' ports
# -----------------------------------------------------------------------------

# The worst setup and hold slack of the paths through each group of the
# partition copies' ports, which the partition's port budgets stand for.
if {[info exists ::env(FLAT_PORT_GROUPS)] && $::env(FLAT_PORT_GROUPS) ne ""} {
    set handle [open $out.ports.tsv w]
    puts $handle "port\tsetup_ps\thold_ps\tworst_hold_path"
    foreach group $::env(FLAT_PORT_GROUPS) {
        set pins {}
        foreach instance $::env(FLAT_BLOCK_INSTANCES) {
            lappend pins {*}[get_pins -quiet $instance/$group]
        }
        if {[llength $pins] == 0} {
            error "flat: no partition port matches $group"
        }
        set row [list $group]
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
            if {[llength $paths] == 0} {
                lappend row -
                set worst -
            } else {
                set path [lindex $paths 0]
                lappend row [format %.1f [get_property $path slack]]
                set worst "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
            }
        }
        lappend row $worst
        puts $handle [join $row \t]
    }
    close $handle
}

# -----------------------------------------------------------------------------
# Clock arrival at every register
# -----------------------------------------------------------------------------

# The tree is measured without the OCV derates, which the slack above
# carries, so that skew shows the tree and not the derate's spread.
if {[info exists ::env(FLAT_CLOCK)] && $::env(FLAT_CLOCK) ne ""} {
    set clock $::env(FLAT_CLOCK)
    unset_timing_derate
    set head "($clock ^) r "
    set handle [open $out.clock.tsv w]
    puts $handle "pin\tmaster\tearly_ps\tlate_ps"
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "flat: no arrival of $clock at [get_full_name $pin]"
        }
        set master [get_property [get_property $pin instance] ref_name]
        puts $handle "[get_full_name $pin]\t$master\t$early\t$late"
    }
    close $handle
}

puts "flat: $top $mode $corner done"
