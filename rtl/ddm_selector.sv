// ---------------------------------------------------------------------------
// ddm_selector.sv
// Eight-way energy sum, running best and decision broadcast
// ---------------------------------------------------------------------------

module ddm_selector
  import ddm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Energies of the partitions
  input  logic [RX-1:0]          nrg_valid,
  input  logic [RX-1:0][5:0]     nrg_hyp,
  input  logic [RX-1:0][NRG_W-1:0] nrg_value,

  // Cell in flight
  output logic                   cell_finish,
  input  logic                   flight_rbank,
  input  logic [RANGE_W-1:0]     flight_range,

  // Decision broadcast to each partition row
  output logic                   sel_north_valid,
  output logic                   sel_north_bank,
  output logic [5:0]             sel_north_hyp,
  output logic                   sel_south_valid,
  output logic                   sel_south_bank,
  output logic [5:0]             sel_south_hyp,

  // Decision to the framer
  output logic                   decision_valid,
  output logic                   decision_rbank,
  output logic [5:0]             decision_hyp,
  output logic [31:0]            decision_energy,
  output logic [RANGE_W-1:0]     decision_range
);

  // ---------------------------------------------------------------------------
  // Cycle 1: spine input registers
  // ---------------------------------------------------------------------------

  logic                     input_valid;
  logic [5:0]               input_hyp;
  logic [RX-1:0][NRG_W-1:0] input_energy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= nrg_valid[0];
  end

  always_ff @(posedge clk) begin
    input_hyp    <= nrg_hyp[0];
    input_energy <= nrg_value;
  end

  assign cell_finish = input_valid && input_hyp == 6'd63;

  // ---------------------------------------------------------------------------
  // Cycle 2: carry-save tree, eight terms to two
  // ---------------------------------------------------------------------------

  logic [SUM_W-1:0] term [RX];
  logic [SUM_W-1:0] sum_0;
  logic [SUM_W-1:0] carry_0;
  logic [SUM_W-1:0] sum_1;
  logic [SUM_W-1:0] carry_1;
  logic [SUM_W-1:0] sum_2;
  logic [SUM_W-1:0] carry_2;
  logic [SUM_W-1:0] sum_3;
  logic [SUM_W-1:0] carry_3;
  logic [SUM_W-1:0] sum_4;
  logic [SUM_W-1:0] carry_4;
  logic [SUM_W-1:0] tree_sum;
  logic [SUM_W-1:0] tree_carry;

  always_comb begin
    for (int k = 0; k < RX; k++)
      term[k] = SUM_W'(input_energy[k]);
  end

  // Level 1: 8 to 6
  assign sum_0   = term[0] ^ term[1] ^ term[2];
  assign carry_0 = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
  assign sum_1   = term[3] ^ term[4] ^ term[5];
  assign carry_1 = ((term[3] & term[4]) | (term[3] & term[5]) | (term[4] & term[5])) << 1;

  // Level 2: 6 to 4
  assign sum_2   = sum_0 ^ carry_0 ^ sum_1;
  assign carry_2 = ((sum_0 & carry_0) | (sum_0 & sum_1) | (carry_0 & sum_1)) << 1;
  assign sum_3   = carry_1 ^ term[6] ^ term[7];
  assign carry_3 = ((carry_1 & term[6]) | (carry_1 & term[7]) | (term[6] & term[7])) << 1;

  // Level 3: 4 to 3
  assign sum_4   = sum_2 ^ carry_2 ^ sum_3;
  assign carry_4 = ((sum_2 & carry_2) | (sum_2 & sum_3) | (carry_2 & sum_3)) << 1;

  // Level 4: 3 to 2
  assign tree_sum   = sum_4 ^ carry_4 ^ carry_3;
  assign tree_carry = ((sum_4 & carry_4) | (sum_4 & carry_3) | (carry_4 & carry_3)) << 1;

  logic             csa_valid;
  logic [5:0]       csa_hyp;
  logic [SUM_W-1:0] csa_sum;
  logic [SUM_W-1:0] csa_carry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      csa_valid <= 1'b0;
    else
      csa_valid <= input_valid;
  end

  always_ff @(posedge clk) begin
    csa_hyp   <= input_hyp;
    csa_sum   <= tree_sum;
    csa_carry <= tree_carry;
  end

  // ---------------------------------------------------------------------------
  // Cycle 3: summed energy
  // ---------------------------------------------------------------------------

  logic             total_valid;
  logic [5:0]       total_hyp;
  logic [SUM_W-1:0] total;

  always_ff @(posedge clk) begin
    if (!rst_n)
      total_valid <= 1'b0;
    else
      total_valid <= csa_valid;
  end

  always_ff @(posedge clk) begin
    total_hyp <= csa_hyp;
    total     <= csa_sum + csa_carry;
  end

  // ---------------------------------------------------------------------------
  // Cycle 4: running best
  // ---------------------------------------------------------------------------

  // Strict greater-than, so ties keep the lower hypothesis
  logic             best_last;
  logic [5:0]       best_hyp;
  logic [SUM_W-1:0] best;

  always_ff @(posedge clk) begin
    if (!rst_n)
      best_last <= 1'b0;
    else
      best_last <= total_valid && total_hyp == 6'd63;
  end

  always_ff @(posedge clk) begin
    if (total_valid && (total_hyp == 6'd0 || total > best)) begin
      best     <= total;
      best_hyp <= total_hyp;
    end
  end

  // Result bank and range of the deciding cell, taken when it finishes
  logic               cell_rbank;
  logic [RANGE_W-1:0] cell_range;

  always_ff @(posedge clk) begin
    if (cell_finish) begin
      cell_rbank <= flight_rbank;
      cell_range <= flight_range;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 5: broadcast registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_north_valid <= 1'b0;
      sel_south_valid <= 1'b0;
      decision_valid  <= 1'b0;
    end else begin
      sel_north_valid <= best_last;
      sel_south_valid <= best_last;
      decision_valid  <= best_last;
    end
  end

  always_ff @(posedge clk) begin
    sel_north_bank  <= cell_rbank;
    sel_north_hyp   <= best_hyp;
    sel_south_bank  <= cell_rbank;
    sel_south_hyp   <= best_hyp;
    decision_rbank  <= cell_rbank;
    decision_hyp    <= best_hyp;
    decision_energy <= best[50:19];
    decision_range  <= cell_range;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Every partition starts every cell in the same cycle, so all report alike
  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 1; k < RX; k++) begin
        assert (nrg_valid[k] == nrg_valid[0])
          else $error("partition %0d energy out of step", k);
        assert (!nrg_valid[0] || nrg_hyp[k] == nrg_hyp[0])
          else $error("partition %0d hypothesis out of step", k);
      end
    end
  end

endmodule
