// ---------------------------------------------------------------------------
// ddm_rec_port.sv
// Record stream output registers and skid buffer
// ---------------------------------------------------------------------------

module ddm_rec_port
  import ddm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Beat from the framer
  input  logic               beat_valid,
  input  logic [191:0]       beat_data,
  input  logic [5:0]         beat_hyp,
  input  logic [31:0]        beat_energy,
  input  logic [RANGE_W-1:0] beat_range,
  input  logic               beat_first,
  input  logic               beat_last,
  output logic               room,
  output logic               empty,

  // Record stream
  output logic               rec_valid,
  input  logic               rec_ready,
  output logic [191:0]       rec_data,
  output logic [5:0]         rec_hyp,
  output logic [31:0]        rec_energy,
  output logic [RANGE_W-1:0] rec_range,
  output logic               rec_first,
  output logic               rec_last
);

  localparam int BEAT_W = 192 + 6 + 32 + RANGE_W + 2;

  logic [BEAT_W-1:0] beat;
  logic [BEAT_W-1:0] skid_beat;
  logic [BEAT_W-3:0] output_beat;
  logic              skid_valid;
  logic              advance;

  assign beat = {beat_last, beat_first, beat_range, beat_energy, beat_hyp, beat_data};

  // The output registers move on in the cycle in which the sink takes the
  // beat, so rec_ready reaches their enables directly. The skid register
  // follows the input whenever it is empty, to keep rec_ready off its
  // enables.
  assign advance = !rec_valid || rec_ready;

  // The synchronized reset also gates the pin, so that no beat leaves at
  // the edge at which the reset reaches the registers
  logic valid_held;

  assign rec_valid = valid_held && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_held <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      valid_held <= skid_valid || beat_valid;
      skid_valid <= 1'b0;
    end else if (beat_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      output_beat <= skid_valid ? skid_beat[BEAT_W-3:0] : beat[BEAT_W-3:0];
    if (!skid_valid)
      skid_beat <= beat;
  end

  // Flags reset, so that no control output is unknown after a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_first <= 1'b0;
      rec_last  <= 1'b0;
    end else if (advance) begin
      rec_first <= skid_valid ? skid_beat[BEAT_W-2] : beat_valid && beat_first;
      rec_last  <= skid_valid ? skid_beat[BEAT_W-1] : beat_valid && beat_last;
    end
  end

  assign {rec_range, rec_energy, rec_hyp, rec_data} = output_beat[BEAT_W-3:0];

  assign room  = !skid_valid;
  assign empty = !rec_valid && !skid_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n)
      assert (!(beat_valid && skid_valid))
        else $error("record skid buffer overflow");
  end

endmodule
