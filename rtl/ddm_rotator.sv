// ---------------------------------------------------------------------------
// ddm_rotator.sv
// Rotation of each sample by the hypothesis twiddle
// ---------------------------------------------------------------------------

module ddm_rotator
  import ddm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  active,
  input  logic [5:0]            angle,
  input  logic [2*SAMPLE_W-1:0] sample,
  output logic [2*ROT_W-1:0]    rotated
);

  localparam int PRODUCT_W = SAMPLE_W + TWIDDLE_W;
  localparam int DIGITS    = TWIDDLE_W / 2;
  localparam int ROWS      = 2 * DIGITS + 1;

  logic gated_clk;

  ddm_clock_gate u_gate (
    .clk         (clk),
    .enable      (active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Twiddle register
  // ---------------------------------------------------------------------------

  logic [14:0] real_magnitude;
  logic        real_negative;
  logic [14:0] imag_magnitude;
  logic        imag_negative;

  ddm_twiddle u_twiddle (
    .angle          (angle),
    .real_magnitude (real_magnitude),
    .real_negative  (real_negative),
    .imag_magnitude (imag_magnitude),
    .imag_negative  (imag_negative)
  );

  // The twiddle is recoded before its register, off the multiplier path
  logic [DIGITS-1:0] real_one;
  logic [DIGITS-1:0] real_two;
  logic [DIGITS-1:0] real_high;
  logic [DIGITS-1:0] imag_one;
  logic [DIGITS-1:0] imag_two;
  logic [DIGITS-1:0] imag_high;

  ddm_booth_digits #(
    .MULTIPLIER_W (TWIDDLE_W)
  ) u_real_digits (
    .multiplier (TWIDDLE_W'(real_magnitude)),
    .one        (real_one),
    .two        (real_two),
    .high       (real_high)
  );

  ddm_booth_digits #(
    .MULTIPLIER_W (TWIDDLE_W)
  ) u_imag_digits (
    .multiplier (TWIDDLE_W'(imag_magnitude)),
    .one        (imag_one),
    .two        (imag_two),
    .high       (imag_high)
  );

  logic [DIGITS-1:0] real_one_q;
  logic [DIGITS-1:0] real_two_q;
  logic [DIGITS-1:0] real_high_q;
  logic              real_negative_q;
  logic [DIGITS-1:0] imag_one_q;
  logic [DIGITS-1:0] imag_two_q;
  logic [DIGITS-1:0] imag_high_q;
  logic              imag_negative_q;

  always_ff @(posedge gated_clk) begin
    real_one_q      <= real_one;
    real_two_q      <= real_two;
    real_high_q     <= real_high;
    real_negative_q <= real_negative;
    imag_one_q      <= imag_one;
    imag_two_q      <= imag_two;
    imag_high_q     <= imag_high;
    imag_negative_q <= imag_negative;
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  logic [SAMPLE_W-1:0] sample_i;
  logic [SAMPLE_W-1:0] sample_q;

  assign sample_i = sample[SAMPLE_W-1:0];
  assign sample_q = sample[2*SAMPLE_W-1:SAMPLE_W];

  // yI = xI wI - xQ wQ and yQ = xI wQ + xQ wI, with each twiddle part given
  // as a magnitude and a sign that the Booth digits take in
  logic [DIGITS-1:0][PRODUCT_W-1:0] rows_ii;
  logic [DIGITS-1:0][PRODUCT_W-1:0] rows_qq;
  logic [DIGITS-1:0][PRODUCT_W-1:0] rows_iq;
  logic [DIGITS-1:0][PRODUCT_W-1:0] rows_qi;
  logic                             negative_ii;
  logic                             negative_qq;
  logic                             negative_iq;
  logic                             negative_qi;

  ddm_booth_rows #(
    .MULTIPLICAND_W (SAMPLE_W),
    .DIGITS         (DIGITS)
  ) u_rows_ii (
    .multiplicand  (sample_i),
    .one           (real_one_q),
    .two           (real_two_q),
    .high          (real_high_q),
    .negate        (real_negative_q),
    .rows          (rows_ii),
    .last_negative (negative_ii)
  );

  ddm_booth_rows #(
    .MULTIPLICAND_W (SAMPLE_W),
    .DIGITS         (DIGITS)
  ) u_rows_qq (
    .multiplicand  (sample_q),
    .one           (imag_one_q),
    .two           (imag_two_q),
    .high          (imag_high_q),
    .negate        (~imag_negative_q),
    .rows          (rows_qq),
    .last_negative (negative_qq)
  );

  ddm_booth_rows #(
    .MULTIPLICAND_W (SAMPLE_W),
    .DIGITS         (DIGITS)
  ) u_rows_iq (
    .multiplicand  (sample_i),
    .one           (imag_one_q),
    .two           (imag_two_q),
    .high          (imag_high_q),
    .negate        (imag_negative_q),
    .rows          (rows_iq),
    .last_negative (negative_iq)
  );

  ddm_booth_rows #(
    .MULTIPLICAND_W (SAMPLE_W),
    .DIGITS         (DIGITS)
  ) u_rows_qi (
    .multiplicand  (sample_q),
    .one           (real_one_q),
    .two           (real_two_q),
    .high          (real_high_q),
    .negate        (real_negative_q),
    .rows          (rows_qi),
    .last_negative (negative_qi)
  );

  // The +1 of both last digits lands on one bit, so it enters as a two-bit
  // sum beside the rounding bit 2^13
  logic [PRODUCT_W-1:0] tail_i;
  logic [PRODUCT_W-1:0] tail_q;

  always_comb begin
    tail_i              = '0;
    tail_i[TWIDDLE_Q-1] = 1'b1;
    tail_i[TWIDDLE_W-2] = negative_ii ^ negative_qq;
    tail_i[TWIDDLE_W-1] = negative_ii & negative_qq;
    tail_q              = '0;
    tail_q[TWIDDLE_Q-1] = 1'b1;
    tail_q[TWIDDLE_W-2] = negative_iq ^ negative_qi;
    tail_q[TWIDDLE_W-1] = negative_iq & negative_qi;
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
  // Stage 2: final add and rounding
  // ---------------------------------------------------------------------------

  logic [ROT_W-1:0]     rotated_i;
  logic [ROT_W-1:0]     rotated_q;
  logic [TWIDDLE_Q-1:0] fraction_i_unused;
  logic [TWIDDLE_Q-1:0] fraction_q_unused;
  logic                 overflow_i_unused;
  logic                 overflow_q_unused;

  assign {overflow_i_unused, rotated_i, fraction_i_unused} = sum_i_q + carry_i_q;
  assign {overflow_q_unused, rotated_q, fraction_q_unused} = sum_q_q + carry_q_q;

  always_ff @(posedge gated_clk) begin
    rotated <= {rotated_q, rotated_i};
  end

endmodule
