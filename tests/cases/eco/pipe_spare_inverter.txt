# =============================================================================
# pipe_spare_inverter.txt   Trial functional ECO on one spare inverter
# =============================================================================

# Address bit 0 of the register port is stored inverted. The nearest spare
# inverter takes the flip-flop's D net, and D moves to the inverter's output.
# Net names are those of the partition database with spare cells that the
# trial started from.
connect spare_3_inv_1 A net5707
connect spare_3_inv_1 Y eco_address_0_n
connect u_regs.address_q[0]$_DFFE_PP_ D eco_address_0_n
