// ---------------------------------------------------------------------------
// ddm_rx.sv
// Receive partition: staging, fit, results and energy
// ---------------------------------------------------------------------------

module ddm_rx
  import ddm_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,

  // Samples
  input  logic        smp_valid,
  input  logic        smp_bank,
  input  logic [1:0]  smp_slot,
  input  logic [5:0]  smp_chirp,
  input  logic [31:0] smp_data,

  // Sequencing
  input  logic        go_valid,
  input  logic        go_bank,
  input  logic [1:0]  go_slot,
  input  logic        go_rbank,
  output logic        eng_idle,

  // Energy
  output logic        nrg_valid,
  output logic [5:0]  nrg_hyp,
  output logic [47:0] nrg_value,

  // Decision
  input  logic        sel_valid,
  input  logic        sel_bank,
  input  logic [5:0]  sel_hyp,

  // Readout
  input  logic        chn_req,
  input  logic        chn_bank,
  output logic        chn_valid,
  output logic [47:0] chn_data,

  // Register bus
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  // Scan
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
