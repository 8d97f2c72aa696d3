# =============================================================================
# ports_top.tcl   A buffer at every signal port of the top
# =============================================================================

source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster $port_buffer]

# Every port that switches gets a buffer of its own beside its pin, so that
# the drive and load that the constraints give meet a cell. The descriptor
# ports have theirs in the north strip and each chain's scan output got one
# when it was stitched. The clocks go to the trunk and the register tree.
set core [$block getCoreArea]
proc inside {x y} {
    global core port_buffer_inset_um dbu
    set inset [expr {round($port_buffer_inset_um * $dbu)}]
    list [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}] \
         [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
}

proc buffered {net direction} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return 0
    }
    set inst [[lindex $iterms 0] getInst]
    expr {[string match BUF* [[$inst getMaster] getName]] && [[lindex $iterms 0] getIoType] eq $direction}
}

# A netlist written from the DEF joins every net of a port's name to that
# port. Where an earlier step moved a port to a new net (the chain ends of
# the scan stitch do), the old net is renamed and the port's net takes the
# port's name.
set renamed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    set named [$block findNet $name]
    if {$net eq "NULL" || $named eq $net} continue
    if {$named ne "NULL"} {
        $named rename ${name}_inner
    }
    $net rename $name
    incr renamed
}
puts "ports: $renamed port nets given their port's name"

set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    set direction [$bterm getIoType]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} continue
    if {[llength [$net getITerms]] == 0 || [buffered $net $direction]} continue

    set legal [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block $master ${legal}_port_buffer]
    set inner [odb::dbNet_create $block ${legal}_port]
    if {$direction eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        # The port keeps the net that bears its name. A net left with a
        # port's name but not its port keeps that name in the DEF, and a
        # netlist written from the DEF then joins it to the port.
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [inside [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
}
puts "ports: $added port buffers of $port_buffer"

detailed_placement
check_placement
save_stage 4_1_ports
