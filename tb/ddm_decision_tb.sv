// ---------------------------------------------------------------------------
// ddm_decision_tb.sv
// Decision latency of every partition
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module ddm_decision_tb;

  import ddm_pkg::*;

  // =========================================================================
  // Sizes and codes
  // =========================================================================

  localparam int LATENCY_LIMIT     = 8;
  localparam int MAX_BEATS         = 4096;
  localparam int MAX_CELLS         = 64;
  localparam int CELL_CYCLES       = 16384 / LANES;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_SETTLE       = 24;
  localparam int DRAIN_CYCLES      = 2000;

  localparam logic [7:0]  WRITE_HEADER    = {RING_NODE_ID, 4'h2};
  localparam logic [7:0]  RESPONSE_HEADER = {RING_NODE_ID, 4'hA};

  localparam logic [15:0] ADDR_CTRL       = 16'h0001;
  localparam logic [15:0] ADDR_LAST_RANGE = 16'h0004;
  localparam logic [15:0] ADDR_THRESHOLD  = 16'h0005;
  localparam logic [15:0] ADDR_REF_TX     = 16'h0006;
  localparam logic [15:0] ADDR_FACTOR     = 16'h1000;
  localparam logic [15:0] ADDR_BROADCAST  = 16'h1800;

  // =========================================================================
  // Ports of the design
  // =========================================================================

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

  // =========================================================================
  // Verdict
  // =========================================================================

  string case_name = "targets";
  int    errors    = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 100)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // =========================================================================
  // Clocks
  // =========================================================================

  bit     clocks_on  = 1'b0;
  longint core_edges = 0;

  initial begin
    wait (clocks_on);
    forever begin
      #0.455;
      clk_core = 1'b1;
      #0.454;
      clk_core = 1'b0;
    end
  end

  // Ring edges drift across the core clock, as between unrelated oscillators
  initial begin
    wait (clocks_on);
    #3.217;
    forever begin
      #5.0;
      clk_ring = 1'b1;
      #5.0;
      clk_ring = 1'b0;
    end
  end

  always @(posedge clk_core) core_edges <= core_edges + 1;

  // =========================================================================
  // Case vectors
  // =========================================================================

  logic [31:0]  case_params [0:7];
  logic [23:0]  factor_mem  [0:2047];
  logic [271:0] beat_mem    [0:MAX_BEATS-1];
  logic [255:0] record_mem  [0:8*MAX_CELLS-1];
  logic [51:0]  sum_mem     [0:HYPS*MAX_CELLS-1];

  int case_beats = 0;
  int case_cells = 0;
  int case_sets  = 0;
  int expect_hyp   [0:MAX_CELLS-1];
  int expect_range [0:MAX_CELLS-1];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Highest summed energy, a later hypothesis only when strictly greater
  function automatic int decide(input int cell_index);
    int best;
    best = 0;
    for (int h = 1; h < HYPS; h++)
      if (sum_mem[HYPS * cell_index + h] > sum_mem[HYPS * cell_index + best])
        best = h;
    return best;
  endfunction

  task automatic load_case();
    string folder;
    string names [5];

    folder = {"tests/cases/", case_name, "/"};
    names  = '{"params.hex", "factors.hex", "beats.hex", "records.hex", "sums.hex"};
    foreach (names[index]) begin
      if (!file_exists({folder, names[index]})) begin
        fail($sformatf("case %s has no %s", case_name, names[index]));
        return;
      end
    end

    $readmemh({folder, "params.hex"}, case_params);
    case_beats = int'(case_params[0]);
    case_cells = int'(case_params[6]);
    case_sets  = int'(case_params[7]);

    // The stream is sent with factor set 0 throughout
    if (case_sets != 1) begin
      fail($sformatf("case %s uses %0d factor sets, this testbench loads one", case_name, case_sets));
      return;
    end
    if (case_beats < 1 || case_beats > MAX_BEATS || case_cells < 1 || case_cells > MAX_CELLS
        || int'(case_params[1]) != 8 * case_cells) begin
      fail($sformatf("case %s has sizes this testbench cannot hold: %0d beats, %0d cells",
                     case_name, case_beats, case_cells));
      return;
    end

    $readmemh({folder, "factors.hex"}, factor_mem, 0, 2047);
    $readmemh({folder, "beats.hex"}, beat_mem, 0, case_beats - 1);
    $readmemh({folder, "records.hex"}, record_mem, 0, 8 * case_cells - 1);
    $readmemh({folder, "sums.hex"}, sum_mem, 0, HYPS * case_cells - 1);

    for (int cell_index = 0; cell_index < case_cells; cell_index++) begin
      expect_hyp[cell_index]   = decide(cell_index);
      expect_range[cell_index] = int'(record_mem[8 * cell_index][239:230]);
      if (expect_hyp[cell_index] != int'(record_mem[8 * cell_index][229:224]))
        fail($sformatf("cell %0d: sums.hex selects %0d, records.hex holds %0d", cell_index, expect_hyp[cell_index],
                       record_mem[8 * cell_index][229:224]));
    end

    $display("case %s: %0d beats, %0d cells, LANES %0d", case_name, case_beats, case_cells, LANES);
  endtask

  // =========================================================================
  // Register ring
  // =========================================================================

  logic [8:0] ring_queue [$];
  int         writes_sent     = 0;
  int         responses_ok    = 0;
  int         ring_run_length = 0;
  logic [7:0] ring_run [0:7];

  function automatic void ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] bytes [0:7];
    bytes = '{WRITE_HEADER, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0],
              8'h00};
    for (int position = 0; position < 8; position++)
      ring_queue.push_back({1'b1, bytes[position]});
    ring_queue.push_back(9'h000);
    writes_sent++;
  endfunction

  always @(posedge clk_ring) begin
    logic [8:0] entry;
    entry = 9'h000;
    if (ring_queue.size() > 0)
      entry = ring_queue.pop_front();
    ring_in_valid <= entry[8];
    ring_in_data  <= entry[7:0];
  end

  // Responses, counted by run of eight valid bytes
  always @(posedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_run_length < 8)
        ring_run[ring_run_length] = ring_out_data;
      ring_run_length++;
    end else begin
      if (ring_run_length == 8 && ring_run[0] == RESPONSE_HEADER) begin
        if (ring_run[7] == 8'h00)
          responses_ok++;
        else
          fail($sformatf("ring write to %h answered status %h", {ring_run[1], ring_run[2]}, ring_run[7]));
      end else if (ring_run_length != 0) begin
        fail($sformatf("ring run of %0d bytes with header %h", ring_run_length, ring_run[0]));
      end
      ring_run_length = 0;
    end
  end

  task automatic ring_finish(input string what);
    for (int cycle = 0; cycle < 40000 && responses_ok < writes_sent && errors == 0; cycle++)
      @(posedge clk_ring);
    if (responses_ok != writes_sent)
      fail($sformatf("%s: %0d of %0d ring writes answered ok", what, responses_ok, writes_sent));
  endtask

  task automatic load_factors();
    bit shared;
    shared = 1'b1;
    for (int p = 1; p < RX; p++)
      for (int word = 0; word < 256; word++)
        if (factor_mem[256 * p + word] != factor_mem[word])
          shared = 1'b0;

    if (shared)
      for (int word = 0; word < 256; word++)
        ring_write(ADDR_BROADCAST + 16'(word), {8'h00, factor_mem[word]});
    else
      for (int word = 0; word < 2048; word++)
        ring_write(ADDR_FACTOR + 16'(word), {8'h00, factor_mem[word]});
    ring_finish("factor load");
  endtask

  // =========================================================================
  // Cube source
  // =========================================================================

  bit streaming   = 1'b0;
  int source_next = 0;

  always @(posedge clk_core) begin
    if (!cube_valid || cube_ready === 1'b1) begin
      if (streaming && source_next < case_beats) begin
        cube_valid  <= 1'b1;
        cube_data   <= beat_mem[source_next][255:0];
        cube_range  <= beat_mem[source_next][265:256];
        source_next++;
      end else begin
        cube_valid <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Partition probes
  // =========================================================================

  logic [RX-1:0]             probe_reset_n;
  logic [RX-1:0]             probe_nrg_valid;
  logic [RX-1:0][5:0]        probe_nrg_hyp;
  logic [RX-1:0][NRG_W-1:0]  probe_nrg_value;
  logic [RX-1:0]             probe_hold_rbank;
  logic [RX-1:0]             probe_sel_valid;
  logic [RX-1:0]             probe_sel_bank;
  logic [RX-1:0][5:0]        probe_sel_hyp;
  logic [RX-1:0][1:0][5:0]   probe_decision;

  // The decision register of a bank loads from the registered sel_* ports
  `define DDM_PROBE(K) \
    assign probe_reset_n[K]    = dut.u_rx``K.rst_n; \
    assign probe_nrg_valid[K]  = dut.u_rx``K.nrg_valid; \
    assign probe_nrg_hyp[K]    = dut.u_rx``K.nrg_hyp; \
    assign probe_nrg_value[K]  = dut.u_rx``K.nrg_value; \
    assign probe_hold_rbank[K] = dut.u_rx``K.u_ctrl.hold_rbank; \
    assign probe_sel_valid[K]  = dut.u_rx``K.u_ctrl.sel_valid_q; \
    assign probe_sel_bank[K]   = dut.u_rx``K.u_ctrl.sel_bank_q; \
    assign probe_sel_hyp[K]    = dut.u_rx``K.u_ctrl.sel_hyp_q; \
    assign probe_decision[K]   = dut.u_rx``K.u_ctrl.decision;

  `DDM_PROBE(0)
  `DDM_PROBE(1)
  `DDM_PROBE(2)
  `DDM_PROBE(3)
  `DDM_PROBE(4)
  `DDM_PROBE(5)
  `DDM_PROBE(6)
  `DDM_PROBE(7)

  `undef DDM_PROBE

  // =========================================================================
  // Latency measurement
  // =========================================================================

  // Sampled between edges: the values seen belong to the last rising edge,
  // and a write enable seen now takes effect at the next one
  longint      report_edge   [0:RX-1][0:MAX_CELLS-1];
  bit          report_rbank  [0:RX-1][0:MAX_CELLS-1];
  int          latency       [0:RX-1][0:MAX_CELLS-1];
  int          selected      [0:RX-1][0:MAX_CELLS-1];
  longint      seen_sum      [0:MAX_CELLS-1][0:HYPS-1];
  int          reports       [0:RX-1];
  int          decisions     [0:RX-1];
  bit          write_armed   [0:RX-1];
  bit          write_bank    [0:RX-1];
  logic [5:0]  write_hyp     [0:RX-1];
  bit          measuring     = 1'b0;

  initial begin
    for (int p = 0; p < RX; p++) begin
      reports[p]     = 0;
      decisions[p]   = 0;
      write_armed[p] = 1'b0;
    end
    for (int cell_index = 0; cell_index < MAX_CELLS; cell_index++)
      for (int h = 0; h < HYPS; h++)
        seen_sum[cell_index][h] = 0;
  end

  always @(negedge clk_core) begin
    if (measuring) begin
      for (int p = 0; p < RX; p++) begin

        // Energy reports of the cell in progress
        if (probe_nrg_valid[p] === 1'b1) begin
          int cell_index;
          cell_index = reports[p];
          if (cell_index >= case_cells) begin
            fail($sformatf("u_rx%0d reports energy beyond the %0d cells of the case", p, case_cells));
          end else begin
            seen_sum[cell_index][probe_nrg_hyp[p]] += longint'(probe_nrg_value[p]);
            if (probe_nrg_hyp[p] == 6'd63) begin
              report_edge[p][cell_index]  = core_edges;
              report_rbank[p][cell_index] = probe_hold_rbank[p];
              reports[p]++;
            end
          end
        end

        // Decision register loaded at this edge
        if (write_armed[p]) begin
          int              cell_index;
          logic [1:0][5:0] banks;
          logic [5:0]      held;
          cell_index = decisions[p];
          banks      = probe_decision[p];
          held       = write_bank[p] ? banks[1] : banks[0];
          if (held !== write_hyp[p])
            fail($sformatf("u_rx%0d decision of bank %0d holds %0d after a write of %0d", p, write_bank[p], held,
                           write_hyp[p]));
          if (cell_index >= reports[p]) begin
            fail($sformatf("u_rx%0d decision write to bank %0d with no cell finished", p, write_bank[p]));
          end else begin
            latency[p][cell_index]  = int'(core_edges - report_edge[p][cell_index]);
            selected[p][cell_index] = int'(write_hyp[p]);
            if (write_bank[p] != report_rbank[p][cell_index])
              fail($sformatf("u_rx%0d cell %0d decided into bank %0d, its channels are in bank %0d", p, cell_index,
                             write_bank[p], report_rbank[p][cell_index]));
            decisions[p]++;
          end
        end

        write_armed[p] = (probe_reset_n[p] === 1'b1) && (probe_sel_valid[p] === 1'b1);
        write_bank[p]  = probe_sel_bank[p];
        write_hyp[p]   = probe_sel_hyp[p];
      end
    end
  end

  function automatic bit all_decided();
    for (int p = 0; p < RX; p++)
      if (decisions[p] < case_cells)
        return 1'b0;
    return 1'b1;
  endfunction

  // =========================================================================
  // Report
  // =========================================================================

  task automatic report();
    int worst;
    int measured;

    worst    = -1;
    measured = 0;
    for (int cell_index = 0; cell_index < case_cells; cell_index++) begin
      int    cell_worst;
      int    worst_partition;
      string spread;

      cell_worst      = -1;
      worst_partition = -1;
      spread          = "";
      for (int p = 0; p < RX; p++) begin
        if (decisions[p] <= cell_index) begin
          fail($sformatf("cell %0d: u_rx%0d registered no decision", cell_index, p));
          spread = {spread, " -"};
          continue;
        end
        measured++;
        spread = {spread, $sformatf(" %0d", latency[p][cell_index])};
        if (latency[p][cell_index] > cell_worst) begin
          cell_worst      = latency[p][cell_index];
          worst_partition = p;
        end
        if (selected[p][cell_index] != expect_hyp[cell_index])
          fail($sformatf("cell %0d: u_rx%0d selected hypothesis %0d, the summed energies give %0d", cell_index, p,
                         selected[p][cell_index], expect_hyp[cell_index]));
      end

      for (int h = 0; h < HYPS; h++)
        if (seen_sum[cell_index][h] != longint'(sum_mem[HYPS * cell_index + h]))
          fail($sformatf("cell %0d hypothesis %0d: partition energies add to %h, sums.hex %h", cell_index, h,
                         seen_sum[cell_index][h], sum_mem[HYPS * cell_index + h]));

      if (worst_partition >= 0)
        $display("cell %0d range %0d hyp %0d (expected %0d): latency %0d cycles, worst u_rx%0d (u_rx0 to u_rx7:%s)",
                 cell_index, expect_range[cell_index], selected[worst_partition][cell_index], expect_hyp[cell_index],
                 cell_worst, worst_partition, spread);
      if (cell_worst > worst)
        worst = cell_worst;
    end

    if (measured == 0)
      fail("no decision was measured");
    if (worst >= 0)
      $display("FIGURE decision_latency %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("decision latency %0d cycles, at most %0d allowed", worst, LATENCY_LIMIT));

    if (errors == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL: %0d errors in case %s", errors, case_name);
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    longint start;

    void'($value$plusargs("case=%s", case_name));
    load_case();
    if (errors != 0) begin
      case_cells = 0;
      report();
      $finish;
    end

    // Both resets from time 0, at their minimum lengths
    clocks_on = 1'b1;
    fork
      begin
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    repeat (RING_SETTLE) @(posedge clk_ring);

    // Factors and registers
    load_factors();
    ring_write(ADDR_LAST_RANGE, {22'b0, case_params[3][9:0]});
    ring_write(ADDR_THRESHOLD, case_params[4]);
    ring_write(ADDR_REF_TX, {30'b0, case_params[5][1:0]});
    ring_write(ADDR_CTRL, 32'h1);
    ring_finish("register writes");

    // Stream and decisions
    measuring = 1'b1;
    streaming = 1'b1;
    start     = core_edges;
    while (!all_decided() && core_edges - start < longint'(case_cells + 4) * CELL_CYCLES + 20000)
      @(posedge clk_core);
    if (!all_decided())
      fail($sformatf("time-out: decisions of %0d cells not all registered after %0d cycles", case_cells,
                     core_edges - start));
    repeat (DRAIN_CYCLES) @(posedge clk_core);

    report();
    $finish;
  end

endmodule
