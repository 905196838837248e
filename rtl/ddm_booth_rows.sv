// ---------------------------------------------------------------------------
// ddm_booth_rows.sv
// Radix-4 Booth partial product rows of one signed product
// ---------------------------------------------------------------------------

module ddm_booth_rows #(
  parameter int MULTIPLICAND_W = 16,
  parameter int DIGITS         = 8
) (
  input  logic [MULTIPLICAND_W-1:0]                       multiplicand,
  input  logic [DIGITS-1:0]                               one,
  input  logic [DIGITS-1:0]                               two,
  input  logic [DIGITS-1:0]                               high,
  input  logic                                            negate,
  output logic [DIGITS-1:0][MULTIPLICAND_W+2*DIGITS-1:0]  rows,
  output logic                                            last_negative
);

  localparam int FULL_W = MULTIPLICAND_W + 2 * DIGITS;
  localparam int SIGN   = MULTIPLICAND_W;

  logic [DIGITS-1:0] negative;

  assign negative = high ^ {DIGITS{negate}};

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [SIGN:0]     selected;
    logic [SIGN:0]     part;
    logic [FULL_W-1:0] row;

    // Multiple selection
    assign selected = one[i] ? {multiplicand[SIGN-1], multiplicand} :
                      two[i] ? {multiplicand, 1'b0} :
                               '0;

    assign part = selected ^ {(SIGN+1){negative[i]}};

    // Row placement
    // Sign extension is replaced by constant ones (s s ~s on the first row,
    // 1 ~s on the others). They add up to 2^FULL_W, which vanishes modulo the
    // product width. The +1 of a negated row goes into a free bit of the next.
    if (i == 0) begin : g_first_row
      assign row = FULL_W'({~part[SIGN], part[SIGN], part});
    end else begin : g_next_row
      assign row = (FULL_W'({1'b1, ~part[SIGN], part[SIGN-1:0]}) << (2 * i)) |
                   (FULL_W'(negative[i-1]) << (2 * i - 2));
    end

    assign rows[i] = row;
  end

  assign last_negative = negative[DIGITS-1];

endmodule
