# =============================================================================
# floorplan_pipe.tcl   Partition outline, SRAM rows, pins and taps
# =============================================================================

source $::env(FLOW_DIR)/open.tcl

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set core_box [list $core_margin_um $core_margin_um \
    [expr {$core_margin_um + $core_sites * $site_um}] [expr {$core_margin_um + $core_rows * $row_um}]]
set die_box [list 0 0 [expr {[lindex $core_box 2] + $core_margin_um}] [expr {[lindex $core_box 3] + $core_margin_um}]]
initialize_floorplan -site asap7sc7p5t -die_area $die_box -core_area $core_box
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set netlist_area 0.0
set netlist_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set netlist_area [expr {$netlist_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr netlist_flops
    }
}
puts [format "derivation: netlist %.1f um2 of cells and %d flip-flops, settings assume %.1f um2 and %d" \
    $netlist_area $netlist_flops $synth_cell_area_um2 $synth_flops]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" \
    $die_x1 $die_y1 [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0]
puts [format "derivation: cells %.0f um2 placed, %.0f um2 free at %.2f, macros %.0f um2, core %.0f um2 planned, %.0f um2 built" \
    $placed_cell_area_um2 $free_area_um2 $utilization $macro_area_um2 $core_area_um2 \
    [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]]

# -----------------------------------------------------------------------------
# Sketch row SRAMs
# -----------------------------------------------------------------------------

# Each row's SRAM is found by its master; the row number is the first index
# after "row" in the instance path.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {row[^0-9]*([0-9]+)} [$inst getName] -> row]} {
        error "floorplan: no row number in [$inst getName]"
    }
    if {[dict exists $srams $row]} {
        error "floorplan: rows [$inst getName] and [dict get $srams $row] share number $row"
    }
    dict set srams $row [$inst getName]
}
if {[dict size $srams] != $sketch_rows} {
    error "floorplan: found [dict size $srams] SRAMs of $sram_master, planned $sketch_rows"
}

# Even rows are mirrored so that each pair faces its channel with its pins.
# The last row stands flush with the east edge of the core.
set sram_y [expr {$core_y0 + round($south_band_um / $row_um) * $row_um}]
set x $core_x0
for {set row 0} {$row < $sketch_rows} {incr row} {
    if {![dict exists $srams $row]} {
        error "floorplan: no SRAM for row $row"
    }
    if {$row % 2 == 0 && $row < $sketch_rows - 1} {
        set orient MY
    } else {
        set orient R0
    }
    if {$row == $sketch_rows - 1} {
        set x [expr {$core_x1 - $sram_width_um}]
    }
    place_macro -macro_name [dict get $srams $row] -location [list $x $sram_y] -orientation $orient
    puts [format "row %d: %s at (%.3f, %.3f) %s" $row [dict get $srams $row] $x $sram_y $orient]
    if {$orient eq "MY"} {
        set x [expr {$x + $sram_width_um + $channel_um}]
    } else {
        set x [expr {$x + $sram_width_um}]
    }
}

# -----------------------------------------------------------------------------
# Rows, halos and taps
# -----------------------------------------------------------------------------

# The halo is a hard blockage as well as a gap in the rows, so that global
# placement keeps clear of the SRAM pins too.
foreach row [dict keys $srams] {
    set box [[$block findInst [dict get $srams $row]] getBBox]
    create_blockage -region [list \
        [expr {max($core_x0, [$box xMin] / double($dbu) - $sram_halo_x_um)}] \
        [expr {max($core_y0, [$box yMin] / double($dbu) - $sram_halo_y_um)}] \
        [expr {min($core_x1, [$box xMax] / double($dbu) + $sram_halo_x_um)}] \
        [expr {min($core_y1, [$box yMax] / double($dbu) + $sram_halo_y_um)}]]
}

tapcell -distance $tap_distance_um \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $sram_halo_x_um -halo_width_y $sram_halo_y_um

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set layer [[ord::get_db_tech] findLayer $pin_layer]
set track_grid [$block findTrackGrid $layer]
set track_x0 [expr {[lindex [$track_grid getGridX] 0] / double($dbu)}]
set track_pitch [expr {([lindex [$track_grid getGridX] 1] - [lindex [$track_grid getGridX] 0]) / double($dbu)}]

proc on_track {x} {
    global track_x0 track_pitch
    expr {$track_x0 + round(($x - $track_x0) / $track_pitch) * $track_pitch}
}

proc bus_bits {name} {
    set bits {}
    set ports [get_ports -quiet $name]
    if {[llength $ports] == 0} {
        error "floorplan: no port $name"
    }
    foreach port $ports {
        set port_name [get_full_name $port]
        if {[regexp {\[([0-9]+)\]$} $port_name -> index]} {
            lappend bits [list $index $port_name]
        } else {
            lappend bits [list 0 $port_name]
        }
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc place_row {names x pitch y} {
    global pin_layer
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer -location [list [on_track $x] $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# The channels are the gaps between neighbouring SRAMs. Descriptor pins run
# in bit order over them, west to east, an equal share above each.
set edges [lsort -real -index 0 [lmap name [dict values $srams] {
    set box [[$block findInst $name] getBBox]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}]]
set channel_spans {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > 1.0} {
        lappend channel_spans [list [lindex $left 1] [lindex $right 0]]
    }
}
set north_pins [concat [bus_bits desc_valid] [bus_bits desc_data] [bus_bits desc_ready]]
set per_channel [expr {int(ceil([llength $north_pins] / double([llength $channel_spans])))}]
set first 0
foreach span $channel_spans {
    set names [lrange $north_pins $first [expr {$first + $per_channel - 1}]]
    incr first $per_channel
    set width [expr {([llength $names] - 1) * $north_pin_pitch_um}]
    set x [expr {([lindex $span 0] + [lindex $span 1] - $width) / 2.0}]
    place_row $names $x $north_pin_pitch_um $die_y1
}

# The clock pin sits at the centre of the south edge with a gap on each
# side; the interfaces fan out west and east of it.
set centre [expr {($core_x0 + $core_x1) / 2.0}]
place_pin -pin_name clk -layer $pin_layer -location [list [on_track $centre] 0] -force_to_die_boundary

set west_pins [concat [bus_bits scan_in] [bus_bits scan_en] [bus_bits scan_out] \
    [bus_bits cfg_valid] [bus_bits cfg_write] [bus_bits cfg_addr] [bus_bits cfg_wdata] \
    [bus_bits cfg_rvalid] [bus_bits cfg_rdata] [bus_bits thresh_rank] [bus_bits epoch_start] \
    [bus_bits rst_n]]
set east_pins [concat [bus_bits cand_credit] [bus_bits cand_valid] [bus_bits cand_data]]
set x [expr {$centre - $clock_pin_gap_um - ([llength $west_pins] - 1) * $south_pin_pitch_um}]
place_row $west_pins $x $south_pin_pitch_um 0
place_row $east_pins [expr {$centre + $clock_pin_gap_um}] $south_pin_pitch_um 0

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced] > 0} {
    error "floorplan: ports without a pin: $unplaced"
}

save_stage 2_1_floorplan
