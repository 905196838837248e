// ---------------------------------------------------------------------------
// ddm_reset_sync.sv
// Two-stage synchronizer of an asynchronous reset
// ---------------------------------------------------------------------------

module ddm_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic meta;

  // No ASAP7 scan flip-flop has an asynchronous reset, so both assertion and
  // release are taken on the clock. The reset must last at least two edges.
  always_ff @(posedge clk) begin
    meta       <= rst_async_n;
    rst_sync_n <= meta;
  end

endmodule
