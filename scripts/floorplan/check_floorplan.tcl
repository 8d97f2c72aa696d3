# =============================================================================
# check_floorplan.tcl   Placed design held to the floorplan and scan plan
# =============================================================================

set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set kit_dir  $::env(KIT_DIR)
set def_file $::env(CHECK_DEF)

source flow/settings/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [split [string trim [exec cat $kit_dir/cells_lef.txt]] "\n"] {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
if {[info exists partition_master]} {
    read_lef $::env(PARTITION_VIEWS)/$partition_master.lef
}
read_def $def_file

# A test case may change the design before it is checked.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok text} {
    global failures
    if {$ok} {
        puts [format "floorplan: %-12s pass  %s" $name $text]
    } else {
        puts [format "floorplan: %-12s FAIL  %s" $name $text]
        incr failures
    }
}

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

set die [$block getDieArea]
set core [$block getCoreArea]

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

# The flow's settings must agree with the limits, and no pin or supply wire
# may stand above them.
set limits [exec cat signoff/$level.limits.toml]
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer
result layers [expr {$max_signal_layer eq $limit_layer}] \
    "signal layers $min_signal_layer to $max_signal_layer, limit $limit_layer"

set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set supply_level [[$tech findLayer $limit_supply_layer] getRoutingLevel]
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                dict set supply_pins [$layer getName] 1
            } elseif {[$layer getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
result pin_layers [expr {[llength $high_pins] == 0}] \
    "[llength $high_pins] signal pins above $max_signal_layer [lrange $high_pins 0 4]"
result supply_pins [expr {[dict keys $supply_pins] eq [list $supply_pin_layer]}] \
    "supply pins on [dict keys $supply_pins], planned $supply_pin_layer"

set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
                incr high_wires
            }
        }
    }
}
result grid_layers [expr {$high_wires == 0}] "$high_wires supply shapes above $limit_supply_layer"

# -----------------------------------------------------------------------------
# Utilization and keep-outs
# -----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![regexp {^(FILL|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set measured [expr {$cell_area / ($core_area - $macro_area)}]
set text [format "%.1f%% outside the macros, %.1f%% with them" \
    [expr {100 * $measured}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
if {[info exists utilization]} {
    result utilization [expr {abs($measured - $utilization) <= $utilization_tolerance}] \
        [format "%s (target %.0f%% within %.0f)" $text [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
} else {
    result utilization 1 "$text (no target at this level)"
}

# Each macro keeps its halo free of cells: a partition its own, an SRAM the
# SRAMs'.
set intruders {}
foreach macro $macros {
    if {[info exists partition_master] && [[$macro getMaster] getName] eq $partition_master} {
        set halo_x [expr {round($partition_halo_x_um * $dbu) - 1}]
        set halo_y [expr {round($partition_halo_y_um * $dbu) - 1}]
    } else {
        set halo_x [expr {round($sram_halo_x_um * $dbu) - 1}]
        set halo_y [expr {round($sram_halo_y_um * $dbu) - 1}]
    }
    set keep [$macro getBBox]
    foreach inst $cells {
        set box [$inst getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
                && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            lappend intruders [$inst getName]
        }
    }
}
result keep_outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within the halo of a macro [lrange $intruders 0 4]"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc pin_box {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        return {}
    }
    set box [$bterm getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc pin_side {name} {
    global die
    set box [pin_box $name]
    if {$box eq ""} {
        return none
    }
    lassign $box x0 y0 x1 y1
    if {$y1 == [$die yMax]} { return north }
    if {$y0 == [$die yMin]} { return south }
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    return inside
}

proc pin_x {name} {
    lassign [pin_box $name] x0 y0 x1 y1
    expr {($x0 + $x1) / 2.0}
}

proc bus {pattern} {
    global block
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set index 0
        regexp {\[([0-9]+)\]$} $name -> index
        lappend bits [list $index $name]
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# Pins of one group stand on one side, within [low, high] microns of x, and
# in bit order from west to east.
proc check_pins {label names side low high} {
    global dbu
    set wrong {}
    set disorder {}
    set last -1
    foreach name $names {
        set x [pin_x $name]
        if {[pin_side $name] ne $side || $x < $low * $dbu || $x > $high * $dbu} {
            lappend wrong $name
        }
        if {$x < $last} {
            lappend disorder $name
        }
        set last $x
    }
    result pins [expr {[llength $names] > 0 && [llength $wrong] == 0 && [llength $disorder] == 0}] \
        [format "%s: %d pins on the %s edge within %.1f to %.1f um, %d elsewhere %s, %d out of order %s" \
            $label [llength $names] $side $low $high [llength $wrong] [lrange $wrong 0 3] \
            [llength $disorder] [lrange $disorder 0 3]]
}

# -----------------------------------------------------------------------------
# Partition floorplan
# -----------------------------------------------------------------------------

if {$level eq "sfr_pipe"} {
    set rows {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq $sram_master && [regexp {row[^0-9]*([0-9]+)} [$macro getName] -> row]} {
            dict set rows $row $macro
        }
    }
    result sram_count [expr {[dict size $rows] == $sketch_rows}] "[dict size $rows] rows of $sketch_rows"

    set west_edge [$core xMin]
    set problems {}
    for {set row 0} {$row < $sketch_rows && [dict exists $rows $row]} {incr row} {
        set macro [dict get $rows $row]
        set box [$macro getBBox]
        set orient [$macro getOrient]
        set planned [expr {$row % 2 == 0 && $row < $sketch_rows - 1 ? "MY" : "R0"}]
        if {$orient ne $planned} {
            lappend problems "row $row is $orient, planned $planned"
        }
        if {[$box xMin] < $west_edge} {
            lappend problems "row $row is not east of row [expr {$row - 1}]"
        }
        set west_edge [$box xMax]
        if {$row == 0 && [$box xMin] != [$core xMin]} {
            lappend problems "row 0 is not at the west edge of the core"
        }
        if {$row == $sketch_rows - 1 && [$box xMax] != [$core xMax]} {
            lappend problems "row $row is not flush with the east edge of the core"
        }
    }
    result sram_rows [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join $problems "; "] : "west to east, pairs facing their channels"}]

    set edges [lsort -integer -index 0 [lmap macro [dict values $rows] {
        list [[$macro getBBox] xMin] [[$macro getBBox] xMax]
    }]]
    set channel_low {}
    set channel_high {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set width [um [expr {[lindex $right 0] - [lindex $left 1]}]]
        if {$width < 1.0} continue
        result channel [expr {abs($width - $channel_um) < 0.5}] \
            [format "%.2f um between SRAMs at %.1f and %.1f um, planned %.1f" \
                $width [um [lindex $left 1]] [um [lindex $right 0]] $channel_um]
        lappend channel_low [um [lindex $left 1]]
        lappend channel_high [um [lindex $right 0]]
    }

    set north [concat [bus desc_valid] [bus desc_data*] [bus desc_ready]]
    check_pins descriptor $north north [lindex $channel_low 0] [lindex $channel_high end]
    set outside {}
    foreach name $north {
        set x [um [pin_x $name]]
        set inside 0
        foreach low $channel_low high $channel_high {
            if {$x >= $low && $x <= $high} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend outside $name
        }
    }
    result pins [expr {[llength $outside] == 0}] "descriptor: [llength $outside] pins not above a channel [lrange $outside 0 3]"

    set centre [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
    set reach $south_pin_reach_um
    set south {}
    foreach group {scan_in* scan_en scan_out* cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rvalid cfg_rdata*
                   thresh_rank* epoch_start rst_n clk cand_credit cand_valid cand_data*} {
        lappend south {*}[bus $group]
    }
    check_pins "south ports" $south south [expr {$centre - $reach}] [expr {$centre + $reach}]
    set clock_offset [expr {abs([um [pin_x clk]] - $centre)}]
    result clock_pin [expr {$clock_offset < 0.5}] [format "clk %.2f um from the centre of the south edge" $clock_offset]
}

# -----------------------------------------------------------------------------
# Top floorplan
# -----------------------------------------------------------------------------

if {$level eq "sfr_top"} {
    set partitions {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq $partition_master && [regexp {([0-9]+)} [$macro getName] -> number]} {
            dict set partitions $number $macro
        }
    }
    set problems {}
    set last_east -1
    for {set number 0} {$number < $partition_count} {incr number} {
        if {![dict exists $partitions $number]} {
            lappend problems "partition $number missing"
            continue
        }
        set box [[dict get $partitions $number] getBBox]
        if {[[dict get $partitions $number] getOrient] ne "R0"} {
            lappend problems "partition $number is [[dict get $partitions $number] getOrient]"
        }
        if {$last_east >= 0} {
            set channel [um [expr {[$box xMin] - $last_east}]]
            if {$channel > $partition_channel_um + 2.0 || $channel < 0} {
                lappend problems [format "channel west of partition %d is %.2f um" $number $channel]
            }
        }
        set last_east [$box xMax]
    }
    result partitions [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join $problems "; "] : "$partition_count in a row, R0, channels at most [expr {$partition_channel_um + 2.0}] um"}]

    set channel_cells 0
    for {set number 0} {$number + 1 < $partition_count} {incr number} {
        set west [[[dict get $partitions $number] getBBox] xMax]
        set east [[[dict get $partitions [expr {$number + 1}]] getBBox] xMin]
        set low [[[dict get $partitions $number] getBBox] yMin]
        set high [[[dict get $partitions $number] getBBox] yMax]
        foreach inst $cells {
            set box [$inst getBBox]
            if {[$box xMax] > $west && [$box xMin] < $east && [$box yMax] > $low && [$box yMin] < $high} {
                incr channel_cells
            }
        }
    }
    result channels [expr {$channel_cells == 0}] "$channel_cells cells in the plain channels"

    for {set number 0} {$number < $partition_count && [dict exists $partitions $number]} {incr number} {
        set box [[dict get $partitions $number] getBBox]
        set names [concat [bus desc${number}_valid] [bus desc${number}_data*] [bus desc${number}_ready]]
        check_pins "desc$number" $names north [um [$box xMin]] [um [$box xMax]]
    }
    set east_pins [concat [bus exp_valid] [bus exp_data*] [bus exp_ready]]
    set wrong [lsearch -all -inline -not [lmap name $east_pins { expr {[pin_side $name] eq "east" ? "" : $name} }] {}]
    result pins [expr {[llength $east_pins] > 0 && [llength $wrong] == 0}] \
        "export: [llength $east_pins] pins, [llength $wrong] off the east edge [lrange $wrong 0 3]"

    set corner_x [expr {[um [$die dx]] / 4.0}]
    set corner_y [expr {[um [$die dy]] / 2.0}]
    set wrong {}
    foreach name [concat {clk rst_n reg_clk reg_rst_n} [bus csr_*]] {
        lassign [pin_box $name] x0 y0 x1 y1
        if {[pin_side $name] ni {south west} || [um $x0] > $corner_x || [um $y0] > $corner_y} {
            lappend wrong $name
        }
    }
    result pins [expr {[llength $wrong] == 0}] "clocks, resets and register port: [llength $wrong] away from the southwest corner [lrange $wrong 0 3]"

    set half [expr {[um [$die dx]] / 2.0}]
    set wrong {}
    foreach name [concat [bus scan_en] [bus test_mode] [bus scan_in*] [bus scan_out*]] {
        if {[pin_side $name] ne "south" || [um [pin_x $name]] > $half} {
            lappend wrong $name
        }
    }
    result pins [expr {[llength $wrong] == 0}] "scan: [llength $wrong] off the west half of the south edge [lrange $wrong 0 3]"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Each chain is traced back from its scan output through buffers and
# inverters, flip-flop by flip-flop, to its scan input.
proc driver_of {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        return {}
    }
    list pin $iterm
}

proc trace_back {net} {
    set inversions 0
    while 1 {
        set driver [driver_of $net]
        if {[lindex $driver 0] ne "pin"} {
            return [list $driver $inversions]
        }
        set inst [[lindex $driver 1] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } else {
            return [list $driver $inversions]
        }
    }
}

# The clock of a flip-flop is the input port reached backwards through
# buffers, inverters and clock gates.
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

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set chain_problems {}
set parities {}
set lengths {}
set spreads {}
dict for {clock chain_list} $scan_chain_ports {
    set domain_lengths {}
    foreach chain $chain_list {
        set tail [$block findBTerm "scan_out\[$chain\]"]
        set head "scan_in\[$chain\]"
        if {$tail eq "NULL"} {
            lappend chain_problems "chain $chain has no scan output"
            continue
        }
        set net [$tail getNet]
        set length 0
        set inversions 0
        while 1 {
            lassign [trace_back $net] driver count
            incr inversions $count
            if {[lindex $driver 0] eq "port"} {
                if {[lindex $driver 1] ne $head} {
                    lappend chain_problems "chain $chain starts at [lindex $driver 1]"
                }
                break
            }
            if {[lindex $driver 0] eq "pin" && [dict exists $scan_chain_heads $chain]
                    && "[[[lindex $driver 1] getInst] getName]/[[[lindex $driver 1] getMTerm] getName]"
                        eq [dict get $scan_chain_heads $chain]} {
                break
            }
            if {$driver eq "" || ![string match SDFH* [[[[lindex $driver 1] getInst] getMaster] getName]]} {
                lappend chain_problems "chain $chain is broken after $length flip-flops"
                break
            }
            set inst [[lindex $driver 1] getInst]
            if {![dict exists $scan_flops [$inst getName]] || [dict get $scan_flops [$inst getName]]} {
                lappend chain_problems "chain $chain meets [$inst getName] twice or in two chains"
                break
            }
            if {[clock_port [$inst findITerm CLK]] ne $clock} {
                lappend chain_problems "chain $chain of $clock holds [$inst getName] of another clock"
                break
            }
            dict set scan_flops [$inst getName] 1
            incr length
            incr inversions
            set net [[$inst findITerm SI] getNet]
        }
        lappend domain_lengths $length
        lappend lengths $length
        dict set parities $chain [expr {$inversions % 2}]
    }
    if {[llength $domain_lengths] > 0} {
        lappend spreads [expr {[tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths]}]
    }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
set spread [expr {[llength $spreads] ? [tcl::mathfunc::max {*}$spreads] : 0}]
result chains [expr {[llength $chain_problems] == 0 && $unchained == 0 && $spread <= 1}] \
    "lengths $lengths, longest over shortest of a clock $spread, $unchained scan flip-flops outside a chain [lrange $chain_problems 0 3]"

# Scan enable reaches every scan flip-flop through a tree of buffers and
# inverter pairs, no net of it driving more than the planned fanout. Clock
# gates may take their test enable from elsewhere.
set enable_pins [dict size $scan_flops]
set reached 0
set inverted 0
set widest 0
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}
    }] {}]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* $master]} {
            incr reached
            incr inverted $parity
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend pending [list [[$inst findITerm Y] getNet] $parity]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            lappend pending [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
        }
    }
}
result scan_enable [expr {$reached == $enable_pins && $inverted == 0 && $widest <= $scan_enable_fanout}] \
    "$reached of $enable_pins enable pins reached, $inverted of them inverted, widest net drives $widest (at most $scan_enable_fanout)"

if {[info exists ::env(CHECK_CHAINS)] && [file exists $::env(CHECK_CHAINS)]} {
    set recorded {}
    foreach line [lrange [split [string trim [exec cat $::env(CHECK_CHAINS)]] "\n"] 1 end] {
        lassign $line chain length inverting
        dict set recorded $chain [expr {$inverting eq "yes"}]
    }
    result parity [expr {$recorded eq $parities}] "traced $parities, recorded $recorded"
}

puts "floorplan: $level [file tail $def_file]: $failures failures"
exit [expr {$failures > 0}]
