VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 140 BY 1 STEP 54 0 ;
TRACKS Y 18 DO 30 STEP 36 LAYER M2 ;
COMPONENTS 18 ;
    - in_a BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - in_b BUFx2_ASAP7_75t_R + PLACED ( 270 0 ) N ;
    - in_c BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_ab_n NAND2x1_ASAP7_75t_R + PLACED ( 810 0 ) N ;
    - u_ab INVx1_ASAP7_75t_R + PLACED ( 1134 0 ) N ;
    - out_y BUFx2_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
    - out_z BUFx2_ASAP7_75t_R + PLACED ( 1566 0 ) N ;
    - u_regs.hold$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1836 0 ) N ;
    - spare_g000_00_sdfhx1 SDFHx1_ASAP7_75t_R + FIXED ( 810 270 ) FS ;
    - spare_g000_01_nand2x1 NAND2x1_ASAP7_75t_R + FIXED ( 2160 270 ) FS ;
    - spare_g000_02_invx1 INVx1_ASAP7_75t_R + FIXED ( 2484 270 ) FS ;
    - spare_g000_03_tiehix1 TIEHIx1_ASAP7_75t_R + FIXED ( 2646 270 ) FS ;
    - spare_g000_04_tielox1 TIELOx1_ASAP7_75t_R + FIXED ( 2808 270 ) FS ;
    - spare_g001_00_sdfhx1 SDFHx1_ASAP7_75t_R + FIXED ( 4590 270 ) FS ;
    - spare_g001_01_nand2x1 NAND2x1_ASAP7_75t_R + FIXED ( 5940 270 ) FS ;
    - spare_g001_02_invx1 INVx1_ASAP7_75t_R + FIXED ( 6264 270 ) FS ;
    - spare_g001_03_tiehix1 TIEHIx1_ASAP7_75t_R + FIXED ( 6426 270 ) FS ;
    - spare_g001_04_tielox1 TIELOx1_ASAP7_75t_R + FIXED ( 6588 270 ) FS ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 700 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 900 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 3000 1080 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 100 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 300 ) N ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 500 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 7560 200 ) N ;
    - z + NET z + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 7560 500 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 7560 800 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 7560 270 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 810 ) ( 7560 810 ) ;
    - VSS + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 7560 0 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 7560 540 ) ;
END SPECIALNETS
NETS 23 ;
    - a ( PIN a ) ( in_a A ) + USE SIGNAL ;
    - b ( PIN b ) ( in_b A ) + USE SIGNAL ;
    - c ( PIN c ) ( in_c A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_regs.hold$_DFF_P_ CLK ) ( spare_g000_00_sdfhx1 CLK ) ( spare_g001_00_sdfhx1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_regs.hold$_DFF_P_ SE ) ( spare_g000_00_sdfhx1 SE ) ( spare_g001_00_sdfhx1 SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_regs.hold$_DFF_P_ SI ) + USE SIGNAL ;
    - a_buf ( in_a Y ) ( u_ab_n A ) + USE SIGNAL ;
    - b_buf ( in_b Y ) ( u_ab_n B ) + USE SIGNAL ;
    - c_buf ( in_c Y ) ( u_regs.hold$_DFF_P_ D ) ( spare_g000_02_invx1 A ) + USE SIGNAL
      + ROUTED M1 ( 675 135 ) VIA12 ( 2100 * ) VIA12 ;
    - ab_n ( u_ab_n Y ) ( u_ab A ) ( spare_g000_01_nand2x1 A ) + USE SIGNAL
      + ROUTED M1 ( 1000 135 ) VIA12 ( 1200 * ) VIA12 ;
    - ab ( u_ab Y ) + USE SIGNAL
      + ROUTED M1 ( 1215 135 ) VIA12 ( 1431 * ) VIA12 ;
    - y ( PIN y ) ( out_y Y ) + USE SIGNAL ;
    - hold_qn ( u_regs.hold$_DFF_P_ QN ) ( out_z A ) ( spare_g000_00_sdfhx1 SI ) + USE SIGNAL
      + ROUTED M1 ( 3000 135 ) VIA12 ( 1700 * ) VIA12
      NEW M2 ( 1700 135 ) VIA23 ( * 405 ) VIA23 ( 1200 * ) VIA12 ;
    - z ( PIN z ) ( out_z Y ) + USE SIGNAL ;
    - chain_1 ( spare_g000_00_sdfhx1 QN ) ( spare_g001_00_sdfhx1 SI ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( spare_g001_00_sdfhx1 QN ) ( spare_g001_01_nand2x1 A ) ( spare_g000_01_nand2x1 B ) + USE SIGNAL ;
    - spare_g000_high ( spare_g000_03_tiehix1 H ) + USE SIGNAL ;
    - spare_g000_low ( spare_g000_04_tielox1 L ) ( spare_g000_00_sdfhx1 D ) + USE SIGNAL ;
    - spare_g001_high ( spare_g001_03_tiehix1 H ) + USE SIGNAL ;
    - spare_g001_low ( spare_g001_04_tielox1 L ) ( spare_g001_02_invx1 A ) + USE SIGNAL ;
    - eco_inv_1_y ( spare_g000_02_invx1 Y ) ( spare_g001_01_nand2x1 B ) + USE SIGNAL ;
    - eco_nand2_1_y ( spare_g001_01_nand2x1 Y ) ( spare_g001_00_sdfhx1 D ) + USE SIGNAL ;
    - eco_nand2_2_y ( spare_g000_01_nand2x1 Y ) ( out_y A ) + USE SIGNAL ;
END NETS
END DESIGN
