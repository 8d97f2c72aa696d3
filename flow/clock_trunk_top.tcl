# =============================================================================
# clock_trunk_top.tcl   Core clock trunk from the southwest pin
# =============================================================================

source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [um $x] [um $y]
}

# -----------------------------------------------------------------------------
# Sinks of the core clock
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]

set port [$block findBTerm $trunk_clock]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

set partition_pins {}
set top_sinks {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partition_pins $iterm
    } else {
        lappend top_sinks $iterm
    }
}
set partition_pins [lmap pair [lsort -real -index 0 [lmap iterm $partition_pins {
    list [lindex [iterm_xy $iterm] 0] $iterm
}]] { lindex $pair 1 }]
if {[llength $partition_pins] != $partition_count} {
    error "trunk: [llength $partition_pins] partition clock pins on $trunk_clock, planned $partition_count"
}
puts "trunk: [llength $partition_pins] partition clock pins and [llength $top_sinks] top sinks on $trunk_clock"

# -----------------------------------------------------------------------------
# Clock gates amid their registers
# -----------------------------------------------------------------------------

# The placer leaves a clock gate beside the logic of its enable, which can
# lie at one end of the registers that the gate clocks. The tree behind such
# a gate then spans its registers from that end and comes out as the latest
# branch, which every other branch is delayed to meet. A gate whose place
# lies further than clock_gate_move_um (Manhattan) from the middle of its
# registers' bounding box moves there, before it joins a tap by x; the
# detailed placement below legalizes it, and the enable's longer wire is
# timed by the repair after the tree.
set moved 0
foreach iterm $top_sinks {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [iterm_xy $load] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} continue
    set mid_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set mid_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set box [$inst getBBox]
    set gate_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set gate_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {abs($mid_x - $gate_x) + abs($mid_y - $gate_y) <= $clock_gate_move_um} continue
    $inst setLocation [expr {round($mid_x * $dbu) - [$box getDX] / 2}] [expr {round($mid_y * $dbu) - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
}
puts "trunk: $moved clock gates moved to the middle of their registers"

# -----------------------------------------------------------------------------
# Buffers and nets
# -----------------------------------------------------------------------------

set trunk_master [$db findMaster $trunk_buffer]
set trunk_nets {}
set trunk_cells {}
set count 0

# A trunk buffer at x y (um) on a new net that it drives; its input is
# joined later.
proc trunk_buffer {name x y} {
    global block trunk_master trunk_cells dbu
    set inst [odb::dbInst_create $block $trunk_master $name]
    set width [$trunk_master getWidth]
    $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend trunk_cells $inst
    return $inst
}

# Joins a sink (a buffer, or a partition's clock pin) to a driving net, with
# repeaters in between where the two lie further apart than a hop.
proc feed {sink net from} {
    global trunk_hop_um trunk_nets count
    if {[string match *dbInst* $sink]} {
        set pin [$sink findITerm A]
    } else {
        set pin $sink
    }
    set to [iterm_xy $pin]
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set steps [expr {int(ceil($length / $trunk_hop_um))}]
    for {set step 1} {$step < $steps} {incr step} {
        set share [expr {double($step) / $steps}]
        set repeater [trunk_buffer clock_trunk_repeater_[incr count] \
            [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
            [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
        [$repeater findITerm A] connect $net
        lappend trunk_nets $net
        set net [[$repeater findITerm Y] getNet]
    }
    $pin connect $net
    lappend trunk_nets $net
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

# The root stands at the clock pin. The trunk runs east along the strip at a
# fixed height and branches in halves over the partitions in a row, so that
# each partition's clock pin lies behind the same buffers and the same length
# of wire, and the last branch node drives the pin straight. Beside each
# partition pin's branch, a tap drives the top's own sinks below that
# partition, and the node above the last partition also feeds a tap for the
# east column.
set root_xy [list [expr {$port_x + 1.0}] [expr {$core_y0 + 0.27}]]
set root [trunk_buffer clock_trunk_root {*}$root_xy]
foreach iterm [$port_net getITerms] {
    $iterm disconnect
}
[$root findITerm A] connect $port_net

# Each group of top sinks has two taps: one for its registers and one for
# its clock gates, so that the gates see the clock before the registers and
# the trees behind them can be balanced against the rest.
proc tap_pair {name x} {
    global trunk_y_um trunk_tap_offset_um
    list [trunk_buffer clock_tap_$name [expr {$x + $trunk_tap_offset_um}] $trunk_y_um] \
         [trunk_buffer clock_gate_tap_$name [expr {$x - $trunk_tap_offset_um}] $trunk_y_um]
}

set taps {}
set nodes {}
proc branch {pins} {
    global trunk_y_um taps nodes count
    set xs [lmap iterm $pins { lindex [iterm_xy $iterm] 0 }]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    if {[llength $pins] == 1} {
        set number [dict size $taps]
        set pair [tap_pair $number $x]
        dict set taps $number $pair
        return [concat [list [lindex $pins 0]] $pair]
    }
    set node [trunk_buffer clock_trunk_node_[incr count] $x $trunk_y_um]
    lappend nodes $node
    set half [expr {[llength $pins] / 2}]
    foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
        foreach child [branch $part] {
            feed $child [[$node findITerm Y] getNet] [list $x $trunk_y_um]
        }
    }
    return [list $node]
}

set centre [lindex [branch $partition_pins] 0]
feed $centre [[$root findITerm Y] getNet] $root_xy

# The east column's tap is fed by the node that drives the last partition.
set last_node [[[[lindex $partition_pins end] getNet] getFirstOutput] getInst]
set column_x [um [[[[lindex $partition_pins end] getInst] getBBox] xMax]]
set east_taps [tap_pair east [expr {($column_x + $core_x1) / 2.0}]]
foreach tap $east_taps {
    feed $tap [[$last_node findITerm Y] getNet] \
        [list [um [lindex [$last_node getLocation] 0]] [um [lindex [$last_node getLocation] 1]]]
}
dict set taps east $east_taps

# -----------------------------------------------------------------------------
# Top sinks to the taps
# -----------------------------------------------------------------------------

# A sink joins the taps of the partition above it by x, and the east taps
# beyond the last partition.
set bounds {}
foreach iterm [lrange $partition_pins 1 end] {
    set box [[$iterm getInst] getBBox]
    lappend bounds [um [$box xMin]]
}
set tap_sinks {}
foreach iterm $top_sinks {
    set x [lindex [iterm_xy $iterm] 0]
    set group east
    if {$x < $column_x} {
        set group 0
        foreach bound $bounds {
            if {$x >= $bound} {
                incr group
            }
        }
    }
    lassign [dict get $taps $group] register_tap gate_tap
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set tap $gate_tap
    } else {
        set tap $register_tap
    }
    $iterm connect [[$tap findITerm Y] getNet]
    dict incr tap_sinks [$tap getName]
}

# A tap with nothing to drive goes.
foreach tap [concat {*}[dict values $taps]] {
    set name [$tap getName]
    if {![dict exists $tap_sinks $name]} {
        set out [[$tap findITerm Y] getNet]
        set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $tap]
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $out
        puts "trunk: $name has no sinks and is left out"
    } else {
        puts "trunk: $name drives [dict get $tap_sinks $name] top sinks"
    }
}

# -----------------------------------------------------------------------------
# Legal places, routing rule and layers
# -----------------------------------------------------------------------------

detailed_placement
check_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}

set trunk_nets [lsort -unique [lmap net $trunk_nets { $net getName }]]
create_ndr -name $trunk_ndr -width [list $trunk_layer_range *2] -spacing [list $trunk_layer_range *2]
foreach net $trunk_nets {
    assign_ndr -ndr $trunk_ndr -net $net
}
if {[llength [info procs route_on_layers]] > 0} {
    route_on_layers $trunk_nets $trunk_layers
} else {
    puts "trunk: the router takes no layers for single nets, the trunk keeps the stock range"
}
puts "trunk: [llength $trunk_cells] buffers of $trunk_buffer, [llength $trunk_nets] nets at double width and spacing"

save_stage 4_3_trunk
