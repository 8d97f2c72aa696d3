# =============================================================================
# eco_common.tcl   Timing, cell and wire records of an ECO round
# =============================================================================

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

proc report_corners {stage} {
    foreach scene [sta::scenes] {
        puts [format "%s: %s worst setup slack %.1f ps, worst hold slack %.1f ps, setup TNS %.1f ps" $stage [$scene name] \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
    }
}

# The start is timed on the flow's own extraction, read back from its SPEF
# as the final stage does, for comparison with the end. Then the sign-off
# run's extraction of each corner (slow with max RC, fast with min RC) is
# read, where a run is named, so that the round starts from what sign-off
# saw.
proc read_start_parasitics {rules spef} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
    report_corners "eco: start, flow extraction"
    if {![info exists ::env(ECO_SPEF_SLOW)] || $::env(ECO_SPEF_SLOW) eq ""} {
        puts "eco: no sign-off parasitics given, the start is timed on the flow's extraction"
        return
    }
    foreach scene [sta::scenes] {
        set name [$scene name]
        set signoff_spef [expr {[string match slow* $name] ? $::env(ECO_SPEF_SLOW) : $::env(ECO_SPEF_FAST)}]
        if {![file exists $signoff_spef]} {
            error "eco: no parasitics $signoff_spef"
        }
        read_spef -corner $name $signoff_spef
    }
    report_corners "eco: start, sign-off parasitics"
}

# -----------------------------------------------------------------------------
# Cells and connections
# -----------------------------------------------------------------------------

# Master, place and orientation of every instance
proc cell_record {block} {
    set record {}
    foreach inst [$block getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $record
}

# Instance pins of every signal net
proc pin_record {block} {
    set record {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set record [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $record
}

# Prints the cells that the round added, removed, resized or moved, and
# returns the names of those added or changed.
proc report_cells {before block} {
    set after [cell_record $block]
    set added {}
    set resized {}
    set moved {}
    dict for {name cell} $after {
        if {![dict exists $before $name]} {
            lappend added $name
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $cell 0]} {
            lappend resized $name
        } elseif {[dict get $before $name] ne $cell} {
            lappend moved $name
        }
    }
    set removed [lmap name [dict keys $before] {
        if {[dict exists $after $name]} continue
        set name
    }]
    set fill $::fill_masters
    foreach kind {added removed resized moved} {
        set names [lmap name [set $kind] {
            set master [lindex [expr {$kind eq "removed" ? [dict get $before $name] : [dict get $after $name]}] 0]
            if {$master in $fill} continue
            set name
        }]
        puts "eco: [llength $names] cells $kind"
        foreach name [lrange $names 0 19] {
            set old [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "-"}]
            set new [expr {[dict exists $after $name] ? [lindex [dict get $after $name] 0] : "-"}]
            puts "eco:   $name $old -> $new"
        }
    }
    return [concat $added $resized $moved]
}

# Nets whose pins differ from the record, or that reach a cell in changed
proc changed_nets {before block changed} {
    set names {}
    set touched {}
    foreach name $changed {
        dict set touched $name 1
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend names $name
            continue
        }
        foreach iterm [$net getITerms] {
            if {[dict exists $touched [[$iterm getInst] getName]]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# Takes the wires off the named nets, so that the routers lay them again
proc unroute_nets {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    return $count
}

# -----------------------------------------------------------------------------
# Wires
# -----------------------------------------------------------------------------

# Every signal net's wire as a list of layer, step and point, or via
proc wire_record {block} {
    set decoder [odb::dbWireDecoder]
    set record {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        $decoder begin [$net getWire]
        set shapes {}
        while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$step == $odb::dbWireDecoder_TECH_VIA} {
                lappend shapes [list [[$decoder getTechVia] getName] $step [$decoder getPoint]]
            } elseif {$step == $odb::dbWireDecoder_VIA} {
                lappend shapes [list [[$decoder getVia] getName] $step [$decoder getPoint]]
            } else {
                lappend shapes [list [[$decoder getLayer] getName] $step [$decoder getPoint]]
            }
        }
        dict set record [$net getName] $shapes
    }
    return $record
}

# Prints the nets whose wires changed, with the layers and vias of the
# shapes that came or went, and returns the count.
proc report_wires {before after edited} {
    set changed {}
    set layers {}
    foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
        set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
        if {$old eq $new} continue
        lappend changed $name
        set shapes {}
        foreach shape $old {
            dict incr shapes $shape
        }
        foreach shape $new {
            dict incr shapes $shape -1
        }
        dict for {shape count} $shapes {
            if {$count != 0} {
                dict set layers [lindex $shape 0] 1
            }
        }
    }
    set gone [lmap name $changed {
        if {[dict exists $after $name]} continue
        set name
    }]
    set others [lmap name $changed {
        if {$name in $edited || $name in $gone} continue
        set name
    }]
    puts "eco: [llength $changed] nets with new wires, [llength $others] of them moved aside by the router,\
        [llength $gone] removed"
    foreach name [lrange $others 0 19] {
        puts "eco:   moved aside $name"
    }
    puts "eco: layers and vias touched: [lsort [dict keys $layers]]"
    return [llength $changed]
}

# -----------------------------------------------------------------------------
# Checks of the round's route
# -----------------------------------------------------------------------------

# The router's report names one violation a line under "violation type". A
# router that can check a routed design again writes it afresh.
proc route_violations {drc_report} {
    if {[llength [info procs check_routes]] > 0} {
        file delete $drc_report
        check_routes $drc_report
    }
    if {![file exists $drc_report]} {
        error "eco: the router wrote no violation report"
    }
    set handle [open $drc_report]
    set violations [llength [regexp -all -inline -line {violation type} [read $handle]]]
    close $handle
    set antenna_nets [check_antennas]
    puts "eco: $violations router violations, $antenna_nets antenna nets"
    if {[llength [info procs wiring_faults]] > 0} {
        puts "eco: [wiring_faults] wiring faults"
    }
    return [expr {$violations + $antenna_nets}]
}

# -----------------------------------------------------------------------------
# Final stage
# -----------------------------------------------------------------------------

proc write_final {block rules} {
    global out_dir fill_masters
    save_stage 6_final
    set fill_cells [lsort -unique [lmap inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $fill_masters} continue
        set master
    }]]
    write_verilog -remove_cells $fill_cells $out_dir/6_final.v
    extract_parasitics -ext_model_file $rules
    write_spef $out_dir/6_final.spef
    read_spef $out_dir/6_final.spef
}
