// ---------------------------------------------------------------------------
// ddm_booth_digits.sv
// Radix-4 Booth recoding of a signed multiplier
// ---------------------------------------------------------------------------

module ddm_booth_digits #(
  parameter int MULTIPLIER_W = 16
) (
  input  logic [MULTIPLIER_W-1:0]   multiplier,
  output logic [MULTIPLIER_W/2-1:0] one,
  output logic [MULTIPLIER_W/2-1:0] two,
  output logic [MULTIPLIER_W/2-1:0] high
);

  localparam int DIGITS = MULTIPLIER_W / 2;

  logic [MULTIPLIER_W:0] extended;

  assign extended = {multiplier, 1'b0};

  // Digit i is -2 b[2i+1] + b[2i] + b[2i-1], and high gives its sign
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    assign one[i]  = extended[2*i+1] ^ extended[2*i];
    assign two[i]  = (extended[2*i+2] & ~extended[2*i+1] & ~extended[2*i]) |
                     (~extended[2*i+2] & extended[2*i+1] & extended[2*i]);
    assign high[i] = extended[2*i+2];
  end

endmodule
