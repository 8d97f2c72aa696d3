# =============================================================================
# hold_classes.tcl   Hold misses and hold buffers by path class
# =============================================================================

# Classes of a hold path, from its endpoint and startpoint
proc pin_master {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} {
        return ""
    }
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    return [expr {$inst eq "NULL" ? "" : [$inst getMaster]}]
}

proc hold_class {start end} {
    set start_master [pin_master $start]
    set end_master [pin_master $end]
    if {$start_master eq "" || $end_master eq ""} {
        return port
    }
    if {[$end_master isBlock]} {
        return [expr {[string match fakeram* [$end_master getName]] ? "to_sram" : "to_partition"}]
    }
    if {[$start_master isBlock]} {
        return [expr {[string match fakeram* [$start_master getName]] ? "from_sram" : "from_partition"}]
    }
    if {[string match */SI [get_full_name $end]]} {
        return scan_hop
    }
    return register
}

# The port of a port-class path, its bit index dropped
proc port_group {start end} {
    set name [expr {[pin_master $start] eq "" ? [get_full_name $start] : [get_full_name $end]}]
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

# Writes count, worst and sum of hold slack under LIMIT ps for each class,
# over every scene of the session, and returns the table as a dict.
set ::hold_endpoints {}
set ::hold_ports {}

proc report_hold_classes {stage limit_ps file} {
    set ends {}
    foreach scene [sta::scenes] {
        lappend ends {*}[find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $limit_ps -scenes [$scene name]]
    }
    # Each endpoint counts once, with its worst slack over the scenes.
    set worst_ends {}
    foreach path_end $ends {
        set slack [expr {[get_property $path_end slack] * 1.0}]
        set end [get_full_name [get_property $path_end endpoint]]
        if {[dict exists $worst_ends $end] && [lindex [dict get $worst_ends $end] 0] <= $slack} continue
        dict set worst_ends $end [list $slack [get_property $path_end startpoint] [get_property $path_end endpoint]]
    }
    set table {}
    set groups {}
    dict for {end item} $worst_ends {
        lassign $item slack start_pin end_pin
        set class [hold_class $start_pin $end_pin]
        if {![dict exists $table $class]} {
            dict set table $class [list 0 0.0 0.0 0 0.0]
        }
        lassign [dict get $table $class] count worst total missed missed_sum
        incr count
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack - $limit_ps}]
        if {$slack < 0} {
            incr missed
            set missed_sum [expr {$missed_sum + $slack}]
        }
        dict set table $class [list $count $worst $total $missed $missed_sum]
        lappend paths($class) [list $slack [get_full_name $start_pin] $end]
        dict set ::hold_endpoints $end $class
        if {$class eq "port"} {
            set group [port_group $start_pin $end_pin]
            dict set ::hold_ports $end $group
            if {![dict exists $groups $group]} {
                dict set groups $group [list 0 0.0 0.0]
            }
            lassign [dict get $groups $group] count worst missed_sum
            dict set groups $group [list [incr count] [expr {min($worst, $slack)}] \
                [expr {$missed_sum + min($slack, 0.0)}]]
        }
    }
    set handle [open $file a]
    puts $handle [format "%-10s %-15s %8s %10s %12s %8s %12s" stage class "<margin" "worst ps" "sum ps" "<0" "sum<0 ps"]
    foreach class {scan_hop register to_sram from_sram to_partition from_partition port} {
        if {![dict exists $table $class]} {
            dict set table $class [list 0 0.0 0.0 0 0.0]
        }
        lassign [dict get $table $class] count worst total missed missed_sum
        set line [format "%-10s %-15s %8d %10.1f %12.1f %8d %12.1f" $stage $class $count $worst $total $missed $missed_sum]
        puts $handle $line
        puts "holdclass: $line"
    }
    # The port class by port, with the sum of its slack under 0 ps
    foreach group [lsort [dict keys $groups]] {
        lassign [dict get $groups $group] count worst missed_sum
        puts $handle [format "%-10s %-15s %8d %10.1f %12s %8s %12.1f" $stage "port $group" $count $worst - - $missed_sum]
    }
    foreach class [lsort [array names paths]] {
        foreach item [lrange [lsort -real -index 0 $paths($class)] 0 2] {
            puts $handle [format "%-10s %-15s %8.1f  %s -> %s" $stage $class {*}$item]
        }
    }
    close $handle
    return $table
}

# Hold buffers by class. A buffer counts in the class of the endpoints that
# it serves and that missed the margin when report_hold_classes last ran,
# the first of the list where it serves several, and as "other" where it
# serves none of them.
proc report_hold_buffers {stage pattern file} {
    set priority {to_sram to_partition port from_sram from_partition scan_hop register}
    set table {}
    set ports {}
    set scene [lindex [lmap item [sta::scenes] { $item name }] 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name]} continue
        set best other
        set group ""
        foreach path_end [find_timing_paths -path_delay min -through [get_pins $name/A] -scenes $scene \
                -group_path_count 200 -endpoint_path_count 1] {
            set end [get_full_name [get_property $path_end endpoint]]
            if {![dict exists $::hold_endpoints $end]} continue
            set class [dict get $::hold_endpoints $end]
            if {$best eq "other" || [lsearch $priority $class] < [lsearch $priority $best]} {
                set best $class
            }
            if {$class eq "port" && $group eq "" && [dict exists $::hold_ports $end]} {
                set group [dict get $::hold_ports $end]
            }
        }
        dict incr table $best
        if {$best eq "port"} {
            dict incr ports $group
        }
    }
    set handle [open $file a]
    foreach class [lsort [dict keys $table]] {
        puts $handle [format "%-10s buffers %-15s %6d" $stage $class [dict get $table $class]]
        puts [format "holdbuffers: %s %s %d" $stage $class [dict get $table $class]]
    }
    foreach group [lsort [dict keys $ports]] {
        puts $handle [format "%-10s buffers %-15s %6d" $stage "port $group" [dict get $ports $group]]
    }
    close $handle
    return $table
}

# The endpoints that missed, kept for a later stage's buffer count
proc save_hold_endpoints {file} {
    set handle [open $file w]
    dict for {end class} $::hold_endpoints {
        if {[dict exists $::hold_ports $end]} {
            puts $handle "$class $end [dict get $::hold_ports $end]"
        } else {
            puts $handle "$class $end"
        }
    }
    close $handle
}

proc load_hold_endpoints {file} {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 2 || [llength $line] == 3} {
            dict set ::hold_endpoints [lindex $line 1] [lindex $line 0]
        }
        if {[llength $line] == 3} {
            dict set ::hold_ports [lindex $line 1] [lindex $line 2]
        }
    }
    close $handle
}
