// ---------------------------------------------------------------------------
// ddm_mac_lane.sv
// Complex multiply-accumulate lane with channel holding registers
// ---------------------------------------------------------------------------

module ddm_mac_lane
  import ddm_pkg::*;
#(
  localparam int STEP_W   = (TX_PER_LANE > 1) ? $clog2(TX_PER_LANE) : 1,
  localparam int DIGITS   = FACTOR_W / 2,
  localparam int DIGITS_W = 6 * DIGITS
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 active,
  input  logic                                 first,
  input  logic                                 last,
  input  logic [STEP_W-1:0]                    step,
  input  logic [2*ROT_W-1:0]                   rotated,
  input  logic [DIGITS_W-1:0]                  factor_digits,
  output logic [TX_PER_LANE-1:0][2*CHAN_W-1:0] channel
);

  localparam int PRODUCT_W = ROT_W + FACTOR_W;
  localparam int ROWS      = 2 * DIGITS + 1;

  logic gated_clk;

  ddm_clock_gate u_gate (
    .clk         (clk),
    .enable      (active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  logic [ROT_W-1:0]  rotated_i;
  logic [ROT_W-1:0]  rotated_q;
  logic [DIGITS-1:0] real_one;
  logic [DIGITS-1:0] real_two;
  logic [DIGITS-1:0] real_high;
  logic [DIGITS-1:0] imag_one;
  logic [DIGITS-1:0] imag_two;
  logic [DIGITS-1:0] imag_high;

  assign rotated_i = rotated[ROT_W-1:0];
  assign rotated_q = rotated[2*ROT_W-1:ROT_W];
  assign {imag_high, imag_two, imag_one, real_high, real_two, real_one} = factor_digits;

  // aI += yI PI - yQ PQ and aQ += yI PQ + yQ PI
  logic [DIGITS-1:0][PRODUCT_W-1:0] rows_ii;
  logic [DIGITS-1:0][PRODUCT_W-1:0] rows_qq;
  logic [DIGITS-1:0][PRODUCT_W-1:0] rows_iq;
  logic [DIGITS-1:0][PRODUCT_W-1:0] rows_qi;
  logic                             negative_ii;
  logic                             negative_qq;
  logic                             negative_iq;
  logic                             negative_qi;

  ddm_booth_rows #(
    .MULTIPLICAND_W (ROT_W),
    .DIGITS         (DIGITS)
  ) u_rows_ii (
    .multiplicand  (rotated_i),
    .one           (real_one),
    .two           (real_two),
    .high          (real_high),
    .negate        (1'b0),
    .rows          (rows_ii),
    .last_negative (negative_ii)
  );

  ddm_booth_rows #(
    .MULTIPLICAND_W (ROT_W),
    .DIGITS         (DIGITS)
  ) u_rows_qq (
    .multiplicand  (rotated_q),
    .one           (imag_one),
    .two           (imag_two),
    .high          (imag_high),
    .negate        (1'b1),
    .rows          (rows_qq),
    .last_negative (negative_qq)
  );

  ddm_booth_rows #(
    .MULTIPLICAND_W (ROT_W),
    .DIGITS         (DIGITS)
  ) u_rows_iq (
    .multiplicand  (rotated_i),
    .one           (imag_one),
    .two           (imag_two),
    .high          (imag_high),
    .negate        (1'b0),
    .rows          (rows_iq),
    .last_negative (negative_iq)
  );

  ddm_booth_rows #(
    .MULTIPLICAND_W (ROT_W),
    .DIGITS         (DIGITS)
  ) u_rows_qi (
    .multiplicand  (rotated_q),
    .one           (real_one),
    .two           (real_two),
    .high          (real_high),
    .negate        (1'b0),
    .rows          (rows_qi),
    .last_negative (negative_qi)
  );

  // The +1 of both last digits lands on one bit and enters as a two-bit sum
  logic [PRODUCT_W-1:0] tail_i;
  logic [PRODUCT_W-1:0] tail_q;

  always_comb begin
    tail_i             = '0;
    tail_i[FACTOR_W-2] = negative_ii ^ negative_qq;
    tail_i[FACTOR_W-1] = negative_ii & negative_qq;
    tail_q             = '0;
    tail_q[FACTOR_W-2] = negative_iq ^ negative_qi;
    tail_q[FACTOR_W-1] = negative_iq & negative_qi;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: reduction to two rows
  // ---------------------------------------------------------------------------

  logic [PRODUCT_W-1:0] sum_i;
  logic [PRODUCT_W-1:0] carry_i;
  logic [PRODUCT_W-1:0] sum_q;
  logic [PRODUCT_W-1:0] carry_q;

  ddm_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (PRODUCT_W)
  ) u_tree_i (
    .rows  ({tail_i, rows_qq, rows_ii}),
    .sum   (sum_i),
    .carry (carry_i)
  );

  ddm_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (PRODUCT_W)
  ) u_tree_q (
    .rows  ({tail_q, rows_qi, rows_iq}),
    .sum   (sum_q),
    .carry (carry_q)
  );

  logic [PRODUCT_W-1:0] sum_i_q;
  logic [PRODUCT_W-1:0] carry_i_q;
  logic [PRODUCT_W-1:0] sum_q_q;
  logic [PRODUCT_W-1:0] carry_q_q;

  always_ff @(posedge gated_clk) begin
    sum_i_q   <= sum_i;
    carry_i_q <= carry_i;
    sum_q_q   <= sum_q;
    carry_q_q <= carry_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: product
  // ---------------------------------------------------------------------------

  logic [PRODUCT_W-1:0] product_i;
  logic [PRODUCT_W-1:0] product_q;

  always_ff @(posedge gated_clk) begin
    product_i <= sum_i_q + carry_i_q;
    product_q <= sum_q_q + carry_q_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: accumulation
  // ---------------------------------------------------------------------------

  // One accumulator per transmitter of the lane, rotating so that the oldest
  // is the one that the incoming product belongs to. A new hypothesis starts
  // from 2^9, the rounding offset of the channel.
  localparam logic [ACC_W-1:0] ROUNDING = ACC_W'(1) << (CHAN_SHIFT - 1);

  // The start flag is taken one stage early and registered in the lane,
  // because it selects all 72 accumulator inputs
  logic first_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_q <= 1'b0;
    else
      first_q <= first;
  end

  logic [TX_PER_LANE-1:0][ACC_W-1:0] acc_i;
  logic [TX_PER_LANE-1:0][ACC_W-1:0] acc_q;
  logic [ACC_W-1:0]                  base_i;
  logic [ACC_W-1:0]                  base_q;

  assign base_i = first_q ? ROUNDING : acc_i[TX_PER_LANE-1];
  assign base_q = first_q ? ROUNDING : acc_q[TX_PER_LANE-1];

  always_ff @(posedge gated_clk) begin
    acc_i[0] <= base_i + ACC_W'($signed(product_i));
    acc_q[0] <= base_q + ACC_W'($signed(product_q));
    for (int k = 1; k < TX_PER_LANE; k++) begin
      acc_i[k] <= acc_i[k-1];
      acc_q[k] <= acc_q[k-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Channel holding registers
  // ---------------------------------------------------------------------------

  localparam int SHIFTED_W = ACC_W - CHAN_SHIFT;

  function automatic logic [CHAN_W-1:0] saturate(input logic [SHIFTED_W-1:0] value);
    logic [SHIFTED_W-CHAN_W:0] top;
    top = value[SHIFTED_W-1:CHAN_W-1];
    if (top == '0 || top == '1)
      saturate = value[CHAN_W-1:0];
    else
      saturate = {value[SHIFTED_W-1], {(CHAN_W-1){~value[SHIFTED_W-1]}}};
  endfunction

  // The low ten bits of each sum only round
  logic [SHIFTED_W-1:0]  channel_i;
  logic [SHIFTED_W-1:0]  channel_q;
  logic [CHAN_SHIFT-1:0] fraction_i_unused;
  logic [CHAN_SHIFT-1:0] fraction_q_unused;

  assign {channel_i, fraction_i_unused} = acc_i[0];
  assign {channel_q, fraction_q_unused} = acc_q[0];

  for (genvar k = 0; k < TX_PER_LANE; k++) begin : g_hold
    logic                hold_clk;
    logic [2*CHAN_W-1:0] hold_q;

    ddm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((last && step == STEP_W'(k)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_q <= {saturate(channel_q), saturate(channel_i)};
    end

    assign channel[k] = hold_q;
  end

endmodule
