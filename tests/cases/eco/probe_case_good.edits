# read = (a and b) or c: NAND2 of term_n and not c
connect spare_0_nand2_0 A term_n
connect spare_0_nand2_0 B c_q
connect spare_0_nand2_0 Y eco_read
connect q$_DFF_P_ D eco_read
