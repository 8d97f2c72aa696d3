# =============================================================================
# sram_report.tcl   SRAM path slack of a final database
# =============================================================================

# Times the final database of a level with its extracted parasitics in every
# mode at the slow and fast corner, and writes the worst setup and hold slack
# of the paths into and out of the SRAMs (flow/sram_paths.tcl).
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/modes.tcl
read_modes
read_spef $out_dir/6_final.spef
source $::env(FLOW_DIR)/sram_paths.tcl
set file $out_dir/reports/6_final_sram_paths.rpt
file delete $file
report_sram_paths final $file
puts "final: SRAM path slack written to $file"
