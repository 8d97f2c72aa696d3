# c taken with the wrong sense: NAND2 of term_n and c
connect spare_0_nand2_1 A c_q
connect spare_0_nand2_1 Y eco_c
connect spare_0_nand2_0 A term_n
connect spare_0_nand2_0 B eco_c
connect spare_0_nand2_0 Y eco_read
connect q$_DFF_P_ D eco_read
