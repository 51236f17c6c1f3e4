// Base: y = a & b, z = !hold, hold <= c; two spare groups on the scan chain
module eco_case (clk, scan_en, scan_in, a, b, c, y, z, scan_out);
  input clk, scan_en, scan_in, a, b, c;
  output y, z, scan_out;
  wire a_buf, b_buf, c_buf, ab_n, ab, hold_qn, chain_1;
  wire spare_g000_high, spare_g000_low, spare_g001_high, spare_g001_low;

  BUFx2_ASAP7_75t_R in_a (.A(a), .Y(a_buf));
  BUFx2_ASAP7_75t_R in_b (.A(b), .Y(b_buf));
  BUFx2_ASAP7_75t_R in_c (.A(c), .Y(c_buf));
  NAND2x1_ASAP7_75t_R u_ab_n (.A(a_buf), .B(b_buf), .Y(ab_n));
  INVx1_ASAP7_75t_R u_ab (.A(ab_n), .Y(ab));
  SDFHx1_ASAP7_75t_R \u_regs.hold$_DFF_P_  (.CLK(clk), .D(c_buf), .SE(scan_en), .SI(scan_in), .QN(hold_qn));
  BUFx2_ASAP7_75t_R out_y (.A(ab), .Y(y));
  BUFx2_ASAP7_75t_R out_z (.A(hold_qn), .Y(z));

  SDFHx1_ASAP7_75t_R spare_g000_00_sdfhx1 (.CLK(clk), .D(spare_g000_low), .SE(scan_en), .SI(hold_qn), .QN(chain_1));
  NAND2x1_ASAP7_75t_R spare_g000_01_nand2x1 (.A(spare_g000_high), .B(spare_g000_high), .Y());
  INVx1_ASAP7_75t_R spare_g000_02_invx1 (.A(spare_g000_low), .Y());
  TIEHIx1_ASAP7_75t_R spare_g000_03_tiehix1 (.H(spare_g000_high));
  TIELOx1_ASAP7_75t_R spare_g000_04_tielox1 (.L(spare_g000_low));

  SDFHx1_ASAP7_75t_R spare_g001_00_sdfhx1 (.CLK(clk), .D(spare_g001_low), .SE(scan_en), .SI(chain_1), .QN(scan_out));
  NAND2x1_ASAP7_75t_R spare_g001_01_nand2x1 (.A(spare_g001_high), .B(spare_g001_high), .Y());
  INVx1_ASAP7_75t_R spare_g001_02_invx1 (.A(spare_g001_low), .Y());
  TIEHIx1_ASAP7_75t_R spare_g001_03_tiehix1 (.H(spare_g001_high));
  TIELOx1_ASAP7_75t_R spare_g001_04_tielox1 (.L(spare_g001_low));
endmodule
