// ---------------------------------------------------------------------------
// ddm_rx_ctrl.sv
// Partition control: starts, loop counters, decisions, register bus
// ---------------------------------------------------------------------------

module ddm_rx_ctrl
  import ddm_pkg::*;
#(
  localparam int TX_W   = $clog2(TX),
  localparam int STEP_W = (TX_PER_LANE > 1) ? $clog2(TX_PER_LANE) : 1
) (
  input  logic              clk,
  input  logic              rst_n,

  // Sequencing ports
  input  logic              go_valid,
  input  logic              go_bank,
  input  logic [1:0]        go_slot,
  input  logic              go_rbank,
  output logic              eng_idle,

  // Decision ports
  input  logic              sel_valid,
  input  logic              sel_bank,
  input  logic [5:0]        sel_hyp,

  // Readout ports
  input  logic              chn_req,
  input  logic              chn_bank,

  // Register bus ports
  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [7:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic              reg_err,

  // Staging reads (loop stage 0)
  output logic              stage_read,
  output logic              stage_bank,
  output logic [6:0]        stage_addr,
  output logic              sample_shift,

  // Rotator
  output logic              rotator_active,
  output logic [5:0]        twiddle_angle,

  // Factor reads
  output logic              factor_fetch,
  output logic [5:0]        factor_chirp,
  output logic [STEP_W-1:0] factor_fetch_step,
  output logic [STEP_W-1:0] factor_select_step,

  // Lanes
  output logic              lane_active,
  output logic              lane_first,
  output logic              lane_last,
  output logic [STEP_W-1:0] lane_step,

  // Channels of one hypothesis
  output logic              hold_done,
  output logic [5:0]        hold_hyp,
  output logic              hold_rbank,
  input  logic              result_busy,
  input  logic              energy_busy,

  // Result reads
  output logic              result_read,
  output logic              result_read_bank,
  output logic [7:0]        result_read_addr,

  // Factor access from the register bus
  output logic              bus_access,
  output logic              bus_we,
  output logic [TX_W-1:0]   bus_tx,
  output logic [5:0]        bus_chirp,
  output logic [23:0]       bus_wdata
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic        go_valid_q;
  logic        go_bank_q;
  logic [1:0]  go_slot_q;
  logic        go_rbank_q;
  logic        sel_valid_q;
  logic        sel_bank_q;
  logic [5:0]  sel_hyp_q;
  logic        chn_req_q;
  logic        chn_bank_q;
  logic        reg_req_q;
  logic        reg_we_q;
  logic [7:0]  reg_addr_q;
  logic [23:0] reg_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_valid_q  <= 1'b0;
      sel_valid_q <= 1'b0;
      chn_req_q   <= 1'b0;
      reg_req_q   <= 1'b0;
    end else begin
      go_valid_q  <= go_valid;
      sel_valid_q <= sel_valid;
      chn_req_q   <= chn_req;
      reg_req_q   <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    go_bank_q  <= go_bank;
    go_slot_q  <= go_slot;
    go_rbank_q <= go_rbank;
    sel_bank_q <= sel_bank;
    sel_hyp_q  <= sel_hyp;
    chn_bank_q <= chn_bank;
  end

  // The bus fields are held for the whole access
  always_ff @(posedge clk) begin
    if (reg_req) begin
      reg_we_q    <= reg_we;
      reg_addr_q  <= reg_addr;
      reg_wdata_q <= reg_wdata[23:0];
    end
  end

  logic [7:0] wdata_high_unused;

  assign wdata_high_unused = reg_wdata[31:24];

  // ---------------------------------------------------------------------------
  // Start queue
  // ---------------------------------------------------------------------------

  logic              running;
  logic              run_bank;
  logic [1:0]        run_slot;
  logic              run_rbank;
  logic              queued;
  logic              queue_bank;
  logic [1:0]        queue_slot;
  logic              queue_rbank;
  logic [5:0]        hyp;
  logic [5:0]        chirp;
  logic [STEP_W-1:0] step;
  logic              step_last;
  logic              chirp_last;
  logic              cell_last;
  logic              take_queue;
  logic              take_go;
  logic [5:0]        angle;

  assign step_last  = (step == STEP_W'(TX_PER_LANE - 1));
  assign chirp_last = step_last && (chirp == 6'd63);
  assign cell_last  = running && chirp_last && (hyp == 6'd63);

  // A start goes straight to the counters when they are free or finishing,
  // else into the queue
  assign take_queue = cell_last && queued;
  assign take_go    = go_valid_q && (!running || (cell_last && !queued));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      queued  <= 1'b0;
    end else begin
      if (take_queue || take_go)
        running <= 1'b1;
      else if (cell_last)
        running <= 1'b0;

      if (go_valid_q && !take_go)
        queued <= 1'b1;
      else if (take_queue)
        queued <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_queue) begin
      run_bank  <= queue_bank;
      run_slot  <= queue_slot;
      run_rbank <= queue_rbank;
    end else if (take_go) begin
      run_bank  <= go_bank_q;
      run_slot  <= go_slot_q;
      run_rbank <= go_rbank_q;
    end

    if (go_valid_q && !take_go) begin
      queue_bank  <= go_bank_q;
      queue_slot  <= go_slot_q;
      queue_rbank <= go_rbank_q;
    end
  end

  // The check starts once a reset has been seen, and holds only while the
  // partition has its checks armed (ddm_rx, Checks), since a shift of the
  // scan chains leaves the logic that drives the partition arbitrary
  logic reset_seen;
  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && rst_n && go_valid_q)
      assert (!ddm_rx.checks_armed || !(queued && !cell_last))
        else $error("third start while two cells are held");
  end

  // ---------------------------------------------------------------------------
  // Loop counters
  // ---------------------------------------------------------------------------

  // Hypothesis outer, chirp inner, lane step innermost, with the twiddle
  // angle h n mod 64 kept alongside. Every counter wraps to zero on the last
  // cycle of a cell, so a queued cell follows without a gap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hyp   <= '0;
      chirp <= '0;
      step  <= '0;
      angle <= '0;
    end else if (running) begin
      step <= step_last ? '0 : step + 1'b1;

      if (step_last)
        chirp <= chirp + 1'b1;

      if (chirp_last)
        hyp <= hyp + 1'b1;

      if (chirp_last)
        angle <= '0;
      else if (step_last)
        angle <= angle + hyp;
    end
  end

  assign stage_read = running && (step == '0) && !chirp[0];
  assign stage_bank = run_bank;
  assign stage_addr = {run_slot, chirp[5:1]};

  // ---------------------------------------------------------------------------
  // Loop stage tags
  // ---------------------------------------------------------------------------

  // Tag s describes the registers loaded s cycles after the counters
  localparam int STAGES = 8;

  logic [STAGES:1]             valid;
  logic [STAGES:1][STEP_W-1:0] step_tag;
  logic [2:1][5:0]             chirp_tag;
  logic [2:1][5:0]             angle_tag;
  logic [STAGES-2:3]           first_tag;
  logic [STAGES:3]             last_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[STAGES-1:1], running};
  end

  always_ff @(posedge clk) begin
    step_tag  <= {step_tag[STAGES-1:1], step};
    chirp_tag <= {chirp_tag[1], chirp};
    angle_tag <= {angle_tag[1], angle};
    first_tag <= {first_tag[STAGES-3:3], chirp_tag[2] == 6'd0};
    last_tag  <= {last_tag[STAGES-1:3], chirp_tag[2] == 6'd63};
  end

  // The staging word and the twiddle are registered at stage 3, the rotator
  // fills 4 and 5, the factors are addressed at 3 and registered at 5, the
  // lanes fill 6 to 8 and the channels are held at 9
  assign sample_shift       = valid[2] && (step_tag[2] == '0) && chirp_tag[2][0];
  assign twiddle_angle      = angle_tag[2];
  assign rotator_active     = valid[2] || valid[3] || valid[4];
  assign factor_fetch       = valid[2];
  assign factor_chirp       = chirp_tag[2];
  assign factor_fetch_step  = step_tag[2];
  assign factor_select_step = step_tag[4];
  assign lane_active        = valid[5] || valid[6] || valid[7];
  assign lane_first         = first_tag[6];
  assign lane_last          = valid[8] && last_tag[8];
  assign lane_step          = step_tag[8];

  // ---------------------------------------------------------------------------
  // Hypothesis of the channels held
  // ---------------------------------------------------------------------------

  // Taken when stage 0 starts the last chirp. The channels, their result
  // writes and their energy all follow within 64 cycles, before the next
  // hypothesis takes it again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_hyp   <= '0;
      hold_rbank <= 1'b0;
    end else if (running && chirp == 6'd63 && step == '0) begin
      hold_hyp   <= hyp;
      hold_rbank <= run_rbank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_done <= 1'b0;
    else
      hold_done <= lane_last && (lane_step == STEP_W'(TX_PER_LANE - 1));
  end

  // ---------------------------------------------------------------------------
  // Idle status
  // ---------------------------------------------------------------------------

  logic busy;

  assign busy = go_valid_q || running || queued || (|valid) || hold_done ||
                result_busy || energy_busy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      eng_idle <= 1'b1;
    else
      eng_idle <= !busy;
  end

  // ---------------------------------------------------------------------------
  // Decisions and readout
  // ---------------------------------------------------------------------------

  logic [1:0][5:0] decision;
  logic            read_active;
  logic [1:0]      read_count;
  logic            read_bank;
  logic [5:0]      read_hyp;

  always_ff @(posedge clk) begin
    if (!rst_n)
      decision <= '0;
    else if (sel_valid_q)
      decision[sel_bank_q] <= sel_hyp_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_count  <= '0;
    end else if (chn_req_q) begin
      read_active <= 1'b1;
      read_count  <= '0;
    end else if (read_active) begin
      read_count <= read_count + 1'b1;
      if (read_count == 2'd3)
        read_active <= 1'b0;
    end
  end

  // A decision that arrives with the request is taken directly
  always_ff @(posedge clk) begin
    if (chn_req_q) begin
      read_bank <= chn_bank_q;
      if (sel_valid_q && sel_bank_q == chn_bank_q)
        read_hyp <= sel_hyp_q;
      else
        read_hyp <= decision[chn_bank_q];
    end
  end

  assign result_read      = read_active;
  assign result_read_bank = read_bank;
  assign result_read_addr = {read_hyp, read_count};

  // ---------------------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------------------

  // Every request is answered four cycles after it reaches the port, done or
  // refused, which is when a factor read has its data
  logic [2:1] ack_delay;
  logic [2:1] err_delay;

  assign bus_access = reg_req_q && !busy;
  assign bus_we     = reg_we_q;
  assign bus_tx     = reg_addr_q[7:6];
  assign bus_chirp  = reg_addr_q[5:0];
  assign bus_wdata  = reg_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_delay <= '0;
      err_delay <= '0;
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
    end else begin
      ack_delay <= {ack_delay[1], reg_req_q};
      err_delay <= {err_delay[1], reg_req_q && busy};
      reg_ack   <= ack_delay[2];
      reg_err   <= err_delay[2];
    end
  end

endmodule
