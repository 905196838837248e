// ---------------------------------------------------------------------------
// ddm_regs.sv
// Core-side registers and register bus to the partitions
// ---------------------------------------------------------------------------

module ddm_regs
  import ddm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Access from the ring crossing
  input  logic                       access_start,
  input  logic                       access_write,
  input  logic [15:0]                access_address,
  input  logic [31:0]                access_wdata,
  output logic                       access_done,
  output logic [31:0]                access_rdata,
  output logic [1:0]                 access_status,

  // Control and settings
  output logic                       run,
  output logic                       stop,
  output logic [RANGE_W-1:0]         last_range,
  output logic [31:0]                threshold,
  output logic [1:0]                 ref_tx,
  input  logic                       stop_taken,

  // Engine state
  input  logic                       engine_empty,
  input  logic [RX-1:0]              eng_idle,
  input  logic                       framer_idle,
  input  logic                       record_empty,
  input  logic                       accumulator_idle,
  input  logic                       frame_end,
  input  logic [15:0]                short_cells,
  input  logic [15:0]                extra_beats,
  input  logic [TX-1:0][TOTAL_W-1:0] result_i,
  input  logic [TX-1:0][TOTAL_W-1:0] result_q,

  // Register bus
  input  logic                       rx_ready,
  output logic [RX-1:0]              reg_req,
  output logic                       reg_we,
  output logic [7:0]                 reg_addr,
  output logic [31:0]                reg_wdata,
  input  logic [RX-1:0]              reg_ack,
  input  logic [RX-1:0]              reg_err,
  input  logic [RX-1:0][31:0]        reg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h0DD3_0100;

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_BUSY  = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] DECODE = 2'd1;
  localparam logic [1:0] ISSUE  = 2'd2;
  localparam logic [1:0] WAIT   = 2'd3;

  // ---------------------------------------------------------------------------
  // Access capture
  // ---------------------------------------------------------------------------

  // The bundle from the ring domain is held while its request is up, and is
  // taken here on the start pulse that the request synchronizer gives
  logic [1:0]  state;
  logic        write;
  logic [15:0] address;
  logic [31:0] wdata;

  always_ff @(posedge clk) begin
    if (access_start) begin
      write   <= access_write;
      address <= access_address;
      wdata   <= access_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic       is_factor;
  logic       is_broadcast;
  logic       is_phase;
  logic       is_simple;
  logic [2:0] partition;
  logic [1:0] transmitter;

  assign is_factor    = address[15:11] == 5'b00010;
  assign is_broadcast = address[15:8] == 8'h18;
  assign is_phase     = address[15:4] == 12'h002;
  assign is_simple    = address[15:3] == 13'h0000;
  assign partition    = address[10:8];
  assign transmitter  = address[3:2];

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic        stopped;
  logic        idle;
  logic [31:0] frame_count;
  logic        write_ctrl;

  assign write_ctrl = state == DECODE && write && is_simple && address[2:0] == 3'd1;

  // A CTRL write in the cycle of a frame-end stop wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run     <= 1'b0;
      stop    <= 1'b0;
      stopped <= 1'b0;
    end else if (write_ctrl) begin
      run  <= wdata[0];
      stop <= wdata[1];
      if (wdata[0])
        stopped <= 1'b0;
    end else if (stop_taken) begin
      run     <= 1'b0;
      stopped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_range <= '1;
      threshold  <= '0;
      ref_tx     <= '0;
    end else if (state == DECODE && write && is_simple) begin
      case (address[2:0])
        3'd4:    last_range <= wdata[RANGE_W-1:0];
        3'd5:    threshold  <= wdata;
        3'd6:    ref_tx     <= wdata[1:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_count <= '0;
    else if (frame_end)
      frame_count <= frame_count + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b1;
    else
      idle <= !run && engine_empty && (&eng_idle) && framer_idle
           && record_empty && accumulator_idle;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [TOTAL_W-1:0] phase_total;
  logic [31:0]        phase_word;
  logic [31:0]        simple_word;

  assign phase_total = address[1] ? result_q[transmitter] : result_i[transmitter];
  assign phase_word  = address[0] ? 32'($signed(phase_total[TOTAL_W-1:32]))
                                  : phase_total[31:0];

  always_comb begin
    case (address[2:0])
      3'd0:    simple_word = ID_VALUE;
      3'd1:    simple_word = {30'd0, stop, run};
      3'd2:    simple_word = {30'd0, stopped, idle};
      3'd3:    simple_word = {extra_beats, short_cells};
      3'd4:    simple_word = 32'(last_range);
      3'd5:    simple_word = threshold;
      3'd6:    simple_word = {30'd0, ref_tx};
      default: simple_word = frame_count;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  logic          simple_writable;
  logic [RX-1:0] pending;
  logic [RX-1:0] pending_next;
  logic          refused;

  assign simple_writable = address[2:0] == 3'd1 || address[2:0] == 3'd4
                        || address[2:0] == 3'd5 || address[2:0] == 3'd6;
  assign pending_next    = pending & ~reg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      access_done <= 1'b0;
      reg_req     <= '0;
      pending     <= '0;
    end else begin
      access_done <= 1'b0;
      reg_req     <= '0;

      case (state)
        IDLE: begin
          if (access_start)
            state <= DECODE;
        end

        DECODE: begin
          if ((is_factor || (is_broadcast && write)) && idle) begin
            state <= ISSUE;
          end else begin
            access_done <= 1'b1;
            state       <= IDLE;
          end
        end

        // Partitions leave reset two cycles after the spine
        ISSUE: begin
          if (rx_ready) begin
            reg_req <= is_broadcast ? {RX{1'b1}} : RX'(1) << partition;
            pending <= is_broadcast ? {RX{1'b1}} : RX'(1) << partition;
            state   <= WAIT;
          end
        end

        WAIT: begin
          pending <= pending_next;
          if (pending_next == '0) begin
            access_done <= 1'b1;
            state       <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == ISSUE) begin
      reg_we    <= write;
      reg_addr  <= address[7:0];
      reg_wdata <= wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ISSUE)
      refused <= 1'b0;
    else if (state == WAIT && |(reg_ack & reg_err & pending))
      refused <= 1'b1;
  end

  // Response, held until the next access. The ring side may take it for up
  // to two ring cycles after a core reset has started, so the reset must not
  // clear it.
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      access_rdata <= '0;
      if (is_factor || is_broadcast) begin
        if (is_broadcast && !write)
          access_status <= STATUS_ERROR;
        else if (!idle)
          access_status <= STATUS_BUSY;
        else
          access_status <= STATUS_OK;
      end else if (is_phase) begin
        access_status <= write ? STATUS_ERROR : STATUS_OK;
        access_rdata  <= write ? 32'd0 : phase_word;
      end else if (is_simple) begin
        access_status <= (write && !simple_writable) ? STATUS_ERROR : STATUS_OK;
        access_rdata  <= write ? 32'd0 : simple_word;
      end else begin
        access_status <= STATUS_ERROR;
      end
    end else if (state == WAIT) begin
      if (reg_ack[partition] && !write)
        access_rdata <= reg_rdata[partition];
      if (pending_next == '0)
        access_status <= (refused || |(reg_ack & reg_err & pending)) ? STATUS_BUSY : STATUS_OK;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(access_start && state != IDLE))
        else $error("register access while one is in progress");
      assert (!(|(reg_ack & ~pending)))
        else $error("register bus acknowledge without a request");
    end
  end

endmodule
