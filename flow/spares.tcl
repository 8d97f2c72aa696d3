# =============================================================================
# spares.tcl   Spare cell clusters spread over the free core
# =============================================================================

# Each cluster holds the cells of spare_cluster with their inputs on one tie
# cell, and its flip-flops on the core clock, so that the tree reaches them
# and an ECO finds a clocked register nearby. Gates and ties are kept from
# repair; the flip-flops stay free, because a fixed sink stops the tree
# builder.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Free core: the core less every macro or partition with its halo
set keepouts {}
set margin [expr {round($spare_keepout_um * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc in_macro {x y} {
    global keepouts
    foreach box $keepouts {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

set step [expr {round(1.0 * $dbu)}]
set free 0
for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
        if {![in_macro $x $y]} {
            incr free
        }
    }
}
set pitch [expr {round(sqrt(double($free) / $spare_clusters) * $step)}]

# Cluster sites on a grid of that pitch, centred in the core. Where the
# macros take too many sites, as between the top's partitions, the pitch
# shrinks until the grid holds the clusters asked for.
proc grid_sites {pitch} {
    global core
    set sites {}
    set x0 [expr {[$core xMin] + (([$core dx] % $pitch) + $pitch) / 2}]
    set y0 [expr {[$core yMin] + (([$core dy] % $pitch) + $pitch) / 2}]
    for {set y $y0} {$y < [$core yMax]} {incr y $pitch} {
        for {set x $x0} {$x < [$core xMax]} {incr x $pitch} {
            if {![in_macro $x $y]} {
                lappend sites [list $x $y]
            }
        }
    }
    return $sites
}

set sites [grid_sites $pitch]
while {[llength $sites] < $spare_clusters} {
    set pitch [expr {round($pitch * 0.95)}]
    set sites [grid_sites $pitch]
}

# Clusters
set clock_net [[$block findBTerm $spare_clock] getNet]
set index 0
set counts {}
foreach site $sites {
    lassign $site x y
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${index}_tie]
    set tie_net [odb::dbNet_create $block spare_${index}_low]
    [$tie findITerm [lindex [lmap mterm [[$tie getMaster] getMTerms] {
        expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
    }] 0]] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    dict incr counts $spare_tie
    foreach {master count} $spare_cluster {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_[string tolower [regsub {x.*} $master ""]]_$k]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
            dict incr counts $master
        }
    }
    incr index
}
global_connect
puts [format "spares: %d clusters at a %.1f um pitch: %s" $index [expr {$pitch / double($dbu)}] $counts]
