# =============================================================================
# sfr_pipe.edits   STATUS bit 2 (NO_CREDIT) on spare cells
# =============================================================================

# Credit count at zero, cluster 5 beside u_cand_out.credits_q
connect spare_5_nand2_0 A _02170_
connect spare_5_nand2_0 B _02171_
connect spare_5_nand2_0 Y eco_credit_low
connect spare_5_inv_0 A _02172_
connect spare_5_inv_0 Y eco_credit_high
connect spare_5_nor2_0 A eco_credit_low
connect spare_5_nor2_0 B eco_credit_high
connect spare_5_nor2_0 Y eco_no_credit

# STATUS read without a write, cluster 3 beside u_regs.cfg_rdata
connect spare_3_inv_0 A _02174_
connect spare_3_inv_0 Y eco_write
connect spare_3_nor2_0 A _09130_
connect spare_3_nor2_0 B eco_write
connect spare_3_nor2_0 Y eco_status_read

# Bit 2 of the read data, ORed in ahead of the register
connect spare_3_nand2_0 A eco_status_read
connect spare_3_nand2_0 B eco_no_credit
connect spare_3_nand2_0 Y eco_no_credit_read_n
connect spare_3_nand2_1 A _09215_
connect spare_3_nand2_1 B eco_no_credit_read_n
connect spare_3_nand2_1 Y eco_read_data_2
connect u_regs.cfg_rdata[2]$_DFFE_PP_ D eco_read_data_2
