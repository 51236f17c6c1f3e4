before: tests/cases/eco/base.def, 20 nets and 2 special nets
after: tests/cases/eco/routed.def, 23 nets and 2 special nets
layer     before     after   added removed   nets  first nets
V0             0         0       0       0      0  
M1             4         4       0       0      0  
V1             9        19      12       2      8  ab ab_n c_buf eco_inv_1_y eco_nand2_1_y ...
M2             5        13       9       1      9  ab ab_n c_buf eco_inv_1_y eco_nand2_1_y ...
V2             2         6       4       0      2  ab_n c_buf
M3             1         3       2       0      2  ab_n c_buf
V3             0         0       0       0      0  
M4             0         0       0       0      0  
V4             0         0       0       0      0  
M5             0         0       0       0      0  
V5             0         0       0       0      0  
M6             0         0       0       0      0  
V6             0         0       0       0      0  
M7             0         0       0       0      0  
V7             0         0       0       0      0  
M8             0         0       0       0      0  
V8             0         0       0       0      0  
M9             0         0       0       0      0  
V9             0         0       0       0      0  
Pad            0         0       0       0      0  
all           21        45      27       3     11
changed nets: 11
  ab: connections changed, V1 +0 -2, M2 +0 -1
  ab_n: connections changed, V2 +2 -0, M3 +1 -0, M2 +1 -0, V1 +1 -0
  c_buf: connections changed, V2 +2 -0, M3 +1 -0, M2 +1 -0, V1 +1 -0
  eco_inv_1_y: only after, V1 +2 -0, M2 +1 -0
  eco_nand2_1_y: only after, V1 +2 -0, M2 +1 -0
  eco_nand2_2_y: only after, V1 +2 -0, M2 +2 -0
  scan_out: connections changed, M2 +1 -0
  spare_g000_high: connections changed
  spare_g000_low: connections changed, V1 +2 -0, M2 +1 -0
  spare_g001_high: connections changed
  spare_g001_low: connections changed, V1 +2 -0, M2 +1 -0
layer_changes: 11 nets changed, 27 shapes added, 3 removed
