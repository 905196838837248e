// ---------------------------------------------------------------------------
// ddm_framer.sv
// Record readout from the partitions, in cell order
// ---------------------------------------------------------------------------

module ddm_framer
  import ddm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Settings
  input  logic [RANGE_W-1:0]    last_range,
  input  logic [31:0]           threshold,

  // Readout order from the sequencer
  input  logic                  order_push,
  input  logic                  order_marker,
  input  logic                  order_rbank,
  output logic                  order_full,
  output logic                  release_valid,
  output logic                  release_bank,

  // Decision from the selector
  input  logic                  decision_valid,
  input  logic                  decision_rbank,
  input  logic [5:0]            decision_hyp,
  input  logic [31:0]           decision_energy,
  input  logic [RANGE_W-1:0]    decision_range,

  // Partition readout
  output logic [RX-1:0]         chn_req,
  output logic                  chn_bank,
  input  logic [RX-1:0]         chn_valid,
  input  logic [RX-1:0][47:0]   chn_data,

  // Beat to the record port and the accumulator
  input  logic                  record_room,
  input  logic                  accumulator_idle,
  output logic                  beat_valid,
  output logic [191:0]          beat_data,
  output logic [5:0]            beat_hyp,
  output logic [31:0]           beat_energy,
  output logic [RANGE_W-1:0]    beat_range,
  output logic                  beat_first,
  output logic                  beat_last,
  output logic                  beat_accumulate,
  output logic                  frame_end,
  output logic                  idle
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] REQUEST = 3'd1;
  localparam logic [2:0] COLLECT = 3'd2;
  localparam logic [2:0] ADVANCE = 3'd3;
  localparam logic [2:0] CLOSE   = 3'd4;

  // ---------------------------------------------------------------------------
  // Decisions per result bank
  // ---------------------------------------------------------------------------

  logic [1:0]         decided;
  logic [5:0]         bank_hyp    [2];
  logic [31:0]        bank_energy [2];
  logic [RANGE_W-1:0] bank_range  [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided <= 2'b00;
    end else begin
      if (decision_valid)
        decided[decision_rbank] <= 1'b1;
      if (release_valid)
        decided[release_bank] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid) begin
      bank_hyp[decision_rbank]    <= decision_hyp;
      bank_energy[decision_rbank] <= decision_energy;
      bank_range[decision_rbank]  <= decision_range;
    end
  end

  // ---------------------------------------------------------------------------
  // Readout order
  // ---------------------------------------------------------------------------

  logic       order_is_marker [4];
  logic       order_bank      [4];
  logic [1:0] order_write;
  logic [1:0] order_read;
  logic [2:0] order_count;
  logic       order_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      if (order_push)
        order_write <= order_write + 2'd1;
      if (order_pop)
        order_read <= order_read + 2'd1;
      if (order_push && !order_pop)
        order_count <= order_count + 3'd1;
      else if (order_pop && !order_push)
        order_count <= order_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_is_marker[order_write] <= order_marker;
      order_bank[order_write]      <= order_rbank;
    end
  end

  assign order_full = order_count == 3'd4;

  // ---------------------------------------------------------------------------
  // Readout sequence
  // ---------------------------------------------------------------------------

  logic [2:0]  state;
  logic [2:0]  partition;
  logic [1:0]  word;
  logic        rbank;
  logic        head_valid;
  logic        head_marker;
  logic        head_bank;
  logic        word_valid;
  logic [47:0] word_data;

  assign head_valid  = order_count != 3'd0;
  assign head_marker = order_is_marker[order_read];
  assign head_bank   = order_bank[order_read];

  // Only the partition that was asked drives chn_valid
  always_comb begin
    word_valid = 1'b0;
    word_data  = '0;
    for (int k = 0; k < RX; k++) begin
      word_valid = word_valid | chn_valid[k];
      word_data  = word_data | (chn_data[k] & {48{chn_valid[k]}});
    end
  end

  assign order_pop = (state == IDLE && head_valid && head_marker)
                  || (state == ADVANCE && partition == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      chn_req       <= '0;
      beat_valid    <= 1'b0;
      release_valid <= 1'b0;
      frame_end     <= 1'b0;
    end else begin
      chn_req       <= '0;
      beat_valid    <= 1'b0;
      release_valid <= 1'b0;
      frame_end     <= 1'b0;

      case (state)
        IDLE: begin
          if (head_valid && head_marker)
            state <= CLOSE;
          else if (head_valid && decided[head_bank])
            state <= REQUEST;
        end

        // Read the next partition only when the beat can be taken and the
        // accumulator has finished the products of the previous one
        REQUEST: begin
          if (record_room && accumulator_idle) begin
            chn_req[partition] <= 1'b1;
            state              <= COLLECT;
          end
        end

        COLLECT: begin
          if (word_valid && word == 2'd3) begin
            beat_valid <= 1'b1;
            state      <= ADVANCE;
          end
        end

        ADVANCE: begin
          if (partition == 3'd7) begin
            release_valid <= 1'b1;
            if (bank_range[rbank] == last_range)
              state <= CLOSE;
            else
              state <= IDLE;
          end else begin
            state <= REQUEST;
          end
        end

        CLOSE: begin
          if (accumulator_idle) begin
            frame_end <= 1'b1;
            state     <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      partition <= 3'd0;
      rbank     <= head_bank;
    end else if (state == ADVANCE) begin
      partition <= partition + 3'd1;
    end

    if (state == REQUEST)
      word <= 2'd0;
    else if (word_valid)
      word <= word + 2'd1;

    if (word_valid)
      beat_data <= {word_data, beat_data[191:48]};

    if (state == COLLECT) begin
      beat_first <= partition == 3'd0;
      beat_last  <= partition == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    chn_bank <= rbank;
  end

  assign release_bank    = rbank;
  assign beat_hyp        = bank_hyp[rbank];
  assign beat_energy     = bank_energy[rbank];
  assign beat_range      = bank_range[rbank];
  assign beat_accumulate = bank_energy[rbank] >= threshold;
  assign idle            = state == IDLE && !head_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(order_push && order_full))
        else $error("readout order overflow");
      assert ($countones(chn_valid) <= 1)
        else $error("two partitions answered at once");
      assert (!(word_valid && state != COLLECT))
        else $error("channel word outside a readout");
    end
  end

endmodule
