// Changed RTL, synthesized: a sticky flag seen <= seen | c, and y = a & b | seen
module eco_case (clk, scan_en, scan_in, a, b, c, y, z, scan_out);
  input clk, scan_en, scan_in, a, b, c;
  output y, z, scan_out;
  wire ab_n, c_n, hold_qn, seen_next, seen_qn;

  NAND2x1_ASAP7_75t_R u_ab_n (.A(a), .B(b), .Y(ab_n));
  INVx1_ASAP7_75t_R u_c_n (.A(c), .Y(c_n));
  NAND2x1_ASAP7_75t_R u_seen_next (.A(seen_qn), .B(c_n), .Y(seen_next));
  NAND2x1_ASAP7_75t_R u_y (.A(ab_n), .B(seen_qn), .Y(y));
  SDFHx1_ASAP7_75t_R \u_regs.hold$_DFF_P_  (.CLK(clk), .D(c), .SE(scan_en), .SI(scan_in), .QN(hold_qn));
  SDFHx1_ASAP7_75t_R \u_regs.seen$_DFF_P_  (.CLK(clk), .D(seen_next), .SE(scan_en), .SI(hold_qn), .QN(seen_qn));
  BUFx2_ASAP7_75t_R out_z (.A(hold_qn), .Y(z));
  BUFx2_ASAP7_75t_R out_scan (.A(seen_qn), .Y(scan_out));
endmodule
