# =============================================================================
# sfr_top.edits   STATUS bit 4 (EXPORT_STALLED) and ID revision on spares
# =============================================================================

# Hold delay on exp_ready, eight inversions in clusters 43 and 47. A NOR2
# serves as an inverter with its B input left on the cluster's tie cell.
connect spare_43_inv_0 A exp_ready_port
connect spare_43_inv_0 Y eco_ready_1
connect spare_43_nor2_0 A eco_ready_1
connect spare_43_nor2_0 Y eco_ready_2
connect spare_43_inv_1 A eco_ready_2
connect spare_43_inv_1 Y eco_ready_3
connect spare_43_nor2_1 A eco_ready_3
connect spare_43_nor2_1 Y eco_ready_4
connect spare_47_inv_0 A eco_ready_4
connect spare_47_inv_0 Y eco_ready_5
connect spare_47_nor2_0 A eco_ready_5
connect spare_47_nor2_0 Y eco_ready_6
connect spare_47_inv_1 A eco_ready_6
connect spare_47_inv_1 Y eco_ready_7
connect spare_47_nor2_1 A eco_ready_7
connect spare_47_nor2_1 Y eco_ready_8

# Stall sample beside the export port, cluster 42
connect spare_42_inv_0 A net10042
connect spare_42_inv_0 Y eco_export_idle
connect spare_42_nor2_0 A eco_export_idle
connect spare_42_nor2_0 B eco_ready_8
connect spare_42_nor2_0 Y eco_export_stall
connect spare_42_dffhqn_0 D eco_export_stall
connect spare_42_dffhqn_0 QN eco_stalled_n_0

# Repeaters down the east column and along the south strip
connect spare_32_inv_0 A eco_stalled_n_0
connect spare_32_inv_0 Y eco_stalled_1
connect spare_24_inv_0 A eco_stalled_1
connect spare_24_inv_0 Y eco_stalled_n_2
connect spare_19_inv_0 A eco_stalled_n_2
connect spare_19_inv_0 Y eco_stalled_3
connect spare_14_inv_0 A eco_stalled_3
connect spare_14_inv_0 Y eco_stalled_n_4

# STATUS bit 4 into the read mux, cluster 35 beside u_csr
connect spare_35_nor2_0 A _16172_
connect spare_35_nor2_0 B eco_stalled_n_4
connect spare_35_nor2_0 Y eco_status_stall
connect spare_35_inv_0 A _16223_
connect spare_35_inv_0 Y eco_read_4_n
connect spare_35_nor2_1 A eco_read_4_n
connect spare_35_nor2_1 B eco_status_stall
connect spare_35_nor2_1 Y eco_read_4
connect _31533_ C2 eco_read_4

# ID bit 0, the metal revision
connect spare_35_nand2_0 A net11030
connect spare_35_nand2_0 B _16257_
connect spare_35_nand2_0 Y eco_read_0_n
connect spare_35_inv_1 A eco_read_0_n
connect spare_35_inv_1 Y eco_read_0
connect _31496_ C2 eco_read_0
