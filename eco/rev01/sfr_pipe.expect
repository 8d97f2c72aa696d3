# =============================================================================
# sfr_pipe.expect   Read data bit 2 after the edits, from random states
# =============================================================================

eco_read_data_2 = old('_09216_') or (reg('u_regs.address_q') == 1 and not reg('u_regs.write_q') and reg('u_cand_out.credits_q') == 0)
