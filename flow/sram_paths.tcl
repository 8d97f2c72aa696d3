# =============================================================================
# sram_paths.tcl   Slack of the paths into and out of the SRAMs
# =============================================================================

# The SRAMs' clock lead trades the hold of the paths into them against the
# setup of the same paths, and gives the paths out of them time. This table
# gives, at every scene, the worst setup and hold slack of the paths that end
# on an SRAM pin, of those that start at an SRAM's clock, and of all paths.
# Sourced by a stage with its design and constraints read and its parasitics
# set; report_sram_paths STAGE FILE appends to FILE.

proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match fakeram* [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] == 0} {
        error "sram_paths: the design has no SRAM"
    }
    return $found
}

proc scene_slack {scene side args} {
    set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        return "-"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc report_sram_paths {stage file} {
    set srams [sram_instances]
    set inputs {}
    set clocks {}
    foreach name $srams {
        foreach pin [get_pins -quiet $name/*] {
            if {[get_property $pin direction] ne "input"} continue
            if {[sta::is_clock $pin]} {
                lappend clocks $pin
            } else {
                lappend inputs $pin
            }
        }
    }
    if {[llength $inputs] == 0 || [llength $clocks] == 0} {
        error "sram_paths: no SRAM data or clock pin found"
    }
    set handle [open $file a]
    puts $handle [format "%-8s %-12s %-10s %10s %10s" stage scene paths setup_ps hold_ps]
    foreach scene [sta::scenes] {
        set name [$scene name]
        foreach {label args} [list into_sram [list -to $inputs] from_sram [list -from $clocks] all {}] {
            puts $handle [format "%-8s %-12s %-10s %10s %10s" $stage $name $label \
                [scene_slack $name max {*}$args] [scene_slack $name min {*}$args]]
        }
    }
    close $handle
}
