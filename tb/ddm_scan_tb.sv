// ---------------------------------------------------------------------------
// ddm_scan_tb.sv
// Scan shift through every chain of a netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module ddm_scan_tb;

  localparam real HALF_NS = 5.0;

  logic clock = 1'b0;

  always #(HALF_NS) clock = ~clock;

  // Chain table and device, written per level from the netlist trace
  `include "scan_level.svh"

  localparam int CYCLES = LEAD_IN + PATTERN_CYCLES;

  // Ones for the lead-in, then 0011 repeated
  function automatic bit stream(int cycle);
    if (cycle < LEAD_IN)
      return 1'b1;
    return ((cycle - LEAD_IN) % 4) >= 2;
  endfunction

  logic [CYCLES-1:0] observed [CHAINS];

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // scan_in changes at the falling edge, and scan_out is sampled there, one
  // cycle after the rising edge that moved it
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = {CHAINS{stream(cycle)}};
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = scan_out[chain];
    end
    report();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------

  // After rising edge e, scan_out shows the bit driven for edge e - L + 1
  function automatic int wrong_bits(int chain, int length, bit inverted);
    int wrong = 0;
    for (int cycle = length - 1; cycle < CYCLES; cycle++)
      if (observed[chain][cycle] !== (stream(cycle - length + 1) ^ inverted))
        wrong++;
    return wrong;
  endfunction

  function automatic bit fits(int chain, int length, bit inverted);
    bit same = 1'b1;
    for (int cycle = length - 1; cycle < CYCLES && same; cycle++)
      same = observed[chain][cycle] === (stream(cycle - length + 1) ^ inverted);
    return same;
  endfunction

  // The delay and polarity that explain the whole stream, as 2 x delay +
  // inverted, or -1. At least 16 bits of the pattern must be compared, so a
  // stuck output is not explained by the lead-in alone.
  function automatic int measured_fit(int chain);
    int fit = -1;
    for (int candidate = 2; candidate < 2 * (PATTERN_CYCLES - 16) && fit < 0; candidate++)
      if (fits(chain, candidate / 2, candidate % 2 == 1))
        fit = candidate;
    return fit;
  endfunction

  task automatic report();
    int    failures = 0;
    int    wrong;
    int    fit;
    string measured;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = wrong_bits(chain, length_of(chain), INVERTED[chain]);
      fit   = measured_fit(chain);
      if (fit < 0)
        measured = "no fit       ";
      else
        measured = $sformatf("%4d %s", fit / 2, fit % 2 ? "inverted" : "direct  ");
      if (wrong != 0)
        failures++;
      $display("chain %2d  expected %4d %s  measured %s  %0d of %0d bits wrong  %s",
               chain, length_of(chain), INVERTED[chain] ? "inverted" : "direct  ", measured,
               wrong, CYCLES - length_of(chain) + 1, wrong == 0 ? "PASS" : "FAIL");
    end
    $display("%0d chains, %0d cycles, %0d failed", CHAINS, CYCLES, failures);
    if (failures == 0)
      $display("SHIFT PASS");
    else
      $display("SHIFT FAIL");
  endtask

endmodule
