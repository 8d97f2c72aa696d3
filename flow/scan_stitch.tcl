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

set chains {}
dict for {port chain_list} $scan_chain_ports {
    if {![dict exists $flops $port]} {
        error "scan: no flip-flops on clock $port"
    }
    set cells [lsort -real -index 1 [dict get $flops $port]]
    set count [llength $chain_list]
    set total [llength $cells]
    set start 0
    for {set k 0} {$k < $count} {incr k} {
        set size [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
        set slice [lrange $cells $start [expr {$start + $size - 1}]]
        incr start $size
        set half [expr {$size / 2}]
        set west [lrange $slice 0 [expr {$half - 1}]]
        set east [lrange $slice $half end]
        set order [concat [serpentine $west $scan_band_um 1] [serpentine $east $scan_band_um 0]]
        dict set chains [lindex $chain_list $k] [lmap cell $order { lindex $cell 0 }]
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

set summary [open $out_dir/scan_chains.txt w]
set listing [open $out_dir/scan_chains.tsv w]
puts $summary [format "%-6s %-7s %s" chain length inverting]
puts $listing "chain\tposition\tinstance"

dict for {chain members} $chains {
    set head [$block findBTerm "scan_in\[$chain\]"]
    set tail [$block findBTerm "scan_out\[$chain\]"]
    if {$head eq "NULL" || $tail eq "NULL"} {
        error "scan: ports of chain $chain missing"
    }
    set net [$head getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$head getName]]
        $head connect $net
    }
    set position 0
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
        puts $listing "$chain\t$position\t[$inst getName]"
        incr position
    }

    # The port keeps the buffer that synthesis gave it, else gets a new one.
    set port_net [$tail getNet]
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
    puts $summary [format "%-6s %-7d %s" $chain [llength $members] [expr {[llength $members] % 2 ? "yes" : "no"}]]
    puts "scan: chain $chain, [llength $members] flip-flops, [expr {[llength $members] % 2 ? "inverting" : "not inverting"}]"
}
close $summary
close $listing

global_connect
save_stage 3_1_stitch
