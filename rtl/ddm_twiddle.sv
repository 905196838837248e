// ---------------------------------------------------------------------------
// ddm_twiddle.sv
// Twiddle magnitudes and signs from a quarter-wave table
// ---------------------------------------------------------------------------

module ddm_twiddle (
  input  logic [5:0]  angle,
  output logic [14:0] real_magnitude,
  output logic        real_negative,
  output logic [14:0] imag_magnitude,
  output logic        imag_negative
);

  // round(16384 sin(2 pi i / 64)), half away from zero
  function automatic logic [14:0] quarter_sine(input logic [4:0] index);
    case (index)
      5'd0:    quarter_sine = 15'd0;
      5'd1:    quarter_sine = 15'd1606;
      5'd2:    quarter_sine = 15'd3196;
      5'd3:    quarter_sine = 15'd4756;
      5'd4:    quarter_sine = 15'd6270;
      5'd5:    quarter_sine = 15'd7723;
      5'd6:    quarter_sine = 15'd9102;
      5'd7:    quarter_sine = 15'd10394;
      5'd8:    quarter_sine = 15'd11585;
      5'd9:    quarter_sine = 15'd12665;
      5'd10:   quarter_sine = 15'd13623;
      5'd11:   quarter_sine = 15'd14449;
      5'd12:   quarter_sine = 15'd15137;
      5'd13:   quarter_sine = 15'd15679;
      5'd14:   quarter_sine = 15'd16069;
      5'd15:   quarter_sine = 15'd16305;
      default: quarter_sine = 15'd16384;
    endcase
  endfunction

  logic [4:0] offset;
  logic [4:0] mirror;

  assign offset = {1'b0, angle[3:0]};
  assign mirror = 5'd16 - offset;

  // Quadrant folding
  // w = cos - j sin, so the imaginary part is negative in the first half turn.
  assign real_magnitude = quarter_sine(angle[4] ? offset : mirror);
  assign imag_magnitude = quarter_sine(angle[4] ? mirror : offset);
  assign real_negative  = angle[5] ^ angle[4];
  assign imag_negative  = ~angle[5];

endmodule
