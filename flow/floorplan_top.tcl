# =============================================================================
# floorplan_top.tcl   Top outline, partitions, strips, SRAM column, pins
# =============================================================================

source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The die is four partitions in a row with plain channels between them, a
# strip of rows above and below, and the SRAM column at the east end.
set partition [$db findMaster $partition_master]
set partition_width [um [$partition getWidth]]
set partition_height [um [$partition getHeight]]
set partition_rows [expr {int(ceil($partition_height / $row_um))}]

set core_width [expr {$partition_count * $partition_width + ($partition_count - 1) * $partition_channel_um \
    + $partition_halo_x_um + $east_column_um}]
set core_sites [expr {int(ceil($core_width / $site_um))}]
set core_rows [expr {$south_strip_rows + $partition_rows + $north_strip_rows}]

set core_box [list $core_margin_um $core_margin_um \
    [expr {$core_margin_um + $core_sites * $site_um}] [expr {$core_margin_um + $core_rows * $row_um}]]
set die_box [list 0 0 [expr {[lindex $core_box 2] + $core_margin_um}] [expr {[lindex $core_box 3] + $core_margin_um}]]
initialize_floorplan -site asap7sc7p5t -die_area $die_box -core_area $core_box
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, partitions %.3f x %.3f um" \
    $die_x1 $die_y1 [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $partition_width $partition_height]

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# Partition N is found by its master and the first number in its name.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    if {![regexp {([0-9]+)} [$inst getName] -> number]} {
        error "floorplan: no pipe number in [$inst getName]"
    }
    dict set partitions $number $inst
}
for {set number 0} {$number < $partition_count} {incr number} {
    if {![dict exists $partitions $number]} {
        error "floorplan: no partition $number among [dict size $partitions] of $partition_master"
    }
}

set strip_top [expr {$core_y0 + $south_strip_rows * $row_um}]
for {set number 0} {$number < $partition_count} {incr number} {
    set x [expr {$core_x0 + $number * ($partition_width + $partition_channel_um)}]
    place_macro -macro_name [[dict get $partitions $number] getName] -location [list $x $strip_top] -orientation R0
}
set partition_top [expr {$strip_top + $partition_height}]
set column_x0 [expr {[um [[[dict get $partitions [expr {$partition_count - 1}]] getBBox] xMax]] + $partition_halo_x_um}]

# -----------------------------------------------------------------------------
# SRAM column
# -----------------------------------------------------------------------------

# The SRAMs close M1 to M4, so a stack from the column's south end would
# wall the strip off from the column, and the engine, which fills both, could
# only cross it on M6. The strip therefore runs on under the west stack: the
# record table and the heap stand above the strip against partition 3,
# mirrored to face east. The index and the record counters stand flush with
# the east edge from its south end, facing west, the index beside the
# collector's end, where each candidate reads it first. The export pins take
# the east edge above them.
proc find_macro {master} {
    global block
    set found [lsearch -all -inline [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $master ? $inst : ""}
    }] ?*]
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master, planned one"
    }
    return [lindex $found 0]
}

# place_macro puts a macro on the routing tracks, which can move it past the
# core's edge by a few nanometres; it is then moved back by one track.
proc place_inside {inst x y orient} {
    global core
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    foreach {outside step_x step_y} {
        {[[$inst getBBox] yMax] > [$core yMax]} 0 -0.048
        {[[$inst getBBox] yMin] < [$core yMin]} 0 0.048
        {[[$inst getBBox] xMax] > [$core xMax]} -0.048 0
    } {
        while $outside {
            set x [expr {$x + $step_x}]
            set y [expr {$y + $step_y}]
            $inst setPlacementStatus PLACED
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        }
    }
    um [[$inst getBBox] yMin]
}

set y $strip_top
foreach master $column_west_stack {
    set inst [find_macro $master]
    place_inside $inst $column_x0 $y MY
    set y [expr {[um [[$inst getBBox] yMax]] + $sram_gap_um}]
}
set y $core_y0
foreach master $column_east_stack {
    set inst [find_macro $master]
    set width [um [[$db findMaster $master] getWidth]]
    place_inside $inst [expr {$core_x1 - $width}] $y R0
    set y [expr {[um [[$inst getBBox] yMax]] + $sram_gap_um}]
}
set east_stack_top [expr {$y - $sram_gap_um}]

# -----------------------------------------------------------------------------
# Keep-outs, rows and taps
# -----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getName] eq $partition_master} {
        set halo_x $partition_halo_x_um
        set halo_y $partition_halo_y_um
    } else {
        set halo_x $sram_halo_x_um
        set halo_y $sram_halo_y_um
    }
    create_blockage -region [list \
        [expr {max($core_x0, [um [$box xMin]] - $halo_x)}] [expr {max($core_y0, [um [$box yMin]] - $halo_y)}] \
        [expr {min($core_x1, [um [$box xMax]] + $halo_x)}] [expr {min($core_y1, [um [$box yMax]] + $halo_y)}]]
}

# The channels between partitions stay plain: no cells, wires only.
for {set number 0} {$number + 1 < $partition_count} {incr number} {
    set west [um [[[dict get $partitions $number] getBBox] xMax]]
    set east [um [[[dict get $partitions [expr {$number + 1}]] getBBox] xMin]]
    create_blockage -region [list $west $strip_top $east $partition_top]
}

# Each partition drops over 300 pins into the top of the strip at a pitch of
# 0.192 um, and every one needs a way down and a turn. A soft blockage keeps
# the placer out of a band under each partition, so that these wires and the
# buses along the strip find tracks there. Repair buffers may still stand in
# it.
for {set number 0} {$number < $partition_count} {incr number} {
    set box [[dict get $partitions $number] getBBox]
    create_blockage -soft -region [list [um [$box xMin]] [expr {$strip_top - $pin_band_um}] [um [$box xMax]] $strip_top]
}

# Rows keep the SRAMs' wider halo at the sides and the partitions' narrow one
# above and below, so that the north strip keeps its rows. Pieces in the
# channels are too short for taps and are dropped.
tapcell -distance $tap_distance_um -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $sram_halo_x_um -halo_width_y $partition_halo_y_um -row_min_width $row_min_width_um

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc bus_bits {name} {
    set bits {}
    set ports [get_ports -quiet $name]
    if {[llength $ports] == 0} {
        error "floorplan: no port $name"
    }
    foreach port $ports {
        set port_name [get_full_name $port]
        set index 0
        regexp {\[([0-9]+)\]$} $port_name -> index
        lappend bits [list $index $port_name]
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc place_column {names layer x y step} {
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

proc place_row {names layer x y step} {
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

# Each descriptor pin stands straight above the partition pin that it feeds.
for {set number 0} {$number < $partition_count} {incr number} {
    set inst [dict get $partitions $number]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match desc_* $pin]} continue
        set port desc${number}_[string range $pin 5 end]
        set box [$iterm getBBox]
        place_pin -pin_name $port -layer $pin_layer_vertical \
            -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] $die_y1] -force_to_die_boundary
    }
}

# Clocks and resets at the southwest corner, the register port up the west
# edge from there, and the scan ports along the south edge east of them.
place_row {clk rst_n reg_clk reg_rst_n} $pin_layer_vertical [expr {$core_x0 + 1.0}] 0 [expr {2 * $south_pin_pitch_um}]
set csr_pins [concat [bus_bits csr_req] [bus_bits csr_write] [bus_bits csr_addr] [bus_bits csr_wdata] \
    [bus_bits csr_ack] [bus_bits csr_rdata]]
place_column $csr_pins $pin_layer_horizontal 0 [expr {$core_y0 + 1.0}] $side_pin_pitch_um
set scan_pins [concat [bus_bits scan_en] [bus_bits test_mode] [bus_bits scan_in] [bus_bits scan_out]]
place_row $scan_pins $pin_layer_vertical [expr {$core_x0 + 5.0}] 0 $south_pin_pitch_um

# Export pins down the east edge from its north end, clear of the east stack.
set export_pins [concat [bus_bits exp_valid] [bus_bits exp_data] [bus_bits exp_ready]]
set export_low [expr {$core_y1 - 1.0 - ([llength $export_pins] - 1) * $export_pin_pitch_um}]
if {$export_low < $east_stack_top + $sram_halo_y_um} {
    error [format "floorplan: export pins reach down to %.2f um, into the east stack below %.2f um" \
        $export_low [expr {$east_stack_top + $sram_halo_y_um}]]
}
place_column $export_pins $pin_layer_horizontal $die_x1 [expr {$core_y1 - 1.0}] [expr {-$export_pin_pitch_um}]

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE" || [$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
}]
if {[llength $unplaced] > 0} {
    error "floorplan: ports without a pin: $unplaced"
}

# -----------------------------------------------------------------------------
# North strip buffers
# -----------------------------------------------------------------------------

# Every descriptor port gets a buffer of its own in the first row above its
# partition, centred on the partition pin: inputs in that row, the ready
# outputs in the row above.
set buffer_y0 [expr {$partition_top + ceil($partition_halo_y_um / $row_um) * $row_um}]

# Taps and end caps already stand in these rows: a buffer moves the fewest
# sites to either side that clear them.
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [format %.3f [um [[$row getBBox] yMin]]] [$row getOrient]
}
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set y [um [$box yMin]]
    if {$y >= $buffer_y0 - 0.001 && $y <= $buffer_y0 + $row_um + 0.001} {
        dict lappend taken [format %.3f $y] [list [um [$box xMin]] [um [$box xMax]]]
    }
}

proc free_site {y x width} {
    global taken site_um
    set row [format %.3f $y]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
        set left [expr {$x + $step * $site_um}]
        set clear 1
        if {[dict exists $taken $row]} {
            foreach span [dict get $taken $row] {
                if {$left < [lindex $span 1] - 0.001 && $left + $width > [lindex $span 0] + 0.001} {
                    set clear 0
                    break
                }
            }
        }
        if {$clear} {
            return $left
        }
    }
    error "floorplan: no free site for a buffer near $x um in the row at $y um"
}
set buffered 0
for {set number 0} {$number < $partition_count} {incr number} {
    set inst [dict get $partitions $number]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match desc_* $pin]} continue
        set port [$block findBTerm desc${number}_[string range $pin 5 end]]
        set outer_net [$port getNet]
        set name [string map {[ _ ] {}} [$port getName]]
        set inner_net [odb::dbNet_create $block ${name}_strip]
        set box [$iterm getBBox]
        set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {[$iterm getIoType] eq "INPUT"} {
            set buffer [odb::dbInst_create $block [$db findMaster $north_buffer] ${name}_buffer]
            $iterm disconnect
            $iterm connect $inner_net
            [$buffer findITerm A] connect $outer_net
            [$buffer findITerm Y] connect $inner_net
            set y $buffer_y0
        } else {
            # The port keeps the net that bears its name. A net left with a
            # port's name but not its port keeps that name in the DEF, and a
            # netlist written from the DEF then joins it to the port.
            set buffer [odb::dbInst_create $block [$db findMaster $ready_buffer] ${name}_buffer]
            foreach driven [$outer_net getITerms] {
                $driven disconnect
                $driven connect $inner_net
            }
            [$buffer findITerm A] connect $inner_net
            [$buffer findITerm Y] connect $outer_net
            set y [expr {$buffer_y0 + $row_um}]
        }
        set width [um [[$buffer getMaster] getWidth]]
        set x [free_site $y [expr {$core_x0 + round(($centre - $width / 2 - $core_x0) / $site_um) * $site_um}] $width]
        $buffer setOrient [dict get $row_orient [format %.3f $y]]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus FIRM
        dict lappend taken [format %.3f $y] [list $x [expr {$x + $width}]]
        incr buffered
    }
}
puts "floorplan: $buffered descriptor buffers in the north strip"

save_stage 2_1_floorplan
