// ---------------------------------------------------------------------------
// three_flops.v
// Scan chain of three flip-flops, the middle one gated
// ---------------------------------------------------------------------------

module three_flops (
  input  clk,
  input  scan_en,
  input  scan_in,
  input  enable,
  input  data,
  output scan_out
);

  wire q0;
  wire q1;
  wire gated_clk;

  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in), .QN(q0));

  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_L middle (.CLK(gated_clk), .D(data), .SE(scan_en), .SI(q0), .QN(q1));

  SDFHx1_ASAP7_75t_L last (.CLK(clk), .D(data), .SE(scan_en), .SI(q1), .QN(scan_out));

endmodule
