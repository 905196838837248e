// ---------------------------------------------------------------------------
// ddm_energy.sv
// Energy of one hypothesis from a shared squarer
// ---------------------------------------------------------------------------

module ddm_energy
  import ddm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        start,
  input  logic [5:0]                  hyp,
  input  logic [TX-1:0][2*CHAN_W-1:0] channels,
  output logic                        busy,

  // Energy ports
  output logic                        nrg_valid,
  output logic [5:0]                  nrg_hyp,
  output logic [NRG_W-1:0]            nrg_value
);

  localparam int TERMS      = 2 * TX;
  localparam int TERM_W     = $clog2(TERMS);
  localparam int DIGITS     = CHAN_W / 2;
  localparam int SQUARE_W   = 2 * CHAN_W;
  localparam int TOTAL_BITS = NRG_W + 2;

  // ---------------------------------------------------------------------------
  // Term sequence
  // ---------------------------------------------------------------------------

  // The eight squares go through the squarer one per cycle, I before Q and
  // transmitter 0 first
  logic              feeding;
  logic [TERM_W-1:0] term;
  logic [3:1]        term_valid;
  logic [3:1]        term_first;
  logic [3:1]        term_last;
  logic              done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feeding <= 1'b0;
      term    <= '0;
    end else if (start) begin
      feeding <= 1'b1;
      term    <= '0;
    end else if (feeding) begin
      term <= term + 1'b1;
      if (term == TERM_W'(TERMS - 1))
        feeding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= '0;
      done       <= 1'b0;
    end else begin
      term_valid <= {term_valid[2:1], feeding};
      done       <= term_valid[3] && term_last[3];
    end
  end

  always_ff @(posedge clk) begin
    term_first <= {term_first[2:1], term == '0};
    term_last  <= {term_last[2:1], term == TERM_W'(TERMS - 1)};
  end

  assign busy = feeding || (|term_valid) || done;

  // ---------------------------------------------------------------------------
  // Datapath clock
  // ---------------------------------------------------------------------------

  logic gated_clk;
  logic output_clk;

  ddm_clock_gate u_gate (
    .clk         (clk),
    .enable      (feeding | (|term_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  ddm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // ---------------------------------------------------------------------------
  // Stage 1: operand and its digits
  // ---------------------------------------------------------------------------

  logic [2*CHAN_W-1:0] pair;
  logic [CHAN_W-1:0]   operand;
  logic [DIGITS-1:0]   operand_one;
  logic [DIGITS-1:0]   operand_two;
  logic [DIGITS-1:0]   operand_high;

  assign pair    = channels[term[TERM_W-1:1]];
  assign operand = term[0] ? pair[2*CHAN_W-1:CHAN_W] : pair[CHAN_W-1:0];

  ddm_booth_digits #(
    .MULTIPLIER_W (CHAN_W)
  ) u_digits (
    .multiplier (operand),
    .one        (operand_one),
    .two        (operand_two),
    .high       (operand_high)
  );

  logic [CHAN_W-1:0] operand_q;
  logic [DIGITS-1:0] operand_one_q;
  logic [DIGITS-1:0] operand_two_q;
  logic [DIGITS-1:0] operand_high_q;

  always_ff @(posedge gated_clk) begin
    operand_q      <= operand;
    operand_one_q  <= operand_one;
    operand_two_q  <= operand_two;
    operand_high_q <= operand_high;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: reduction to two rows
  // ---------------------------------------------------------------------------

  logic [DIGITS-1:0][SQUARE_W-1:0] rows;
  logic                            last_negative;
  logic [SQUARE_W-1:0]             tail;
  logic [SQUARE_W-1:0]             sum;
  logic [SQUARE_W-1:0]             carry;

  ddm_booth_rows #(
    .MULTIPLICAND_W (CHAN_W),
    .DIGITS         (DIGITS)
  ) u_rows (
    .multiplicand  (operand_q),
    .one           (operand_one_q),
    .two           (operand_two_q),
    .high          (operand_high_q),
    .negate        (1'b0),
    .rows          (rows),
    .last_negative (last_negative)
  );

  always_comb begin
    tail               = '0;
    tail[CHAN_W-2]     = last_negative;
  end

  ddm_csa_tree #(
    .ROWS  (DIGITS + 1),
    .WIDTH (SQUARE_W)
  ) u_tree (
    .rows  ({tail, rows}),
    .sum   (sum),
    .carry (carry)
  );

  logic [SQUARE_W-1:0] sum_q;
  logic [SQUARE_W-1:0] carry_q;

  always_ff @(posedge gated_clk) begin
    sum_q   <= sum;
    carry_q <= carry;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: square
  // ---------------------------------------------------------------------------

  // A square of a 24-bit value is at most 2^46, so bit 47 is always clear
  logic [SQUARE_W-1:0]   square;
  logic [SQUARE_W-2:0]   square_q;
  logic                  square_top_unused;

  assign square            = sum_q + carry_q;
  assign square_top_unused = square[SQUARE_W-1];

  always_ff @(posedge gated_clk) begin
    square_q <= square[SQUARE_W-2:0];
  end

  // ---------------------------------------------------------------------------
  // Stage 4: sum of the eight squares
  // ---------------------------------------------------------------------------

  logic [TOTAL_BITS-1:0] total;

  always_ff @(posedge gated_clk) begin
    if (term_first[3])
      total <= TOTAL_BITS'(square_q);
    else
      total <= total + TOTAL_BITS'(square_q);
  end

  // ---------------------------------------------------------------------------
  // Energy ports
  // ---------------------------------------------------------------------------

  logic [1:0] total_low_unused;

  assign total_low_unused = total[1:0];

  always_ff @(posedge output_clk) begin
    nrg_value <= total[TOTAL_BITS-1:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nrg_valid <= 1'b0;
      nrg_hyp   <= '0;
    end else begin
      nrg_valid <= done;
      if (done)
        nrg_hyp <= hyp;
    end
  end

endmodule
