# =============================================================================
# threshold_top.tcl   Buffered threshold route to the strip registers
# =============================================================================

source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    string match INV* [[$inst getMaster] getName]
}

# -----------------------------------------------------------------------------
# Strip inputs of the threshold
# -----------------------------------------------------------------------------

# Each strip register takes the root's bit through its reset gate, or
# straight on D. The walk back from a pin passes buffers, which are noted
# for removal, and inverters, which are logic and stay, and ends at the
# first other cell. The input that ends at a root register is the one to
# drive.
proc walk_back {iterm} {
    set buffers {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[is_buffer $inst]} {
            lappend buffers $inst
        } elseif {![is_inverter $inst]} {
            return [list $inst $buffers]
        }
        set net [[$inst findITerm A] getNet]
    }
    list NULL $buffers
}

proc is_root {inst} {
    global threshold_source
    expr {$inst ne "NULL" && [string match $threshold_source [$inst getName]]}
}

set inputs {}
set repair_buffers {}
set registers 0
foreach inst [$block getInsts] {
    if {![string match $threshold_sinks [$inst getName]]} continue
    incr registers
    set data [$inst findITerm D]
    lassign [walk_back $data] gate buffers
    lappend repair_buffers {*}$buffers
    if {[is_root $gate]} {
        lappend inputs $data
        continue
    }
    set found 0
    if {$gate ne "NULL"} {
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [walk_back $iterm] start buffers
            if {[is_root $start]} {
                lappend inputs $iterm
                lappend repair_buffers {*}$buffers
                set found 1
                break
            }
        }
    }
    if {!$found} {
        error "threshold: [$inst getName] has no input that leads back to $threshold_source"
    }
}
set repair_buffers [lsort -unique $repair_buffers]
puts "threshold: $registers strip registers, [llength $repair_buffers] placement buffers on their inputs"

if {[llength $repair_buffers] > 0} {
    remove_buffers [lmap inst $repair_buffers { $inst getName }]
}

# -----------------------------------------------------------------------------
# Repeater chains
# -----------------------------------------------------------------------------

# The inputs fed by one net form one chain, which starts at the root and
# visits the strip registers nearest first. Each repeater stands beside the
# reset gate that it feeds and drives the next one, with extra repeaters
# where two stops lie further apart than a hop.
set chains {}
foreach iterm $inputs {
    dict lappend chains [[$iterm getNet] getName] $iterm
}

set repeaters {}
set chain_nets {}
set count 0
proc add_repeater {loads location} {
    global threshold_buffer repeaters chain_nets count
    incr count
    set pins [lmap iterm $loads { sta::db_to_sta_pin $iterm }]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $threshold_buffer -load_pins $pins \
        -location $location -buffer_name threshold_repeater_$count -net_name threshold_net_$count]]
    lappend repeaters $buffer
    lappend chain_nets [[[$buffer findITerm Y] getNet] getName]
    return $buffer
}

# Repeaters toward a stop from the last one, one for every hop of distance
proc add_hops {loads from to} {
    global threshold_hop_um
    set steps [expr {int(ceil([distance $from $to] / $threshold_hop_um)) - 1}]
    for {set step $steps} {$step > 0} {incr step -1} {
        set share [expr {double($step) / ($steps + 1)}]
        set location [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
                           [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
        set hop [add_repeater $loads $location]
        set loads [list [$hop findITerm A]]
    }
    return $loads
}

dict for {net_name stops} $chains {
    set source [centre [[[$block findNet $net_name] getFirstOutput] getInst]]
    set stops [lsort -real -index 1 [lmap iterm $stops {
        list $iterm [distance $source [centre [$iterm getInst]]]
    }]]

    set loads {}
    set next {}
    foreach stop [lreverse $stops] {
        set iterm [lindex $stop 0]
        set here [centre [$iterm getInst]]
        if {$next ne ""} {
            set loads [add_hops $loads $here $next]
        }
        set repeater [add_repeater [concat [list $iterm] $loads] $here]
        set loads [list [$repeater findITerm A]]
        set next $here
    }
    add_hops $loads $source $next
}
puts "threshold: [dict size $chains] chains, [llength $repeaters] repeaters of $threshold_buffer"

detailed_placement
check_placement

# The chains are final: later repair keeps them, and the router takes their
# nets on the upper layers where it can.
foreach repeater $repeaters {
    set_dont_touch [$repeater getName]
}
foreach net $chain_nets {
    set_dont_touch $net
}
if {[llength [info procs route_on_layers]] > 0} {
    route_on_layers $chain_nets $threshold_layers
} else {
    puts "threshold: the router takes no layers for single nets, the chains keep the stock range"
}

# -----------------------------------------------------------------------------
# Repair and timing
# -----------------------------------------------------------------------------

# The placement buffers that went also served the root's other loads in the
# heap, so slew and load are repaired again around the chains.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement
set roots [get_cells $threshold_source]
set ends [get_pins $threshold_sinks/D]
set path [find_timing_paths -from $roots -to $ends -path_delay max -group_path_count 1 -sort_by_slack]
puts [format "threshold: worst strip register %s, arrival %.1f ps, slack %.1f ps" \
    [get_full_name [get_property $path endpoint]] [get_property $path arrival] [get_property $path slack]]
report_checks -from $roots -to $ends -path_delay max -fields {slew capacitance fanout} -digits 1 \
    > $out_dir/reports/4_2_threshold.rpt

save_stage 4_2_threshold
