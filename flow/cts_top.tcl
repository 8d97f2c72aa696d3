# =============================================================================
# cts_top.tcl   Top clock trees on the trunk taps, latency targets, repair
# =============================================================================

source $::env(FLOW_DIR)/open.tcl
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
source $::env(FLOW_DIR)/clock_report_top.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $out_dir/reports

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

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder would balance the SRAMs apart from the registers. Their
# clock pins leave the tap nets here and join a leaf of the register tree
# once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $partition_master} continue
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] eq "NULL"} {
        error "cts: [$inst getName] has no clock"
    }
    dict set sram_clocks [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}
puts "cts: [dict size $sram_clocks] SRAM clock pins taken off the taps"

# -----------------------------------------------------------------------------
# Trees below the taps
# -----------------------------------------------------------------------------

# The trunk gives each group of top sinks a tap for its registers and one
# for its clock gates. Trees are built on both, on the register clock, and
# on every net behind a clock gate, which the tree builder leaves alone
# unless it is listed. Each tap of registers and each clock gate behind a
# tap roots a branch, which is balanced against the rest below.
set tree_nets {}
set branch_roots {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $tap_pattern $name] || [string match $gate_tap_pattern $name]} {
        lappend tree_nets [[[$inst findITerm Y] getNet] getName]
    }
    if {[string match $tap_pattern $name]} {
        lappend branch_roots $name
    }
    if {[string match $gate_tap_pattern $name]} {
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
                lappend branch_roots [[$iterm getInst] getName]
            }
        }
    }
}
lappend tree_nets [[[$block findBTerm $register_clock] getNet] getName]
set gated 0
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
        set net [[$inst findITerm GCLK] getNet]
        lappend tree_nets [$net getName]
        incr gated
    }
}
puts "cts: trees on [llength $tree_nets] nets: taps, the register clock and $gated gated nets"

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
    -max_skew $clock_max_skew_ps -max_sink_slew $clock_sink_slew_ps -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_um
report_cts -out_file $reports/4_cts_tree.rpt

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------

# Leaves are nets of the tree that clock flip-flops, found down from a tap
# through tree buffers alone.
proc tree_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[$master isSequential] && ![is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr flops
            }
        }
        if {$flops > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each SRAM gets a buffer of its own beside the leaf buffer that stands
# nearest its clock pin, fed from the same net, so that it sees the clock
# when those registers do and adds no load to their leaf.
dict for {name net_name} $sram_clocks {
    set leaves [tree_leaves [$block findNet $net_name]]
    if {[llength $leaves] == 0} {
        error "cts: no leaf of the tree under $net_name"
    }
    set iterm [[$block findInst $name] findITerm clk]
    lassign [iterm_xy $iterm] pin_x pin_y
    set best ""
    foreach leaf $leaves {
        lassign [iterm_xy [$leaf getFirstOutput]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_clock_leaf]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clock from a copy of %s, %.1f um from it" $name [$leaf_buffer getName] $best_distance]
}
detailed_placement

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
read_modes

# Latencies are measured on global routes, since estimates from the
# placement price the trunk's wide wires on M6 and M7 as narrow ones, which
# puts the partitions' clock pins about 100 ps late.
set_extraction_rules_file $platform/rcx_patterns.rules
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Latency targets
# -----------------------------------------------------------------------------

# Every branch of the top's trees (the registers of a tap, or those behind
# one clock gate) and every partition must reach the same mean register
# latency, so that no short top tree stands beside the partitions. The
# target is the latest of them at the slow corner. An earlier branch gets
# delay buffers after its root's driver, an earlier partition in front of its
# clock pin, in rounds on incremental global routes. The first buffer after
# a clock gate adds less than the rest, since it takes the tree's load off
# the gate, so one buffer goes in first, then whole steps below the target,
# and a last round rounds to the nearest step.
set scene [lindex [lmap item [sta::scenes] { $item name }] 0]

# Registers of a branch, through tree buffers but not further clock gates
proc branch_registers {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[$master isSequential] && ![$master isBlock] && ![is_clock_gate $inst]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# The roots are named by their driver, a tap or a clock gate, since the tree
# builder may give their nets new names.
proc driven_net {name} {
    global block
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "cts: $name drives no net"
}

set branches {}
foreach driver $branch_roots {
    set pins [branch_registers [driven_net $driver]]
    if {[llength $pins] > 0} {
        dict set branches $driver $pins
    }
}

# {name mean} of every branch and partition
proc latencies {} {
    global branches scene
    set found {}
    dict for {driver pins} $branches {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [mid_arrival $pin $scene]}]
        }
        dict set found $driver [expr {$total / [llength $pins]}]
    }
    dict for {name span} [partition_latencies $scene] {
        dict set found $name [lindex $span 2]
    }
    return $found
}

proc delay {name count} {
    global block latency_buffer partition_clock partition_buffer_drop_um branches
    for {set i 0} {$i < $count} {incr i} {
        if {[dict exists $branches $name]} {
            set net [driven_net $name]
            lassign [[$block findInst $name] getLocation] x y
            insert_buffer -buffer_cell $latency_buffer -net [$net getName] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clock_delay -net_name clock_delayed
        } else {
            lassign [iterm_xy [[$block findInst $name] findITerm $partition_clock]] x y
            insert_buffer -buffer_cell $latency_buffer -load_pins [get_pins $name/$partition_clock] \
                -location [list $x [expr {$y - $partition_buffer_drop_um}]] -buffer_name clock_delay -net_name clock_delayed
        }
    }
}

set before [latencies]
set target [tcl::mathfunc::max {*}[dict values $before]]
set top_means [lmap {name mean} $before { expr {[dict exists $branches $name] ? $mean : [continue]} }]
foreach {name mean} [lrange [lsort -stride 2 -index 1 -real -decreasing $before] 0 9] {
    puts [format "cts: late branch %s at %.1f ps" $name $mean]
}
puts [format "cts: %d branches from %.1f to %.1f ps, target %.1f ps at the %s corner" [dict size $branches] \
    [tcl::mathfunc::min {*}$top_means] [tcl::mathfunc::max {*}$top_means] $target $scene]

set now $before
set added {}
for {set round 1} {$round <= $latency_rounds} {incr round} {
    set orders {}
    dict for {name mean} $now {
        set gap [expr {($target - $mean) / $latency_step_ps}]
        if {$round == 1} {
            set count [expr {$gap > 0.5 ? 1 : 0}]
        } elseif {$round < $latency_rounds} {
            set count [expr {min($latency_buffers_max, int(floor($gap)))}]
        } elseif {![dict exists $branches $name]} {
            # A partition stops below the target; the fine step below
            # brings it up.
            set count [expr {min($latency_buffers_max, int(floor($gap)))}]
        } else {
            set count [expr {min($latency_buffers_max, int(round($gap)))}]
        }
        if {$count > 0} {
            dict set orders $name $count
        }
    }
    if {[dict size $orders] == 0} continue
    global_route -start_incremental
    dict for {name count} $orders {
        delay $name $count
        dict incr added $name $count
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set now [latencies]
    puts [format "cts: round %d, %d delay buffers on %d branches and partitions" $round \
        [tcl::mathop::+ {*}[dict values $orders]] [dict size $orders]]
}

# Fine step: a partition holds three quarters of the chip's registers, so
# half a delay step of offset against the top's registers is most of the
# flat skew and of the partition's port budgets. The delay buffer in front of
# each partition's clock pin and the one before it take, of
# latency_fine_buffers, the pair that brings the partition's mean nearest the
# mean of the top's registers and the mean of its own strip's registers at
# the slow and the fast corner alike (the smallest of the larger offsets),
# since the partitions' trees and the top's delay buffers scale apart between
# the corners. The port budgets allow the same offset against either mean.
set fine {}
set top_pins [top_registers]
set strip_pins {}
foreach pin $top_pins {
    if {[regexp {^u_strip(\d+)[./]} [get_full_name $pin] -> index]} {
        dict lappend strip_pins u_pipe$index $pin
    }
}
foreach corner_scene {slow fast} {
    set top_mean($corner_scene) [expr {[tcl::mathop::+ {*}[lmap pin $top_pins { mid_arrival $pin $corner_scene }]] \
        / [llength $top_pins]}]
    dict for {name pins} $strip_pins {
        set strip_mean($name,$corner_scene) [expr {[tcl::mathop::+ {*}[lmap pin $pins { mid_arrival $pin $corner_scene }]] \
            / [llength $pins]}]
    }
}
global_route -start_incremental
dict for {name span} [partition_latencies $scene] {
    # The last two delay buffers in front of the clock pin
    set buffers {}
    set net [[[$block findInst $name] findITerm $partition_clock] getNet]
    while {[llength $buffers] < 2} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clock_delay* [[$driver getInst] getName]]} break
        lappend buffers [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[llength $buffers] == 0} continue
    set choices [list {}]
    foreach buffer $buffers {
        set longer {}
        foreach choice $choices {
            foreach master $latency_fine_buffers {
                lappend longer [concat $choice [list $master]]
            }
        }
        set choices $longer
    }
    set best {}
    foreach choice $choices {
        foreach buffer $buffers master $choice {
            $buffer swapMaster [[ord::get_db] findMaster $master]
        }
        estimate_parasitics -global_routing
        set offset 0.0
        foreach corner_scene {slow fast} {
            set mean [lindex [dict get [partition_latencies $corner_scene] $name] 2]
            set offset [expr {max($offset, abs($mean - $top_mean($corner_scene)))}]
            if {[info exists strip_mean($name,$corner_scene)]} {
                set offset [expr {max($offset, abs($mean - $strip_mean($name,$corner_scene)))}]
            }
        }
        if {$best eq "" || $offset < [lindex $best 0]} {
            set best [list $offset $choice]
        }
    }
    foreach buffer $buffers master [lindex $best 1] {
        $buffer swapMaster [[ord::get_db] findMaster $master]
    }
    dict set fine $name [join [lindex $best 1] +]
    puts [format "cts: %s last delay buffers %s, within %.1f ps of the top's and its strip's means at SS and FF" $name \
        [join [lindex $best 1] ", "] [lindex $best 0]]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set now [latencies]

dict for {name span} [partition_latencies $scene] {
    puts [format "cts: %s registers at %.1f ps, %.1f ps with %d delay buffers (last two %s), clock pin at %.1f ps" $name \
        [dict get $before $name] [lindex $span 2] [expr {[dict exists $added $name] ? [dict get $added $name] : 0}] \
        [expr {[dict exists $fine $name] ? [dict get $fine $name] : "none"}] [lindex $span 3]]
}
set spread [lmap {name mean} $now { expr {$mean - $target} }]
puts [format "cts: every branch and partition within %.1f to %.1f ps of the target, %d delay buffers of %s" \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] [tcl::mathop::+ 0 {*}[dict values $added]] \
    $latency_buffer]

# -----------------------------------------------------------------------------
# SRAM clocks ahead of the registers
# -----------------------------------------------------------------------------

# A register's write into an SRAM must hold 50 ps past the SRAM's clock, so
# each SRAM's clock buffer moves up its branch, through tree and delay
# buffers, to the latest net from which the SRAM still sees the clock no
# earlier than sram_clock_lead_ps before the mean of the top's registers,
# which launch the writes. The earliest top register is a poor mark: one
# early branch sets it, up to 40 ps before the mean. The skew cap counts the
# SRAMs as well, and lies about 90 ps after the partitions' SRAMs.
set top_latencies [lmap pin [top_registers] { mid_arrival $pin $scene }]
set earliest [expr {[tcl::mathop::+ {*}$top_latencies] / [llength $top_latencies]}]
set sram_target [expr {$earliest - $sram_clock_lead_ps}]

proc feeding_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match $::tap_pattern [$inst getName]] || [string match $::gate_tap_pattern [$inst getName]]} {
        return NULL
    }
    return [[$inst findITerm A] getNet]
}

global_route -start_incremental
dict for {name net_name} $sram_clocks {
    set buffer [$block findInst ${name}_clock_leaf]
    set input [$buffer findITerm A]
    set net [$input getNet]
    set driver [$net getFirstOutput]
    set now [mid_arrival [get_pins $name/clk] $scene]
    set offset [expr {$now - [mid_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $scene]}]
    set choice $net
    set levels 0
    for {set level 1} {$level <= $sram_clock_levels} {incr level} {
        set net [feeding_net $net]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        set at [mid_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $scene]
        if {$at + $offset < $sram_target} break
        set choice $net
        set levels $level
    }
    $input disconnect
    $input connect $choice
    puts [format "cts: %s clocked %d levels up its branch, from %.1f ps" $name $levels $now]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
dict for {name net_name} $sram_clocks {
    puts [format "cts: %s clock at %.1f ps against the top registers' mean at %.1f ps" $name \
        [mid_arrival [get_pins $name/clk] $scene] $earliest]
}

check_placement
save_stage 4_4_tree

# -----------------------------------------------------------------------------
# Scan chains by clock leaf
# -----------------------------------------------------------------------------

global_route -start_incremental
source $::env(FLOW_DIR)/scan_order.tcl
global_route -end_incremental
estimate_parasitics -global_routing
save_stage 4_5_scan

# -----------------------------------------------------------------------------
# Repair at the slow and fast corners
# -----------------------------------------------------------------------------

proc report_corners {stage} {
    foreach scene [sta::scenes] {
        puts [format "%s: %s worst setup slack %.1f ps, worst hold slack %.1f ps, setup TNS %.1f ps" $stage [$scene name] \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
    }
}

report_corners "cts: before repair"
source $::env(FLOW_DIR)/hold_classes.tcl
file delete $reports/4_cts_hold.classes
report_hold_classes tree $hold_margin_ps $reports/4_cts_hold.classes
save_hold_endpoints $reports/4_cts_hold.endpoints
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps
report_hold_classes setup $hold_margin_ps $reports/4_cts_hold.classes
repair_hold $hold_margin_ps
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_corners "cts: after repair"
report_hold_buffers cts hold* $reports/4_cts_hold.classes

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_top_clock cts $reports/4_cts_clock.rpt
file delete $reports/4_cts_skew.rpt
foreach item [sta::scenes] {
    report_clock_skew -scenes [$item name] -digits 1 >> $reports/4_cts_skew.rpt
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/4_cts_hold.rpt

save_stage 4_cts
