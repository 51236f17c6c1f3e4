ab
ab_n
c_buf
eco_inv_1_y
eco_nand2_1_y
eco_nand2_2_y
scan_out
spare_g000_high
spare_g000_low
spare_g001_high
spare_g001_low
