// ---------------------------------------------------------------------------
// ddm_phase_acc.sv
// Phase-center accumulation with one shared multiplier
// ---------------------------------------------------------------------------

module ddm_phase_acc
  import ddm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Record beats
  input  logic                        beat_valid,
  input  logic                        beat_accumulate,
  input  logic [191:0]                beat_data,
  input  logic [1:0]                  ref_tx,
  input  logic                        frame_end,
  output logic                        idle,

  // Totals of the last frame
  output logic [TX-1:0][TOTAL_W-1:0]  result_i,
  output logic [TX-1:0][TOTAL_W-1:0]  result_q
);

  // ---------------------------------------------------------------------------
  // Product sequence
  // ---------------------------------------------------------------------------

  // Product k of a beat serves transmitter k / 4, in this order:
  //   0: +cI cI(ref) to SI   1: +cQ cQ(ref) to SI
  //   2: +cQ cI(ref) to SQ   3: -cI cQ(ref) to SQ
  // so the totals are served in the order SI0, SQ0, SI1, SQ1, ..., two
  // products each.
  logic       active;
  logic [3:0] index;
  logic       operand_valid;
  logic       partial_valid;
  logic       compress_valid;
  logic       product_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      operand_valid  <= 1'b0;
      partial_valid  <= 1'b0;
      compress_valid <= 1'b0;
      product_valid  <= 1'b0;
    end else begin
      if (beat_valid && beat_accumulate)
        active <= 1'b1;
      else if (index == 4'd15)
        active <= 1'b0;
      operand_valid  <= active;
      partial_valid  <= operand_valid;
      compress_valid <= partial_valid;
      product_valid  <= compress_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid)
      index <= 4'd0;
    else if (active)
      index <= index + 4'd1;
  end

  assign idle = !active && !operand_valid && !partial_valid && !compress_valid && !product_valid;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // The reset is part of the enable, so the totals clear behind a closed gate
  logic enable;
  logic gated_clk;

  assign enable = beat_valid || !idle || frame_end || !rst_n;

  ddm_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Stage 1: operands
  // ---------------------------------------------------------------------------

  // The reference channel is taken once per beat. The subtraction is made
  // by negating its Q part, which takes 25 bits because -(-2^23) does not
  // fit in 24.
  logic signed [23:0] reference_i;
  logic signed [23:0] reference_q;
  logic signed [24:0] reference_q_negated;
  logic [1:0]         transmitter;
  logic [1:0]         step;
  logic               channel_q;
  logic signed [23:0] operand_a;
  logic signed [24:0] operand_b;
  logic               operand_rotate;

  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      reference_i <= beat_data[48*ref_tx +: 24];
      reference_q <= beat_data[48*ref_tx + 24 +: 24];
    end
    reference_q_negated <= -25'(reference_q);
  end

  assign transmitter = index[3:2];
  assign step        = index[1:0];
  assign channel_q   = step == 2'd1 || step == 2'd2;

  always_ff @(posedge gated_clk) begin
    operand_a <= beat_data[48*transmitter + 24*channel_q +: 24];
    case (step)
      2'd0:    operand_b <= 25'(reference_i);
      2'd1:    operand_b <= 25'(reference_q);
      2'd2:    operand_b <= 25'(reference_i);
      default: operand_b <= reference_q_negated;
    endcase
    operand_rotate <= step[0];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: partial products
  // ---------------------------------------------------------------------------

  // Four 6-bit digits of a, the top one signed, times the two halves of b,
  // the high half signed
  logic signed [19:0] partial_low  [4];
  logic signed [19:0] partial_high [4];
  logic               partial_rotate;

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 3; k++) begin
      partial_low[k]  <= $signed({1'b0, operand_a[6*k +: 6]}) * $signed({1'b0, operand_b[11:0]});
      partial_high[k] <= $signed({1'b0, operand_a[6*k +: 6]}) * $signed(operand_b[24:12]);
    end
    partial_low[3]  <= $signed(operand_a[23:18]) * $signed({1'b0, operand_b[11:0]});
    partial_high[3] <= $signed(operand_a[23:18]) * $signed(operand_b[24:12]);
    partial_rotate  <= operand_rotate;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: carry-save tree, eight terms to two
  // ---------------------------------------------------------------------------

  logic [7:0][47:0] terms;
  logic [47:0]      tree_sum;
  logic [47:0]      tree_carry;
  logic [47:0]      compress_sum;
  logic [47:0]      compress_carry;
  logic             compress_rotate;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      terms[2*k]   = 48'(partial_low[k])  << (6*k);
      terms[2*k+1] = 48'(partial_high[k]) << (6*k + 12);
    end
  end

  ddm_csa_tree #(
    .ROWS  (8),
    .WIDTH (48)
  ) u_tree (
    .rows  (terms),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge gated_clk) begin
    compress_sum    <= tree_sum;
    compress_carry  <= tree_carry;
    compress_rotate <= partial_rotate;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: 48-bit product
  // ---------------------------------------------------------------------------

  logic [47:0] product;
  logic        product_rotate;

  always_ff @(posedge gated_clk) begin
    product        <= compress_sum + compress_carry;
    product_rotate <= compress_rotate;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: totals
  // ---------------------------------------------------------------------------

  // The totals form a circular shift register, so the adder only reads
  // entry 0. The second product of each pair shifts it by one place, and a
  // whole beat of 16 products brings it back into order.
  logic [TOTAL_W-1:0] total  [2*TX];
  logic [TOTAL_W-1:0] result [2*TX];
  logic [TOTAL_W-1:0] sum;

  assign sum = total[0] + {{(TOTAL_W-48){product[47]}}, product};

  always_ff @(posedge gated_clk) begin
    if (!rst_n || frame_end) begin
      for (int k = 0; k < 2*TX; k++)
        total[k] <= '0;
    end else if (product_valid && !product_rotate) begin
      total[0] <= sum;
    end else if (product_valid) begin
      for (int k = 0; k < 2*TX-1; k++)
        total[k] <= total[k+1];
      total[2*TX-1] <= sum;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 2*TX; k++) begin
      if (!rst_n)
        result[k] <= '0;
      else if (frame_end)
        result[k] <= total[k];
    end
  end

  always_comb begin
    for (int t = 0; t < TX; t++) begin
      result_i[t] = result[2*t];
      result_q[t] = result[2*t+1];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(frame_end && !idle))
        else $error("frame end while products are in flight");
      assert (!(beat_valid && !idle))
        else $error("beat while products are in flight");
    end
  end

endmodule
