# =============================================================================
# grid_top.tcl   Top power grid, rails to M9, partitions joined
# =============================================================================

source $::env(FLOW_DIR)/open.tcl

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# M5 and M6 feed the strips and the column and stop at the partitions, which
# own those layers. M7 to M9 run over the whole die.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width_um -spacing $strap_m5_spacing_um \
    -pitch $strap_m5_pitch_um -offset $strap_m5_offset_um
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width_um -spacing $strap_m6_spacing_um \
    -pitch $strap_m6_pitch_um -offset $strap_m6_offset_um
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width_um -spacing $strap_m7_spacing_um \
    -pitch $strap_m7_pitch_um -offset $strap_m7_offset_um
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width_um -spacing $strap_m8_spacing_um \
    -pitch $strap_m8_pitch_um -offset $strap_m8_offset_um
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width_um -spacing $strap_m9_spacing_um \
    -pitch $strap_m9_pitch_um -offset $strap_m9_offset_um
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7_um $cut_pitch_m6_m7_um]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch_m8_m9_um $cut_pitch_m8_m9_um]

# -----------------------------------------------------------------------------
# Partitions and SRAMs
# -----------------------------------------------------------------------------

define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7_um $cut_pitch_m6_m7_um]

# The SRAMs stand in the column, where the drop is largest, and a narrow one
# meets only one or two of the core's M5 straps. Straps of their own at a
# finer pitch carry their current from their M4 pins up to M6. They keep
# clear of the pin edge.
define_pdn_grid -name srams -macro -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width $strap_m5_width_um -spacing $strap_m5_spacing_um \
    -pitch $sram_m5_pitch_um -offset $sram_m5_offset_um
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_2_grid
