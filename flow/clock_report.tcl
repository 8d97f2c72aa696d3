# =============================================================================
# clock_report.tcl   Clock insertion and skew at each corner
# =============================================================================

# A sink's latency is taken midway between its early and late arrival, as
# the port budgets take it. Clock gates are not sinks.
proc sink_latency {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no arrival at [get_full_name $pin]"
    }
    list [expr {($early + $late) / 2.0}] $late
}

# Returns {flip-flop latencies} {latest late arrival} {SRAM name latency ...}
proc sink_latencies {corner} {
    set flops {}
    set late_max 0.0
    set macros {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        lassign [sink_latency $pin $corner] latency late
        if {[get_property $cell ref_name] in $::macro_masters} {
            lappend macros [get_full_name $cell] $latency
        } else {
            lappend flops $latency
            set late_max [expr {max($late_max, $late)}]
        }
    }
    list $flops $late_max $macros
}

# The SRAMs are shown against the flip-flops' mean.
proc report_clock_spread {stage file} {
    set handle [open $file w]
    puts $handle [format "%-8s %-10s %6s %9s %9s %9s %9s %12s" \
        corner sinks count min_ps mean_ps max_ps skew_ps late_max_ps]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        lassign [sink_latencies $corner] flops late_max macros
        set low [tcl::mathfunc::min {*}$flops]
        set high [tcl::mathfunc::max {*}$flops]
        set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
        puts $handle [format "%-8s %-10s %6d %9.1f %9.1f %9.1f %9.1f %12.1f" \
            $corner flip-flops [llength $flops] $low $mean $high [expr {$high - $low}] $late_max]
        foreach {name latency} $macros {
            puts $handle [format "%-8s %-10s %6d %9.1f %9s %9s %9.1f %12s   %s" \
                $corner SRAM 1 $latency "" "" [expr {$latency - $mean}] "" $name]
        }
        puts [format "%s: %s insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, latest late arrival %.1f ps" \
            $stage $corner $low $high $mean [expr {$high - $low}] $late_max]
    }
    close $handle
}
