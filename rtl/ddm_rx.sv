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

  localparam int TX_W     = $clog2(TX);
  localparam int STEP_W   = (TX_PER_LANE > 1) ? $clog2(TX_PER_LANE) : 1;
  localparam int DIGITS_W = 3 * FACTOR_W;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic              stage_read;
  logic              stage_bank;
  logic [6:0]        stage_addr;
  logic              sample_shift;
  logic              rotator_active;
  logic [5:0]        twiddle_angle;
  logic              factor_fetch;
  logic [5:0]        factor_chirp;
  logic [STEP_W-1:0] factor_fetch_step;
  logic [STEP_W-1:0] factor_select_step;
  logic              lane_active;
  logic              lane_first;
  logic              lane_last;
  logic [STEP_W-1:0] lane_step;
  logic              hold_done;
  logic [5:0]        hold_hyp;
  logic              hold_rbank;
  logic              result_busy;
  logic              energy_busy;
  logic              result_read;
  logic              result_read_bank;
  logic [7:0]        result_read_addr;
  logic              bus_access;
  logic              bus_we;
  logic [TX_W-1:0]   bus_tx;
  logic [5:0]        bus_chirp;
  logic [23:0]       bus_wdata;

  ddm_rx_ctrl u_ctrl (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .go_valid           (go_valid),
    .go_bank            (go_bank),
    .go_slot            (go_slot),
    .go_rbank           (go_rbank),
    .eng_idle           (eng_idle),
    .sel_valid          (sel_valid),
    .sel_bank           (sel_bank),
    .sel_hyp            (sel_hyp),
    .chn_req            (chn_req),
    .chn_bank           (chn_bank),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_err            (reg_err),
    .stage_read         (stage_read),
    .stage_bank         (stage_bank),
    .stage_addr         (stage_addr),
    .sample_shift       (sample_shift),
    .rotator_active     (rotator_active),
    .twiddle_angle      (twiddle_angle),
    .factor_fetch       (factor_fetch),
    .factor_chirp       (factor_chirp),
    .factor_fetch_step  (factor_fetch_step),
    .factor_select_step (factor_select_step),
    .lane_active        (lane_active),
    .lane_first         (lane_first),
    .lane_last          (lane_last),
    .lane_step          (lane_step),
    .hold_done          (hold_done),
    .hold_hyp           (hold_hyp),
    .hold_rbank         (hold_rbank),
    .result_busy        (result_busy),
    .energy_busy        (energy_busy),
    .result_read        (result_read),
    .result_read_bank   (result_read_bank),
    .result_read_addr   (result_read_addr),
    .bus_access         (bus_access),
    .bus_we             (bus_we),
    .bus_tx             (bus_tx),
    .bus_chirp          (bus_chirp),
    .bus_wdata          (bus_wdata)
  );

  // ---------------------------------------------------------------------------
  // Staging and rotation
  // ---------------------------------------------------------------------------

  logic [2*SAMPLE_W-1:0] sample;
  logic [2*ROT_W-1:0]    rotated;

  ddm_stage u_stage (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_bank  (smp_bank),
    .smp_slot  (smp_slot),
    .smp_chirp (smp_chirp),
    .smp_data  (smp_data),
    .read      (stage_read),
    .read_bank (stage_bank),
    .read_addr (stage_addr),
    .shift     (sample_shift),
    .sample    (sample)
  );

  ddm_rotator u_rotator (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .active  (rotator_active),
    .angle   (twiddle_angle),
    .sample  (sample),
    .rotated (rotated)
  );

  // ---------------------------------------------------------------------------
  // Factors and lanes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][DIGITS_W-1:0]                    factor_digits;
  logic [LANES-1:0][TX_PER_LANE-1:0][2*CHAN_W-1:0]   lane_channels;
  logic [TX-1:0][2*CHAN_W-1:0]                       channels;

  ddm_factor_store u_factor_store (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .fetch         (factor_fetch),
    .fetch_chirp   (factor_chirp),
    .fetch_step    (factor_fetch_step),
    .select_step   (factor_select_step),
    .factor_digits (factor_digits),
    .bus_access    (bus_access),
    .bus_we        (bus_we),
    .bus_tx        (bus_tx),
    .bus_chirp     (bus_chirp),
    .bus_wdata     (bus_wdata),
    .reg_rdata     (reg_rdata)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    ddm_mac_lane u_lane (
      .clk           (clk_core),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .active        (lane_active),
      .first         (lane_first),
      .last          (lane_last),
      .step          (lane_step),
      .rotated       (rotated),
      .factor_digits (factor_digits[j]),
      .channel       (lane_channels[j])
    );

    // Lane j holds transmitters j, j + LANES and so on
    for (genvar k = 0; k < TX_PER_LANE; k++) begin : g_tx
      assign channels[j + LANES * k] = lane_channels[j][k];
    end
  end

  // ---------------------------------------------------------------------------
  // Results and energy
  // ---------------------------------------------------------------------------

  ddm_result u_result (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .start     (hold_done),
    .hyp       (hold_hyp),
    .bank      (hold_rbank),
    .channels  (channels),
    .busy      (result_busy),
    .read      (result_read),
    .read_bank (result_read_bank),
    .read_addr (result_read_addr),
    .chn_valid (chn_valid),
    .chn_data  (chn_data)
  );

  ddm_energy u_energy (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (hold_done),
    .hyp       (hold_hyp),
    .channels  (channels),
    .busy      (energy_busy),
    .nrg_valid (nrg_valid),
    .nrg_hyp   (nrg_hyp),
    .nrg_value (nrg_value)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The chains are stitched after placement
  logic [3:0] scan_in_unused;

  assign scan_in_unused = scan_in;
  assign scan_out       = '0;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The checks of the units (ddm_stage, ddm_factor_store, ddm_result,
  // ddm_rx_ctrl) hold in functional operation after a reset, and read
  // checks_armed. The state before the first reset is arbitrary. A shift
  // loads every register of the netlist, the top's reset synchronizer and
  // reset tree included, which can then hold rst_n low for up to four
  // cycles while the logic that drives the partition runs unreset. The
  // checks are therefore off while scan_en is high, and armed by a reset of
  // at least CHECK_ARM_CYCLES cycles; the minimum core reset is 64.
  // Synthesis ignores the checks, so that these registers drive nothing
  // there and are removed.
  localparam int CHECK_ARM_CYCLES = 8;

  logic [3:0] check_reset_cycles;
  logic       checks_armed;

  initial begin
    check_reset_cycles = '0;
    checks_armed       = 1'b0;
  end

  always @(posedge clk_core) begin
    if (scan_en) begin
      check_reset_cycles <= '0;
      checks_armed       <= 1'b0;
    end else if (!rst_n) begin
      if (check_reset_cycles == 4'(CHECK_ARM_CYCLES - 1))
        checks_armed <= 1'b1;
      else
        check_reset_cycles <= check_reset_cycles + 1'b1;
    end else begin
      check_reset_cycles <= '0;
    end
  end

endmodule
