net eco_inv_1_y
net eco_nand2_1_y
net eco_nand2_2_y
disconnect spare_g000_02_invx1 A
connect spare_g000_02_invx1 A c_buf
connect spare_g000_02_invx1 Y eco_inv_1_y
disconnect spare_g001_01_nand2x1 A
connect spare_g001_01_nand2x1 A scan_out
disconnect spare_g001_01_nand2x1 B
connect spare_g001_01_nand2x1 B eco_inv_1_y
connect spare_g001_01_nand2x1 Y eco_nand2_1_y
disconnect spare_g001_00_sdfhx1 D
connect spare_g001_00_sdfhx1 D eco_nand2_1_y
disconnect spare_g000_01_nand2x1 A
connect spare_g000_01_nand2x1 A ab_n
disconnect spare_g000_01_nand2x1 B
connect spare_g000_01_nand2x1 B scan_out
connect spare_g000_01_nand2x1 Y eco_nand2_2_y
disconnect out_y A
connect out_y A eco_nand2_2_y
