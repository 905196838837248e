// ---------------------------------------------------------------------------
// ddm_reset_tb.sv
// Four-state reset simulation of the demodulator top
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module ddm_reset_tb;

  localparam int  CORE_RESET_CYCLES = 64;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  RUN_CYCLES        = 600;
  localparam real CORE_HALF_NS      = 0.4545;
  localparam real RING_HALF_NS      = 5.0;

  logic         clk_core       = 1'b0;
  logic         clk_ring       = 1'b0;
  logic         rst_core_n     = 1'b0;
  logic         rst_ring_n     = 1'b0;
  logic         cube_valid     = 1'b0;
  logic         cube_ready;
  logic [255:0] cube_data      = '0;
  logic [9:0]   cube_range     = '0;
  logic         rec_valid;
  logic         rec_ready      = 1'b1;
  logic [191:0] rec_data;
  logic [5:0]   rec_hyp;
  logic [31:0]  rec_energy;
  logic [9:0]   rec_range;
  logic         rec_first;
  logic         rec_last;
  logic         ring_in_valid  = 1'b0;
  logic [7:0]   ring_in_data   = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en        = 1'b0;
  logic [39:0]  scan_in        = '0;
  logic [39:0]  scan_out;

  ddm_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .cube_valid     (cube_valid),
    .cube_ready     (cube_ready),
    .cube_data      (cube_data),
    .cube_range     (cube_range),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .rec_hyp        (rec_hyp),
    .rec_energy     (rec_energy),
    .rec_range      (rec_range),
    .rec_first      (rec_first),
    .rec_last       (rec_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int errors        = 0;
  int gated_checked = 0;
  int core_edges    = 0;
  int ring_edges    = 0;
  int ring_bytes    = 0;
  string ring_text  = "";

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 30)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #(3.217);
    forever #(RING_HALF_NS) clk_ring = ~clk_ring;
  end

  // =========================================================================
  // Control outputs low in reset and known from then on
  // =========================================================================

  // Each edge sees the outputs left by the edge before. cube_ready and
  // rec_valid are low from the second edge of the reset, rec_first and
  // rec_last from the third, because they are registered behind the
  // synchronizer.
  always @(posedge clk_core) begin
    core_edges = core_edges + 1;
    if (core_edges > 2) begin
      if ((^{cube_ready, rec_valid}) === 1'bx)
        fail($sformatf("core control output unknown: cube_ready %b rec_valid %b", cube_ready, rec_valid));
      else if (rst_core_n === 1'b0 && {cube_ready, rec_valid} !== 2'b00)
        fail($sformatf("core control output high in reset: cube_ready %b rec_valid %b", cube_ready, rec_valid));
    end
    if (core_edges > 3) begin
      if ((^{rec_first, rec_last}) === 1'bx)
        fail($sformatf("record flag unknown: rec_first %b rec_last %b", rec_first, rec_last));
      else if (rst_core_n === 1'b0 && {rec_first, rec_last} !== 2'b00)
        fail($sformatf("record flag high in reset: rec_first %b rec_last %b", rec_first, rec_last));
    end
  end

  always @(posedge clk_ring) begin
    ring_edges = ring_edges + 1;
    if (ring_edges > 2) begin
      if ((^ring_out_valid) === 1'bx)
        fail($sformatf("ring_out_valid unknown: %b", ring_out_valid));
      else if (rst_ring_n === 1'b0 && ring_out_valid !== 1'b0)
        fail("ring_out_valid high in reset");
    end
  end

  // =========================================================================
  // Data outputs known on every valid beat
  // =========================================================================

  always @(posedge clk_core) begin
    if (core_edges > 2 && rec_valid === 1'b1 && (^{rec_data, rec_hyp, rec_energy, rec_range}) === 1'bx)
      fail("record beat with unknown data");
  end

  always @(posedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      ring_bytes = ring_bytes + 1;
      ring_text  = {ring_text, $sformatf(" %h", ring_out_data)};
      if ((^ring_out_data) === 1'bx)
        fail($sformatf("ring byte %0d unknown: %b", ring_bytes, ring_out_data));
    end
  end

  function automatic int unknown_bits(input logic [255:0] value, input int width);
    int count = 0;
    for (int index = 0; index < width; index++)
      if ((^value[index]) === 1'bx)
        count++;
    return count;
  endfunction

  // =========================================================================
  // Reset registers behind clock gates, listed from the netlist
  // =========================================================================

  // The register list comes from the RTL, so a netlist is checked at its ports
  task automatic check_gated(input string when);
`ifndef GATE_LEVEL
    `include "reset_gated_checks.vh"
`endif
  endtask

  task automatic gated_bits(input string name, input logic value_known, input string when);
    gated_checked = gated_checked + 1;
    if (!value_known)
      fail($sformatf("gated register %s unknown %s", name, when));
  endtask

  // =========================================================================
  // Ring read after the resets
  // =========================================================================

  task automatic ring_read(input logic [15:0] address);
    logic [7:0] bytes [0:7];
    bytes[0] = 8'h11;
    bytes[1] = address[15:8];
    bytes[2] = address[7:0];
    for (int index = 3; index < 8; index++)
      bytes[index] = 8'h00;
    for (int index = 0; index < 8; index++) begin
      @(posedge clk_ring);
      ring_in_valid <= 1'b1;
      ring_in_data  <= bytes[index];
    end
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
  endtask

  initial begin
    fork
      begin
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        check_gated("at the end of the core reset");
        rst_core_n = 1'b1;
      end
    join

    repeat (8) @(posedge clk_ring);
    ring_read(16'h0000);
    ring_read(16'h0002);
    repeat (RUN_CYCLES) @(posedge clk_core);
    check_gated("after the reset");

`ifndef GATE_LEVEL
    if (gated_checked == 0)
      fail("no gated register was checked");
    $display("%0d gated register groups checked", gated_checked / 2);
`endif

    if (ring_bytes == 0)
      fail("no valid ring byte was seen");
    $display("%0d valid ring bytes checked:%s", ring_bytes, ring_text);
    $display("after the reset: cube_ready %b rec_valid %b rec_first %b rec_last %b ring_out_valid %b",
             cube_ready, rec_valid, rec_first, rec_last, ring_out_valid);
    $display("unknown bits after the reset: rec_data %0d, rec_hyp %0d, rec_energy %0d, rec_range %0d, ring_out_data %0d, scan_out %0d",
             unknown_bits(rec_data, 192), unknown_bits(rec_hyp, 6), unknown_bits(rec_energy, 32),
             unknown_bits(rec_range, 10), unknown_bits(ring_out_data, 8), unknown_bits(scan_out, 40));
    if (errors == 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL: %0d errors", errors);
    $finish;
  end

endmodule
