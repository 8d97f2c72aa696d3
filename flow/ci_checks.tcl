# =============================================================================
# ci_checks.tcl   Constraint, macro and supply checks after placement
# =============================================================================

source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# A test case may change the design before it is checked.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

proc fail {text} {
    global failures
    puts "check: FAIL $text"
    incr failures
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

foreach query $unmatched {
    fail "[file tail $sdc_file]: constraint matches nothing: $query"
}

# An endpoint that only a set_max_delay bounds, such as the first stage of a
# reset synchronizer, counts as constrained, as sign-off counts it.
set setup_report $out_dir/reports/ci_setup_[file rootname [file tail $sdc_file]].rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report
set handle [open $setup_report]
set findings {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> finding]} {
        dict set findings $finding {}
    } elseif {[info exists finding] && [regexp {^  (\S+)$} $line -> name]} {
        dict lappend findings $finding $name
    }
}
close $handle
dict for {finding names} $findings {
    if {[llength $names] == 0} {
        fail "[file tail $sdc_file]: $finding (see $setup_report)"
    }
    foreach name $names {
        set object [expr {[string first / $name] >= 0 ? [_get_pins -quiet $name] : [_get_ports -quiet $name]}]
        if {[string match "*unconstrained endpoint*" $finding] && [llength $object]
                && [llength [find_timing_paths -to $object -path_delay max]]} {
            continue
        }
        fail "[file tail $sdc_file]: $finding: $name (see $setup_report)"
    }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
# Cells are not on their rows before legalization, so the grid is checked as
# in a floorplan and each cell by its connection.
foreach net {VDD VSS} {
    set error_file $out_dir/reports/ci_grid_$net.rpt
    file delete $error_file
    if {[catch {check_power_grid -net $net -floorplanning -error_file $error_file} message]} {
        fail "grid $net: $message"
    } elseif {[file exists $error_file] && [file size $error_file] > 0} {
        fail "grid $net: unconnected shapes or instances (see $error_file)"
    }
}

puts "check: [file tail $sdc_file] on [file tail $stage_in]: $failures failures"
if {$failures > 0} {
    exit 1
}
