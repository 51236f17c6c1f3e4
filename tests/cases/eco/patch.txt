gate eco_inv_1 INV Y=eco_inv_1_y A=c_buf
gate eco_nand2_1 NAND2 Y=eco_nand2_1_y A=eco_seen_qn B=eco_inv_1_y
gate eco_seen DFFQN QN=eco_seen_qn D=eco_nand2_1_y
gate eco_nand2_2 NAND2 Y=eco_nand2_2_y A=ab_n B=eco_seen_qn
move out_y A eco_nand2_2_y
