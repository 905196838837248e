// ---------------------------------------------------------------------------
// ddm_icg_model.sv
// Simulation model of the ASAP7 clock gate cell
// ---------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
