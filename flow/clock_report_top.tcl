# =============================================================================
# clock_report_top.tcl   Top and partition clock latencies at each corner
# =============================================================================

# A register's latency is taken midway between its early and late arrival,
# as the port budgets take it. A partition's registers lie between its clock
# pin's latency plus the earliest and plus the latest clock tree path that
# its Liberty view gives for the slew at that pin; the earliest is that of
# its SRAMs, which lead its flip-flops. Their mean is the clock pin's latency
# plus the flip-flops' mean latency that the partition's view session writes
# beside each view, plus partition_offset_ps (flat timing of both levels).

proc liberty_table {file pin kind} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "clock: no pin $pin in $file"
    }
    set at [string first "timing_type : $kind;" $text $start]
    if {$at < 0} {
        error "clock: no $kind on $pin in $file"
    }
    if {![regexp -start $at {cell_rise\((\w+)\)[^"]*"([^"]+)"} $text -> template values]} {
        error "clock: unread $kind table on $pin in $file"
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp -start $at {index_1\("([^"]+)"\)} $text -> index]} {
        error "clock: no template $template in $file"
    }
    list [split $index ,] [split $values ,]
}

proc interpolate {table x} {
    lassign $table index values
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Early and late arrival of the rising clock at a pin in one scene, in ps
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no arrival of clk at [get_full_name $pin] in $scene"
    }
    list $early $late
}

proc mid_arrival {pin scene} {
    lassign [clock_arrival $pin $scene] early late
    expr {($early + $late) / 2.0}
}

# {instance {earliest latest mean pin}} of the partitions' registers in one
# scene
proc partition_latencies {scene} {
    global partition_master partition_clock
    set lib_corner [expr {[llength [sta::scenes]] == 1 ? $::corner : [lindex [split $scene _] 0]}]
    set file $::env(PARTITION_VIEWS)/${partition_master}_$lib_corner.lib
    set earliest [liberty_table $file $partition_clock min_clock_tree_path]
    set latest [liberty_table $file $partition_clock max_clock_tree_path]
    set handle [open $::env(PARTITION_VIEWS)/${partition_master}_${lib_corner}_clock.txt]
    set text [read $handle]
    close $handle
    if {![regexp {mean_ps ([-0-9.]+)} $text -> inner]} {
        error "clock: no mean latency in the partition's $lib_corner clock file"
    }
    set found {}
    foreach cell [get_cells -filter "ref_name == $partition_master" *] {
        set pin [get_pins [get_full_name $cell]/$partition_clock]
        set at [mid_arrival $pin $scene]
        set slew [get_property $pin slew_max_rise]
        set first [expr {$at + [interpolate $earliest $slew]}]
        set last [expr {$at + [interpolate $latest $slew]}]
        dict set found [get_full_name $cell] [list $first $last \
            [expr {$at + $inner + [dict get $::partition_offset_ps $lib_corner]}] $at]
    }
    return $found
}

# Flip-flops of the top on the core clock, clock gates and macros aside
proc top_registers {} {
    set pins {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        lappend pins $pin
    }
    return $pins
}

proc report_top_clock {stage file} {
    set handle [open $file w]
    puts $handle [format "%-8s %-16s %6s %9s %9s %9s" corner sinks count min_ps mean_ps max_ps]
    set pins [top_registers]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set latencies [lmap pin $pins { mid_arrival $pin $corner }]
        set low [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        puts $handle [format "%-8s %-16s %6d %9.1f %9.1f %9.1f" $corner top [llength $pins] $low $mean $high]
        set all_low $low
        set all_high $high
        dict for {name span} [partition_latencies $corner] {
            lassign $span first last middle at
            puts $handle [format "%-8s %-16s %6s %9.1f %9.1f %9.1f   clock pin %.1f" $corner $name "" $first $middle $last $at]
            set all_low [expr {min($all_low, $first)}]
            set all_high [expr {max($all_high, $last)}]
        }
        puts [format "%s: %s top registers %.1f to %.1f ps (mean %.1f), with the partitions %.1f to %.1f ps, spread %.1f ps" \
            $stage $corner $low $high $mean $all_low $all_high [expr {$all_high - $all_low}]]
    }
    close $handle
}
