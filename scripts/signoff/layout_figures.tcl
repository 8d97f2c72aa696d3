# =============================================================================
# layout_figures.tcl   Cell areas and partition places of a database
# =============================================================================

read_db $::env(LAYOUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(LAYOUT_OUT) w]

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc area {box} {
    expr {[um [$box dx]] * [um [$box dy]]}
}

# -----------------------------------------------------------------------------
# Areas by kind of cell
# -----------------------------------------------------------------------------

set areas [dict create cell 0.0 tap 0.0 fill 0.0 decap 0.0 macro 0.0]
set counts [dict create cell 0 tap 0 fill 0 decap 0 macro 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $name]} {
        set kind tap
    } elseif {[string match FILLER* $name]} {
        set kind fill
    } elseif {[string match DECAP* $name]} {
        set kind decap
    } else {
        set kind cell
    }
    dict set areas $kind [expr {[dict get $areas $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
    dict incr counts $kind
}

puts $handle "design\t[$block getName]"
puts $handle [format "core_area_um2\t%.4f" [area [$block getCoreArea]]]
puts $handle [format "die_area_um2\t%.4f" [area [$block getDieArea]]]
dict for {kind value} $areas {
    puts $handle [format "%s_area_um2\t%.4f" $kind $value]
    puts $handle "${kind}_count\t[dict get $counts $kind]"
}

# -----------------------------------------------------------------------------
# Hardened blocks
# -----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
    set box [$inst getBBox]
    puts $handle [format "block\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" [$inst getName] [$master getName] \
        [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

close $handle
puts "layout figures of [$block getName] from $::env(LAYOUT_DB)"
