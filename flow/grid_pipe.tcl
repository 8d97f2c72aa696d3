# =============================================================================
# grid_pipe.tcl   Partition power grid, rails to M6 pins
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

# The M5 and M6 straps run over the SRAMs too, which block only M1 to M4,
# and the M5 straps take the SRAMs' M4 supply bars.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width_um -spacing $strap_m5_spacing_um \
    -pitch $strap_m5_pitch_um -offset $strap_m5_offset_um
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width_um -spacing $strap_m6_spacing_um \
    -pitch $strap_m6_pitch_um -offset $strap_m6_offset_um
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAM supply bars
# -----------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo [list $sram_halo_x_um $sram_halo_y_um]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_2_grid
