# =============================================================================
# cts.tcl   Clock tree, SRAM clock pins and timing repair
# =============================================================================

source $::env(FLOW_DIR)/open.tcl
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $out_dir/reports

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, balanced apart
# from the registers. Their clock pins are taken off the clock net here and
# joined to a leaf of the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "cts: [$inst getName] has no clock"
    }
    dict set sram_clocks [$inst getName] [$net getName]
    $iterm disconnect
}
puts "cts: [dict size $sram_clocks] SRAM clock pins taken off the clock net"

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every switching port gets a buffer of its own, which later repairs keep.
# Placement leaves a port without one where synthesis drove it straight
# into logic.
set_opt_config -keep_port_buffers 1
buffer_ports

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
    -max_skew $clock_max_skew_ps -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_um
report_cts -out_file $reports/4_cts_tree.rpt

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------

# Leaves are the nets of the tree that reach a flip-flop straight from the
# clock port through tree buffers alone, so that no clock gate stands above
# them.
proc tree_leaves {port_net} {
    set leaves {}
    set nets [list $port_net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^BUF} [$master getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr flops
            }
        }
        if {$flops > 0 && [$net getFirstOutput] ne "NULL"} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc iterm_xy {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Each SRAM takes its clock through a buffer of its own beside the pin,
# which keeps its load off the tree, from the branch of the leaf whose driver
# stands nearest the pin.
proc tree_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        return $net
    }
    return [[[$driver getInst] findITerm A] getNet]
}

set sram_branches {}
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
    # The branch stops below the clock port's net: a wire from the port to
    # an SRAM would load the whole tree.
    set branch [list $best]
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
        set parent [tree_parent [lindex $branch end]]
        if {$parent eq [lindex $branch end] || [$parent getFirstOutput] eq "NULL"} {
            break
        }
        lappend branch $parent
    }
    dict set sram_branches $name $branch

    set box [[$block findInst $name] getBBox]
    set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2.0 / $dbu ? 1 : -1}]
    regexp {row[^0-9]*([0-9]+)} $name -> row
    $iterm connect [lindex $branch 0]
    insert_buffer -buffer_cell [lindex $sram_clock_buffers 0] -load_pins [_get_pins $name/clk] \
        -location [list [expr {$pin_x + $side * $sram_clock_buffer_um}] $pin_y] \
        -buffer_name sram${row}_clock_buffer -net_name sram${row}_clock
}

# Early SRAM clocks meet the SRAMs' 50 ps hold time without hold buffers,
# but the skew cap of the whole clock counts the SRAMs too. Each SRAM tries
# every level up to sram_clock_levels above its leaf with every buffer, and
# keeps the earliest clock that comes, at the slow corner, no more than
# sram_clock_lead_ps before the earliest flip-flop. The SRAM's buffer stands
# beside the SRAM pin: placed beside the tree's driver instead, it left the
# long wire to the weaker SRAM buffer, whose latency the placement estimate
# then put 12 to 52 ps later than the routed layout did.
source $::env(FLOW_DIR)/clock_report.tcl
estimate_parasitics -placement
lassign [sink_latencies slow] flops_before
set earliest [tcl::mathfunc::min {*}$flops_before]
set target [expr {$earliest - $sram_clock_lead_ps}]
dict for {name branch} $sram_branches {
    set sram_pin [_get_pins $name/clk]
    set buffer [[[[[$block findInst $name] findITerm clk] getNet] getFirstOutput] getInst]
    set buffer_input [$buffer findITerm A]
    set choice {}
    for {set level 0} {$level < [llength $branch]} {incr level} {
        $buffer_input disconnect
        $buffer_input connect [lindex $branch $level]
        foreach master $sram_clock_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set latency [lindex [sink_latency $sram_pin slow] 0]
            if {$latency >= $target && ($choice eq "" || $latency < [lindex $choice 0])} {
                set choice [list $latency $level $master]
            }
        }
    }
    if {$choice eq ""} {
        error "cts: no clock for $name comes after [format %.1f $target] ps"
    }
    lassign $choice latency level master
    $buffer_input disconnect
    $buffer_input connect [lindex $branch $level]
    $buffer swapMaster [[ord::get_db] findMaster $master]
    puts [format "cts: %s clocked from %s by %s, %d levels above its leaf, at %.1f ps against the earliest flip-flop at %.1f ps" \
        $name [[lindex $branch $level] getName] $master $level $latency $earliest]
}
estimate_parasitics -placement
lassign [sink_latencies slow] flops_after
puts [format "cts: flip-flops %.1f to %.1f ps before the SRAM clocks, %.1f to %.1f ps after" \
    [tcl::mathfunc::min {*}$flops_before] [tcl::mathfunc::max {*}$flops_before] \
    [tcl::mathfunc::min {*}$flops_after] [tcl::mathfunc::max {*}$flops_after]]
detailed_placement
estimate_parasitics -placement
save_stage 4_1_tree

# -----------------------------------------------------------------------------
# Scan chains by clock leaf
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_order.tcl
save_stage 4_2_scan

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

# Port delays now count from the mean arrival at the registers, which the
# constraints take from the tree once this flag is set.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
read_modes
estimate_parasitics -placement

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

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin_ps
report_hold_classes setup $hold_margin_ps $reports/4_cts_hold.classes
repair_hold $hold_margin_ps
detailed_placement
check_placement
estimate_parasitics -placement
report_corners "cts: after repair"
report_hold_buffers cts hold* $reports/4_cts_hold.classes

# -----------------------------------------------------------------------------
# Insertion and skew
# -----------------------------------------------------------------------------

report_clock_spread cts $reports/4_cts_clock.rpt
foreach scene [sta::scenes] {
    report_clock_skew -scenes [$scene name] -digits 1 >> $reports/4_cts_skew.rpt
    report_clock_skew -hold -scenes [$scene name] -digits 1 >> $reports/4_cts_skew.rpt
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/4_cts_hold.rpt

save_stage 4_cts
