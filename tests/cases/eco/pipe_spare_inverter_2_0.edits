# =============================================================================
# pipe_spare_inverter_2_0.edits   Trial spare-cell round on the 2.0 partition
# =============================================================================

# Address bit 0 of the register port is stored inverted. The nearest spare
# inverter, about 14 um from the flip-flop, takes its D net, and D moves to
# the inverter's output. Net names are those of the release 2.0 partition
# (run pipe-016).
connect spare_2_inv_0 A net5408
connect spare_2_inv_0 Y eco_address_0_n
connect u_regs.address_q[0]$_DFFE_PP_ D eco_address_0_n
