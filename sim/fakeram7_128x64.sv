// ---------------------------------------------------------------------------
// fakeram7_128x64.sv
// Simulation model of the 128 x 64 SRAM macro
// ---------------------------------------------------------------------------

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0] addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:127];

  // Write replaces the word. A read updates rd_out, and rd_out holds
  // otherwise, so an idle or write cycle never disturbs it.
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
