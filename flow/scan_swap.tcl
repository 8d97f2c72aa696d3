# =============================================================================
# scan_swap.tcl   Scan flip-flops in place of plain ones
# =============================================================================

source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# -----------------------------------------------------------------------------
# Flip-flop swap
# -----------------------------------------------------------------------------

# SDFHx1 to x3 keep the QN output of DFFHQNx1 to x3, so the swap is pin for
# pin. DFFHQx4 has no scan twin with Q: it becomes SDFHx4 with an inverter on
# its output, so the register keeps its polarity.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[123]|DFFHQx4)_ASAP7_75t_(\w+)$} $master_name -> kind flavour]} {
        if {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && ![string match ICG* $master_name]} {
            error "scan: no scan twin for [$inst getName] ($master_name)"
        }
        continue
    }
    set size [string index $kind end]
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan: SDFHx${size}_ASAP7_75t_$flavour is not in the libraries"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $scan_enable

    if {$kind eq "DFFHQx4"} {
        set inverter_master [$db findMaster INVx3_ASAP7_75t_$flavour]
        set inverted_net [odb::dbNet_create $block ${name}_qn]
        set inverter [odb::dbInst_create $block $inverter_master ${name}_q]
        [$scan_inst findITerm QN] connect $inverted_net
        [$inverter findITerm A] connect $inverted_net
        if {[dict exists $nets Q]} {
            [$inverter findITerm Y] connect [dict get $nets Q]
        }
        incr inverted
    } elseif {[dict exists $nets QN]} {
        [$scan_inst findITerm QN] connect [dict get $nets QN]
    }
    incr swapped
}
puts "scan: $swapped flip-flops swapped, $inverted of them with an output inverter"

# -----------------------------------------------------------------------------
# Clock gate test enables
# -----------------------------------------------------------------------------

# Synthesis ties the test enable of every clock gate it infers low, which
# would stop the shift clock behind the gate. The top's gates open on
# test_mode, the partition's on scan_en, as the specification's section 7 says.
set test_enable_port [expr {[$block findBTerm test_mode] ne "NULL" ? "test_mode" : "scan_en"}]
set test_enable [$block findNet $test_enable_port]
if {$test_enable eq "NULL"} {
    set test_enable [odb::dbNet_create $block $test_enable_port]
    [$block findBTerm $test_enable_port] connect $test_enable
}
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable_pin [$inst findITerm SE]
    $enable_pin disconnect
    $enable_pin connect $test_enable
    incr opened
}
puts "scan: $opened clock gates open on $test_enable_port"

# -----------------------------------------------------------------------------
# Scan output ties
# -----------------------------------------------------------------------------

# The RTL ties each scan output low. The tie cell goes, and a port buffer
# that synthesis put between tie and port stays for the chain's last flop.
foreach bterm [$block getBTerms] {
    if {![string match "scan_out*" [$bterm getName]]} continue
    set net [$bterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {[string match TIE* [[$driver_inst getMaster] getName]]} {
        $bterm disconnect
        odb::dbNet_destroy $net
        odb::dbNet_create $block [$bterm getName]
        $bterm connect [$block findNet [$bterm getName]]
    } elseif {[string match BUF* [[$driver_inst getMaster] getName]]} {
        set input [[$driver_inst findITerm A] getNet]
        set source [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
        if {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
            [$driver_inst findITerm A] disconnect
        }
    }
}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

global_connect
save_stage 2_floorplan
