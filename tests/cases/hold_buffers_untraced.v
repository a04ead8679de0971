// A hold buffer chain cut off from the scan input that it fed
module pinner_oht (core_clk, scan_en, d, q);
  input core_clk;
  input scan_en;
  input d;
  output q;
  wire n1, n2, n3, n4;

  SDFHx1_ASAP7_75t_R first (.CLK(core_clk), .D(d), .SE(scan_en), .SI(d), .QN(n1));
  BUFx2_ASAP7_75t_R hold1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R hold2 (.A(n2), .Y(n3));
  SDFHx1_ASAP7_75t_R second (.CLK(core_clk), .D(n1), .SE(scan_en), .SI(n4), .QN(q));
endmodule
