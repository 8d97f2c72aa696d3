# =============================================================================
# modes.tcl   Functional and shift modes timed side by side
# =============================================================================

# Scan shift has port delays of its own (scan_in from the tester), so repair
# and reports time both modes, each at every corner of the session. The
# functional mode is named first, because the first named mode takes the
# place of the constraints read so far.
proc read_modes {} {
    global sdc_file corners kit_dir platform macro_masters
    read_sdc -mode func $sdc_file
    set_propagated_clock [all_clocks]
    read_sdc -mode shift [regsub {_func(_[0-9a-z]+)?\.sdc$} $sdc_file _shift.sdc]
    set_propagated_clock [all_clocks]
    foreach lib_corner $corners {
        set libs [read_list $kit_dir/${lib_corner}_lib.txt]
        foreach master $macro_masters {
            lappend libs $platform/lib/NLDM/$master.lib
        }
        if {[info exists ::partition_master]} {
            lappend libs $::env(PARTITION_VIEWS)/${::partition_master}_$lib_corner.lib
        }
        define_scene ${lib_corner}_shift -mode shift -liberty $libs
    }
    set_mode func
}
