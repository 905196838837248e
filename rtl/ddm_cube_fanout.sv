// ---------------------------------------------------------------------------
// ddm_cube_fanout.sv
// Sample registers of every partition along the spine
// ---------------------------------------------------------------------------

module ddm_cube_fanout
  import ddm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Beat from the cube port
  input  logic                beat_valid,
  input  logic                beat_bank,
  input  logic [1:0]          beat_slot,
  input  logic [5:0]          beat_chirp,
  input  logic [255:0]        beat_data,

  // Samples of each partition
  output logic [RX-1:0]       smp_valid,
  output logic [RX-1:0]       smp_bank,
  output logic [RX-1:0][1:0]  smp_slot,
  output logic [RX-1:0][5:0]  smp_chirp,
  output logic [RX-1:0][31:0] smp_data
);

  always_ff @(posedge clk) begin
    for (int k = 0; k < RX; k++) begin
      if (!rst_n)
        smp_valid[k] <= 1'b0;
      else
        smp_valid[k] <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < RX; k++) begin
      smp_bank[k]  <= beat_bank;
      smp_slot[k]  <= beat_slot;
      smp_chirp[k] <= beat_chirp;
      smp_data[k]  <= beat_data[32*k +: 32];
    end
  end

endmodule
