VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 1080 ) ;
NETS 11 ;
    - c_buf ( in_c Y ) ( u_regs.hold$_DFF_P_ D ) ( spare_g000_02_invx1 A ) + USE SIGNAL
      + ROUTED M1 ( 675 135 ) VIA12 ( 2100 * ) VIA12
      NEW M2 ( 2100 135 ) VIA23 ( * 405 ) VIA23 ( 2565 * ) VIA12 ;
    - ab_n ( u_ab_n Y ) ( u_ab A ) ( spare_g000_01_nand2x1 A ) + USE SIGNAL
      + ROUTED M1 ( 1000 135 ) VIA12 ( 1200 * ) VIA12
      NEW M2 ( 1200 135 ) VIA23 ( * 405 ) VIA23 ( 2200 * ) VIA12 ;
    - ab ( u_ab Y ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( spare_g001_00_sdfhx1 QN ) ( spare_g001_01_nand2x1 A ) ( spare_g000_01_nand2x1 B ) + USE SIGNAL
      + ROUTED M2 ( 2400 477 ) ( 7560 * ) ;
    - spare_g000_high ( spare_g000_03_tiehix1 H ) + USE SIGNAL ;
    - spare_g000_low ( spare_g000_04_tielox1 L ) ( spare_g000_00_sdfhx1 D ) + USE SIGNAL
      + ROUTED M1 ( 2889 405 ) VIA12 ( 1485 * ) VIA12 ;
    - spare_g001_high ( spare_g001_03_tiehix1 H ) + USE SIGNAL ;
    - spare_g001_low ( spare_g001_04_tielox1 L ) ( spare_g001_02_invx1 A ) + USE SIGNAL
      + ROUTED M1 ( 6669 405 ) VIA12 ( 6345 * ) VIA12 ;
    - eco_inv_1_y ( spare_g000_02_invx1 Y ) ( spare_g001_01_nand2x1 B ) + USE SIGNAL
      + ROUTED M1 ( 2565 405 ) VIA12 ( 6102 * ) VIA12 ;
    - eco_nand2_1_y ( spare_g001_01_nand2x1 Y ) ( spare_g001_00_sdfhx1 D ) + USE SIGNAL
      + ROUTED M1 ( 6102 405 ) VIA12 ( 5265 * ) VIA12 ;
    - eco_nand2_2_y ( spare_g000_01_nand2x1 Y ) ( out_y A ) + USE SIGNAL
      + ROUTED M1 ( 2322 405 ) VIA12 ( * 135 ) ( 1431 * ) VIA12 ;
END NETS
END DESIGN
