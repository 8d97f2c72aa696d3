# =============================================================================
# clock_flat_top.tcl   Core clock latency over both levels, one corner
# =============================================================================

# The top and the partitions are read as netlists with their own extracted
# parasitics, so the latency reaches every register of both levels. Each
# register's latency is taken midway between its early and late arrival, as
# the port budgets take it.

set level      $::env(LEVEL)
set kit_dir    $::env(KIT_DIR)
set platform   $::env(PLATFORM_DIR)
set corner     $::env(LIB_CORNER)
set out_dir    $::env(OUT_DIR)
set views      $::env(PARTITION_VIEWS)
source $::env(FLOW_DIR)/settings/$level.tcl
set_thread_count $::env(THREADS)

proc read_list {file} {
    set handle [open $file]
    set items [lsearch -all -inline -not [split [read $handle] "\n"] {}]
    close $handle
    return $items
}

# -----------------------------------------------------------------------------
# Both levels
# -----------------------------------------------------------------------------

foreach lib [read_list $kit_dir/${corner}_lib.txt] {
    read_liberty $lib
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $views/$partition_master.v
read_verilog $out_dir/6_final.v
link_design $level

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $out_dir/6_final.spef
set partitions [get_cells -filter "ref_name == $partition_master" *]
foreach cell $partitions {
    read_spef -path [get_full_name $cell] $views/${partition_master}_$corner.spef
}

# -----------------------------------------------------------------------------
# Latency at every register
# -----------------------------------------------------------------------------

set groups {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    set group top
    foreach partition $partitions {
        if {[string first "[get_full_name $partition]/" $name] == 0} {
            set group [get_full_name $partition]
        }
    }
    dict lappend groups $group [list [expr {($early + $late) / 2.0}] $late]
}

set handle [open $out_dir/reports/6_final_clock_flat_$corner.rpt w]
puts $handle [format "%-8s %-10s %6s %9s %9s %9s %9s %12s" corner sinks count min_ps mean_ps max_ps skew_ps late_max_ps]
set all {}
set all_late {}
foreach group [lsort [dict keys $groups]] {
    set mids [lmap item [dict get $groups $group] { lindex $item 0 }]
    set lates [lmap item [dict get $groups $group] { lindex $item 1 }]
    lappend all {*}$mids
    lappend all_late {*}$lates
    set low [tcl::mathfunc::min {*}$mids]
    set high [tcl::mathfunc::max {*}$mids]
    puts $handle [format "%-8s %-10s %6d %9.1f %9.1f %9.1f %9.1f %12.1f" $corner $group [llength $mids] $low \
        [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] $high [expr {$high - $low}] [tcl::mathfunc::max {*}$lates]]
}
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
puts $handle [format "%-8s %-10s %6d %9.1f %9.1f %9.1f %9.1f %12.1f" $corner all [llength $all] $low \
    [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $high [expr {$high - $low}] [tcl::mathfunc::max {*}$all_late]]
close $handle
puts [format "clock: %s flat over %d registers, latency %.1f to %.1f ps, skew %.1f ps, latest late arrival %.1f ps" \
    $corner [llength $all] $low $high [expr {$high - $low}] [tcl::mathfunc::max {*}$all_late]]
