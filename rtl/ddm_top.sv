// ---------------------------------------------------------------------------
// ddm_top.sv
// Demodulator top: spine logic and eight partitions
// ---------------------------------------------------------------------------

module ddm_top
  import ddm_pkg::*;
(
  // Clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  // Cube stream
  input  logic         cube_valid,
  output logic         cube_ready,
  input  logic [255:0] cube_data,
  input  logic [9:0]   cube_range,

  // Record stream
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [191:0] rec_data,
  output logic [5:0]   rec_hyp,
  output logic [31:0]  rec_energy,
  output logic [9:0]   rec_range,
  output logic         rec_first,
  output logic         rec_last,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // Scan
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

endmodule
