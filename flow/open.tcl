# =============================================================================
# open.tcl   Libraries, design and constraints of one stage
# =============================================================================

set level      $::env(LEVEL)
set flow_dir   $::env(FLOW_DIR)
set out_dir    $::env(OUT_DIR)
set kit_dir    $::env(KIT_DIR)
set platform   $::env(PLATFORM_DIR)
set sdc_file   $::env(SDC_FILE)
set stage_in   $::env(STAGE_IN)

source $flow_dir/settings/$level.tcl
set_thread_count $::env(THREADS)

proc read_list {file} {
    set handle [open $file]
    set items [lsearch -all -inline -not [split [read $handle] "\n"] {}]
    close $handle
    return $items
}

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [read_list $kit_dir/cells_lef.txt] {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
if {[info exists partition_master]} {
    read_lef $::env(PARTITION_VIEWS)/$partition_master.lef
}

# -----------------------------------------------------------------------------
# Timing views, slow corner unless named
# -----------------------------------------------------------------------------

# LIB_CORNERS names several corners for one session, as the repair after the
# clock tree needs; the first is the main one.
set corner [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "slow"}]
set corners [expr {[info exists ::env(LIB_CORNERS)] ? $::env(LIB_CORNERS) : [list $corner]}]
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach lib_corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
    foreach lib [read_list $kit_dir/${lib_corner}_lib.txt] {
        read_liberty {*}$scope $lib
    }
    foreach master $macro_masters {
        read_liberty {*}$scope $platform/lib/NLDM/$master.lib
    }
    if {[info exists partition_master]} {
        read_liberty {*}$scope $::env(PARTITION_VIEWS)/${partition_master}_$lib_corner.lib
    }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {[file extension $stage_in] eq ".v"} {
    read_verilog $stage_in
    link_design $level
} else {
    read_db $stage_in
}

# Object queries that find nothing are collected, so that a constraint which
# matches nothing can fail the run.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query _$query
    proc $query {args} [format {
        set found [_%s {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched [concat %s $args]
        }
        return $found
    } $query $query]
}

read_sdc $sdc_file
foreach query $unmatched {
    puts "check: constraint matches nothing: $query"
}
source $platform/setRC.tcl
set_dont_use [read_list $kit_dir/dont_use.txt]
if {[file extension $stage_in] ne ".v"} {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
}

proc save_stage {name} {
    global out_dir
    write_db $out_dir/$name.odb
    write_def $out_dir/$name.def
}
