# =============================================================================
# strip_sdc.tcl   Constraints for timing views, without driving cells
# =============================================================================

# A timing view written under set_driving_cell counts that cell into every
# arc, and the top then reads hold from the partition too well. The copy
# takes in the files that the SDC sources and drops those lines.
lassign $argv source_file target_file

proc inline {file} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set text {}
    foreach line $lines {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
            lappend text {*}[inline [file join [file dirname $file] $name]]
        } elseif {![regexp {^\s*set_driving_cell\M} $line]} {
            lappend text $line
        }
    }
    return $text
}

set handle [open $target_file w]
puts $handle [join [inline $source_file] "\n"]
close $handle
