# =============================================================================
# scan_stitch.tcl   Scan chains stitched by location after placement
# =============================================================================

source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# First placement
# -----------------------------------------------------------------------------

global_placement -density $place_density

# -----------------------------------------------------------------------------
# Scan flip-flops by clock
# -----------------------------------------------------------------------------

# The clock of a flip-flop is the port reached backwards through buffers,
# inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        error "scan: no clock port found for [$inst getName]"
    }
    set box [$inst getBBox]
    dict lappend flops $port [list $inst \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Every chain takes an equal share of its clock's flops, sorted by x into
# slices. In its slice a chain climbs the west half and comes back down the
# east half, row band by row band, so that it starts and ends at the south
# edge where the scan pins stand.
proc serpentine {cells band ascending} {
    set bands {}
    foreach cell $cells {
        dict lappend bands [expr {int(floor([lindex $cell 2] / $band))}] $cell
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$ascending} {
        set keys [lreverse $keys]
    }
    set order {}
    set eastward 1
    foreach key $keys {
        set row [lsort -real -index 1 [dict get $bands $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}

# A synchronizer's first stage may feed nothing but its second stage, so the
# second stage follows it in the chain and the pair moves as one.
set second_stages {}
foreach {first second} $scan_pairs {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first $first $name] < 0} continue
        set partner [$block findInst [string map [list $first $second] $name]]
        if {$partner ne "NULL" && [string match SDFH* [[$partner getMaster] getName]]} {
            dict set second_stages $name $partner
        }
    }
}
set partners [lmap inst [dict values $second_stages] { $inst getName }]

proc expand {cells} {
    global second_stages
    set order {}
    foreach cell $cells {
        set inst [lindex $cell 0]
        lappend order $inst
        if {[dict exists $second_stages [$inst getName]]} {
            lappend order [dict get $second_stages [$inst getName]]
        }
    }
    return $order
}

proc weight {cell} {
    global second_stages
    expr {[dict exists $second_stages [[lindex $cell 0] getName]] ? 2 : 1}
}

set chains {}
dict for {port chain_list} $scan_chain_ports {
    if {![dict exists $flops $port]} {
        error "scan: no flip-flops on clock $port"
    }
    set cells [lsort -real -index 1 [dict get $flops $port]]
    set cells [lmap cell $cells {
        if {[[lindex $cell 0] getName] in $partners} continue
        set cell
    }]
    set remaining [tcl::mathop::+ 0 {*}[lmap cell $cells { weight $cell }]]
    set count [llength $chain_list]
    for {set k 0} {$k < $count} {incr k} {
        set size [expr {round(double($remaining) / ($count - $k))}]
        set slice {}
        set taken 0
        while {[llength $cells] > 0 && ($taken < $size || $k == $count - 1)} {
            set cell [lindex $cells 0]
            set cells [lrange $cells 1 end]
            lappend slice $cell
            incr taken [weight $cell]
        }
        incr remaining -$taken
        set half [expr {[llength $slice] / 2}]
        set west [lrange $slice 0 [expr {$half - 1}]]
        set east [lrange $slice $half end]
        set order [concat [serpentine $west $scan_band_um 1] [serpentine $east $scan_band_um 0]]
        dict set chains [lindex $chain_list $k] [expand $order]
    }
    dict unset flops $port
}
if {[dict size $flops] > 0} {
    error "scan: flip-flops on clocks without chains: [dict keys $flops]"
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# At the top a chain first runs through the partitions, one after another,
# so its scan input sees their flip-flops as well as the top's own.
set partition_chains {}
if {[info exists partition_master] && [file exists $::env(PARTITION_VIEWS)/${partition_master}_scan_chains.txt]} {
    set handle [open $::env(PARTITION_VIEWS)/${partition_master}_scan_chains.txt]
    foreach line [lrange [split [string trim [read $handle]] "\n"] 1 end] {
        lassign $line chain length
        dict set partition_chains $chain $length
    }
    close $handle
}

set summary [open $out_dir/scan_chains.txt w]
set listing [open $out_dir/scan_chains.tsv w]
puts $summary [format "%-6s %-7s %-10s %-13s %s" chain length inverting length_in_all inverting_in_all]
puts $listing "chain\tposition\tinstance"

# A chain starts at its scan input, or where the settings name a pin, at the
# scan output of the partition before it. The RTL may join that pin straight
# to the scan output port, which then leaves the net for the chain's end.
proc chain_head {chain} {
    global block scan_chain_heads
    if {[dict exists $scan_chain_heads $chain]} {
        lassign [split [dict get $scan_chain_heads $chain] /] inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "scan: no instance $inst_name for chain $chain"
        }
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${inst_name}_$pin_name"]
            $iterm connect $net
        }
        foreach bterm [$net getBTerms] {
            $bterm disconnect
            $bterm connect [odb::dbNet_create $block "[$bterm getName]_chain"]
        }
        return $net
    }
    set head [$block findBTerm "scan_in\[$chain\]"]
    if {$head eq "NULL"} {
        error "scan: no scan input for chain $chain"
    }
    set net [$head getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$head getName]]
        $head connect $net
    }
    return $net
}

dict for {chain members} $chains {
    set tail [$block findBTerm "scan_out\[$chain\]"]
    if {$tail eq "NULL"} {
        error "scan: no scan output for chain $chain"
    }
    set net [chain_head $chain]
    set position 0
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
        puts $listing "$chain\t$position\t[$inst getName]"
        incr position
    }

    # The port keeps the buffer that synthesis gave it, else gets a new one.
    set port_net [$tail getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "[$tail getName]_chain"]
        $tail connect $port_net
    }
    set driver [$port_net getFirstOutput]
    set port_buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$port_buffer ne "NULL" && [string match BUF* [[$port_buffer getMaster] getName]]
            && [[$port_buffer findITerm A] getNet] eq "NULL"} {
        [$port_buffer findITerm A] connect $net
    } elseif {$driver eq "NULL"} {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    } else {
        error "scan: scan_out\[$chain\] is still driven by [$port_buffer getName]"
    }
    set own [llength $members]
    set all $own
    if {[dict exists $scan_chain_heads $chain] && [dict exists $partition_chains $chain]} {
        set all [expr {$own + $partition_count * [dict get $partition_chains $chain]}]
    }
    puts $summary [format "%-6s %-7d %-10s %-13d %s" $chain $own [expr {$own % 2 ? "yes" : "no"}] \
        $all [expr {$all % 2 ? "yes" : "no"}]]
    puts "scan: chain $chain, [llength $members] flip-flops, [expr {[llength $members] % 2 ? "inverting" : "not inverting"}]"
}
close $summary
close $listing

global_connect
save_stage 3_1_stitch
