# =============================================================================
# sfr_top.expect   Read data bits 4 and 0 and the stall sample after the edits
# =============================================================================

# A top read is one with no partition answer and no write.
net3915 = old('net3915') or (not (reg('u_csr.waiting') and reg('u_strip%d.u_regs.cfg_rvalid_out' % reg('u_csr.wait_pipe'))) and not reg('u_csr.request_write') and reg('u_csr.request_addr') == 4 and reg('spare_42_dffhqn_0'))
net11084 = old('net11084') or (not (reg('u_csr.waiting') and reg('u_strip%d.u_regs.cfg_rvalid_out' % reg('u_csr.wait_pipe'))) and not reg('u_csr.request_write') and reg('u_csr.request_addr') == 0)
eco_export_stall = net('exp_valid') and not reg('exp_ready')
