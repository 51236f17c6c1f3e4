gate	function	spare	master	group	x_um	y_um	distance_um	pins
eco_inv_1	INV	spare_g000_02_invx1	INVx1_ASAP7_75t_R	0	2.565	0.405	0.3	A=c_buf Y=eco_inv_1_y
eco_nand2_1	NAND2	spare_g001_01_nand2x1	NAND2x1_ASAP7_75t_R	1	6.102	0.405	3.8	A=scan_out B=eco_inv_1_y Y=eco_nand2_1_y
eco_seen	DFFQN	spare_g001_00_sdfhx1	SDFHx1_ASAP7_75t_R	1	5.265	0.405	2.9	D=eco_nand2_1_y QN=scan_out
eco_nand2_2	NAND2	spare_g000_01_nand2x1	NAND2x1_ASAP7_75t_R	0	2.322	0.405	1.4	A=ab_n B=scan_out Y=eco_nand2_2_y
