# ==============================================================================
# synth.tcl   Synthesis of one level
# ==============================================================================

set top       $::env(SYNTH_TOP)
set out       $::env(SYNTH_OUT)
set netlist   $::env(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)

set dont_use {}
set handle [open $::env(SYNTH_DONT_USE)]
foreach cell [split [read $handle] "\n"] {
    if {[string trim $cell] ne ""} {
        lappend dont_use [string trim $cell]
    }
}
close $handle

# Standard cells first: the first library sets the units (ps, fF).
read_liberty -dont_use $dont_use {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set rtl_options [list -top $top]
foreach directory $::env(SYNTH_INCLUDE_DIRS) {
    lappend rtl_options -include $directory
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
foreach define $::env(SYNTH_DEFINES) {
    lappend rtl_options -define $define
}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
if {[llength $::env(SYNTH_RESETS)] > 0} {
    set_reset_inputs $::env(SYNTH_RESETS)
}

# Registers keep their names and stay even when constant or equal, so that
# the rtl check of sign-off can pair every register of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Synthesis and results
# ------------------------------------------------------------------------------

# Register enables become integrated clock gates of the kit; the RTL has
# plain enable registers only.
set_clock_gating -cells ICGx1_ASAP7_75t_R -max_bits 32

# The highest effort searches longer for smaller cells at the same timing.
# At 1 GHz the partition then placed at 55.8% of its free area, against
# 57.2% at the default effort, within the floorplan check's 54% +- 2.
synthesize -effort max -stages $out/stages
write_netlist $netlist

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks > $out/worst_path.txt
report_self_check > $out/self_check.txt

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

set results [read_file $out/results.txt]
regexp -line {^cells (\d+)} $results -> cells
regexp -line {^registers (\d+)} $results -> registers
regexp -line {^area ([0-9.]+)} $results -> area

# The worst slack is taken from the estimate of the layout (wires, clock tree
# and port buffers), not from the ideal clocks of report_results.
set estimate_slack ""
foreach {line slack} [regexp -all -inline -line {^Path from .*, slack (-?[0-9.]+)$} [read_file $out/estimate.txt]] {
    if {$estimate_slack eq "" || $slack < $estimate_slack} {
        set estimate_slack $slack
    }
}
if {$estimate_slack eq ""} {
    error "no timed path in the estimate"
}

set summary [open $out/summary.txt w]
puts $summary [format "%-28s %s" SYNTH_CELLS $cells]
puts $summary [format "%-28s %s" SYNTH_REGISTERS $registers]
puts $summary [format "%-28s %s" SYNTH_AREA_UM2 $area]
puts $summary [format "%-28s %.1f" SYNTH_WORST_SLACK_PS $estimate_slack]
puts $summary [format "%-28s %.1f" SYNTH_IDEAL_CLOCK_SLACK_PS [worst_slack]]
puts $summary [format "%-28s %s" SYNTH_SELF_CHECK [report_self_check]]
close $summary
