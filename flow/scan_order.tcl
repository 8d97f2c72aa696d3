# =============================================================================
# scan_order.tcl   Scan chains reordered by clock leaf after the tree
# =============================================================================

# The chains were stitched by location before any tree stood, so a hop often
# joins flip-flops on different leaves or behind different clock gates. Such
# a hop pays hold for the clock path that its ends do not share, derated both
# ways. Each chain keeps its members, ends and length, and takes them leaf by
# leaf: leaves of one parent stay together, and the order of leaves and of
# flip-flops in a leaf follows the order from the stitch, so wires stay short.

set block [ord::get_db_block]

# Synthesis and repair may have put buffers or inverter pairs between a
# flip-flop and the next scan input. Chains are therefore traced through
# buffers and inverters, and stitched again straight from QN, which carries
# the same value.
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# First scan input reached from a net through repeaters
proc next_scan_input {net} {
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                return $iterm
            }
            if {[is_repeater $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return NULL
}

# The repeater input, reached from NET through repeaters, from which
# single-load repeaters lead to the scan output. It moves to the chain's new
# last flip-flop.
proc tail_input {net chain} {
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} continue
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend nets $output
            while {$output ne "NULL"} {
                foreach bterm [$output getBTerms] {
                    if {[$bterm getName] eq "scan_out\[$chain\]"} {
                        return $iterm
                    }
                }
                set loads [lmap load [$output getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
                if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} break
                set output [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
        }
    }
    return NULL
}

# Net of the chain's start: the scan input, or the scan output pin of the
# partition that comes before the top's own flip-flops
proc chain_start_net {chain} {
    global block scan_chain_heads
    if {[dict exists $scan_chain_heads $chain]} {
        lassign [split [dict get $scan_chain_heads $chain] /] inst_name pin_name
        return [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    }
    return [[$block findBTerm "scan_in\[$chain\]"] getNet]
}

proc leaf_of {inst} {
    [[$inst findITerm CLK] getNet] getName
}

proc parent_of {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
        set input [[$driver getInst] findITerm CLK]
    }
    return [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "" : [[$input getNet] getName]}]
}

# -----------------------------------------------------------------------------
# Chains as stitched
# -----------------------------------------------------------------------------

set partners {}
foreach {first second} $scan_pairs {
    lappend partners $second
}

set chain_ids {}
dict for {port ids} $scan_chain_ports {
    lappend chain_ids {*}$ids
}

set removed_repeaters 0
set order_report [open $out_dir/reports/4_scan_order.rpt w]
puts $order_report [format "%-6s %7s %13s %12s %13s %12s" chain length "leaves before" "hops before" "leaves after" "hops after"]
set listing [open $out_dir/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance"

foreach chain $chain_ids {
    set first [next_scan_input [chain_start_net $chain]]
    if {$first eq "NULL"} {
        error "scan: chain $chain has no flip-flop"
    }
    set head [$first getNet]
    set members {}
    set sink $first
    while {$sink ne "NULL"} {
        set inst [$sink getInst]
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
        set sink [next_scan_input $net]
    }
    set tail [tail_input $net $chain]
    if {$tail eq "NULL"} {
        error "scan: chain $chain does not reach scan_out\[$chain\]"
    }

    # A synchronizer's second stage moves with its first stage.
    set units {}
    set position 0
    foreach inst $members {
        set is_second 0
        foreach second $partners {
            if {[string first $second [$inst getName]] >= 0 && [llength $units] > 0} {
                set is_second 1
            }
        }
        if {$is_second} {
            set last [lindex $units end]
            lset units end [list [lindex $last 0] [concat [lindex $last 1] [list $inst]]]
        } else {
            lappend units [list $position [list $inst]]
        }
        incr position
    }

    # Mean stitch position of each leaf and parent
    foreach unit $units {
        lassign $unit position insts
        set first [lindex $insts 0]
        dict lappend leaf_positions($chain) [leaf_of $first] $position
        dict lappend parent_positions($chain) [parent_of $first] $position
    }
    set keyed {}
    foreach unit $units {
        lassign $unit position insts
        set first [lindex $insts 0]
        set leaf_list [dict get $leaf_positions($chain) [leaf_of $first]]
        set parent_list [dict get $parent_positions($chain) [parent_of $first]]
        lappend keyed [list [expr {[tcl::mathop::+ {*}$parent_list] / double([llength $parent_list])}] \
            [expr {[tcl::mathop::+ {*}$leaf_list] / double([llength $leaf_list])}] $position $insts]
    }
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -real -index 0 $keyed]
    set ordered {}
    foreach item $keyed {
        lappend ordered {*}[lindex $item 3]
    }

    # Hops between leaves, before and after
    set hops_before 0
    set hops_after 0
    for {set k 1} {$k < [llength $members]} {incr k} {
        if {[leaf_of [lindex $members $k]] ne [leaf_of [lindex $members [expr {$k - 1}]]]} {
            incr hops_before
        }
        if {[leaf_of [lindex $ordered $k]] ne [leaf_of [lindex $ordered [expr {$k - 1}]]]} {
            incr hops_after
        }
    }

    # Stitch again
    set dropped {}
    foreach inst $members {
        set net [[$inst findITerm SI] getNet]
        [$inst findITerm SI] disconnect
        if {$net ne $head} {
            lappend dropped $net
        }
    }
    $tail disconnect
    set net $head
    set position 0
    foreach inst $ordered {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        puts $listing "$chain\t$position\t[$inst getName]"
        incr position
    }
    $tail connect $net

    # Repeaters that fed only scan inputs drive nothing now.
    while {[llength $dropped] > 0} {
        set net [lindex $dropped 0]
        set dropped [lrange $dropped 1 end]
        if {[llength [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]] > 0
                || [llength [$net getBTerms]] > 0} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
        set input [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr removed_repeaters
        if {$input ne "NULL"} {
            lappend dropped $input
        }
    }

    set leaves [llength [dict keys $leaf_positions($chain)]]
    puts $order_report [format "%-6s %7d %13d %12d %13d %12d" $chain [llength $members] $leaves $hops_before $leaves $hops_after]
    puts "scan: chain $chain, [llength $members] flip-flops on $leaves leaves, $hops_before hops between leaves before, $hops_after after"
}
close $listing
close $order_report
puts "scan: $removed_repeaters repeaters that fed only scan inputs removed"
detailed_placement
check_placement
