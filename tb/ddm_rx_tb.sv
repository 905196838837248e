// ---------------------------------------------------------------------------
// ddm_rx_tb.sv
// Self-checking testbench of one receive partition
// ---------------------------------------------------------------------------

module ddm_rx_tb;

  import ddm_pkg::*;

  // =========================================================================
  // Sizes
  // =========================================================================

  localparam int MAX_BEATS     = 4096;
  localparam int MAX_CELLS     = 64;
  localparam int MAX_SETS      = 4;
  localparam int CELL_CYCLES   = 16384 / LANES;
  localparam int ACK_CYCLES    = 8;
  localparam int IDLE_DELAY    = 4;
  localparam int CHANNEL_WAIT  = 16;
  localparam int RESET_CYCLES  = 8;

  // =========================================================================
  // Ports of the design
  // =========================================================================

  logic        clk_core  = 1'b0;
  logic        rst_n     = 1'b0;

  logic        smp_valid = 1'b0;
  logic        smp_bank  = 1'b0;
  logic [1:0]  smp_slot  = '0;
  logic [5:0]  smp_chirp = '0;
  logic [31:0] smp_data  = '0;

  logic        go_valid  = 1'b0;
  logic        go_bank   = 1'b0;
  logic [1:0]  go_slot   = '0;
  logic        go_rbank  = 1'b0;
  logic        eng_idle;

  logic        nrg_valid;
  logic [5:0]  nrg_hyp;
  logic [47:0] nrg_value;

  logic        sel_valid = 1'b0;
  logic        sel_bank  = 1'b0;
  logic [5:0]  sel_hyp   = '0;

  logic        chn_req   = 1'b0;
  logic        chn_bank  = 1'b0;
  logic        chn_valid;
  logic [47:0] chn_data;

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;

  logic        scan_en   = 1'b0;
  logic [3:0]  scan_in   = '0;
  logic [3:0]  scan_out;

  ddm_rx dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_bank  (smp_bank),
    .smp_slot  (smp_slot),
    .smp_chirp (smp_chirp),
    .smp_data  (smp_data),
    .go_valid  (go_valid),
    .go_bank   (go_bank),
    .go_slot   (go_slot),
    .go_rbank  (go_rbank),
    .eng_idle  (eng_idle),
    .nrg_valid (nrg_valid),
    .nrg_hyp   (nrg_hyp),
    .nrg_value (nrg_value),
    .sel_valid (sel_valid),
    .sel_bank  (sel_bank),
    .sel_hyp   (sel_hyp),
    .chn_req   (chn_req),
    .chn_bank  (chn_bank),
    .chn_valid (chn_valid),
    .chn_data  (chn_data),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_err   (reg_err),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // =========================================================================
  // Run options and verdict
  // =========================================================================

  string           test_name    = "cells";
  string           case_name    = "workload";
  int              receiver     = 0;
  int              gap_cycles   = 0;
  real             period_ns    = 0.909;
  int              errors       = 0;
  longint          cycle        = 0;
  bit              clock_on     = 1'b0;
  longint unsigned random_state = 64'h5851_F42D_4C95_7F2D;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(input string text);
    $display("NOTE  at cycle %0d: %s", cycle, text);
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return 32'(random_state >> 33) % limit;
  endfunction

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  initial begin
    int  period_ps;
    real high_ns;
    real low_ns;
    wait (clock_on);
    period_ps = int'(period_ns * 1000.0);
    high_ns   = real'(period_ps / 2) / 1000.0;
    low_ns    = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // Watchdog in cycles, so that it holds at any clock period
  longint watchdog_cycles = 400000;

  always @(posedge clk_core) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_bench();
    end
  end

  // =========================================================================
  // Case vectors
  // =========================================================================

  logic [31:0]  case_params [0:7];
  logic [23:0]  factor_mem  [0:MAX_SETS*2048-1];
  logic [271:0] beat_mem    [0:MAX_BEATS-1];
  logic [255:0] record_mem  [0:8*MAX_CELLS-1];
  logic [47:0]  energy_mem  [0:MAX_CELLS*512-1];
  logic [47:0]  channel_mem [0:MAX_CELLS*2048-1];

  int case_beats = 0;
  int case_cells = 0;
  int case_sets  = 0;
  int cell_start [0:MAX_CELLS-1];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // First beat of every complete cell, framed as the cube port frames after a reset
  function automatic int frame_beats();
    int  previous;
    int  count;
    int  start;
    int  cells;
    bit  discarding;
    previous   = -1;
    count      = 0;
    start      = 0;
    cells      = 0;
    discarding = 1'b1;
    for (int beat = 0; beat < case_beats; beat++) begin
      int range_index;
      range_index = int'(beat_mem[beat][265:256]);
      if (discarding) begin
        if (previous < 0 || range_index == previous) begin
          previous = range_index;
          continue;
        end
        discarding = 1'b0;
        previous   = -1;
      end
      if (range_index != previous) begin
        previous = range_index;
        count    = 1;
        start    = beat;
      end else if (count < CHIRPS) begin
        count++;
      end else begin
        continue;
      end
      if (count == CHIRPS && cells < MAX_CELLS) begin
        cell_start[cells] = start;
        cells++;
      end
    end
    return cells;
  endfunction

  task automatic load_case();
    string folder;
    string files [6];
    folder = {"tests/cases/", case_name, "/"};
    files  = '{"params.hex", "factors.hex", "beats.hex", "records.hex", "energies.hex", "channels.hex"};
    foreach (files[i]) begin
      if (!file_exists({folder, files[i]})) begin
        fail($sformatf("case %s has no %s", case_name, files[i]));
        finish_bench();
      end
    end
    $readmemh({folder, "params.hex"}, case_params);
    case_beats = int'(case_params[0]);
    case_cells = int'(case_params[6]);
    case_sets  = int'(case_params[7]);
    if (case_beats > MAX_BEATS || case_cells > MAX_CELLS || case_sets > MAX_SETS || case_sets < 1) begin
      fail($sformatf("case %s is larger than this bench holds", case_name));
      finish_bench();
    end
    $readmemh({folder, "factors.hex"}, factor_mem, 0, 2048 * case_sets - 1);
    $readmemh({folder, "beats.hex"}, beat_mem, 0, case_beats - 1);
    $readmemh({folder, "records.hex"}, record_mem, 0, 8 * case_cells - 1);
    $readmemh({folder, "energies.hex"}, energy_mem, 0, 512 * case_cells - 1);
    $readmemh({folder, "channels.hex"}, channel_mem, 0, 2048 * case_cells - 1);
    if (frame_beats() != case_cells)
      fail($sformatf("bench framing of beats.hex disagrees with the %0d cells of params.hex", case_cells));
    note($sformatf("case %s, receiver %0d: %0d cells", case_name, receiver, case_cells));
  endtask

  // Cells computed with a later factor set are left out
  function automatic int cells_of_set_zero();
    if (case_sets == 1)
      return case_cells;
    for (int cell_index = 0; cell_index < case_cells; cell_index++) begin
      if (int'(record_mem[8 * cell_index][239:230]) == int'(case_params[3][9:0]))
        return cell_index + 1;
    end
    return case_cells;
  endfunction

  // =========================================================================
  // Energy monitor: one report per hypothesis, in order, against the model
  // =========================================================================

  int     started [$];
  int     held              = 0;
  int     next_hypothesis   = 0;
  int     cells_done        = 0;
  longint first_report [0:MAX_CELLS-1];
  longint last_report       = -1000;
  longint last_go           = -1000;

  always @(posedge clk_core) begin
    if (rst_n && nrg_valid) begin
      if (started.size() == 0) begin
        fail($sformatf("energy report of hypothesis %0d with no cell started", nrg_hyp));
      end else begin
        int          cell_index;
        logic [47:0] wanted;
        cell_index = started[0];
        if (int'(nrg_hyp) != next_hypothesis)
          fail($sformatf("cell %0d reports hypothesis %0d, expected %0d", cell_index, nrg_hyp, next_hypothesis));
        wanted = energy_mem[(cell_index * HYPS + next_hypothesis) * RX + receiver];
        if (nrg_value !== wanted)
          fail($sformatf("cell %0d hypothesis %0d energy %h, expected %h", cell_index, next_hypothesis,
                         nrg_value, wanted));
        if (next_hypothesis == 0)
          first_report[cell_index] = cycle;
        next_hypothesis++;
        if (next_hypothesis == HYPS) begin
          next_hypothesis = 0;
          void'(started.pop_front());
          held--;
          cells_done++;
          last_report = cycle;
        end
      end
    end
  end

  // eng_idle low while a cell is held, high once none is
  always @(posedge clk_core) begin
    if (rst_n && cycle > RESET_CYCLES + IDLE_DELAY) begin
      if (held > 0 && cycle - last_go > IDLE_DELAY && eng_idle)
        fail($sformatf("eng_idle high with %0d cells held", held));
      if (held == 0 && cycle - last_report > IDLE_DELAY && cycle - last_go > IDLE_DELAY && !eng_idle)
        fail("eng_idle low with no cell held");
    end
  end

  // =========================================================================
  // Readout monitor: four words in consecutive cycles after each request
  // =========================================================================

  logic [47:0] channel_words [0:3];
  int          channel_count  = 0;
  bit          channel_wanted = 1'b0;
  longint      channel_asked  = 0;

  always @(posedge clk_core) begin
    if (rst_n) begin
      if (chn_valid) begin
        if (!channel_wanted || channel_count >= 4)
          fail("chn_valid high with no word outstanding");
        else
          channel_words[channel_count] = chn_data;
        channel_count++;
      end else if (channel_count > 0 && channel_count < 4) begin
        fail($sformatf("chn_valid fell after %0d words", channel_count));
        channel_count = 4;
      end
      if (channel_wanted && channel_count == 0 && cycle - channel_asked > CHANNEL_WAIT) begin
        fail("no channel word after a readout request");
        channel_count = 4;
      end
    end
  end

  // =========================================================================
  // Spine actions
  // =========================================================================

  task automatic reset_partition();
    rst_n    = 1'b0;
    clock_on = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    repeat (4) @(posedge clk_core);
  endtask

  task automatic register_access(input bit write, input int transmitter, input int chirp, input logic [31:0] data,
                                 output bit refused, output logic [31:0] read_data);
    int waited;
    @(negedge clk_core);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = {2'(transmitter), 6'(chirp)};
    reg_wdata = data;
    @(negedge clk_core);
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_wdata = 32'(random_below(1 << 30));
    waited = 0;
    while (!reg_ack && waited < ACK_CYCLES) begin
      @(negedge clk_core);
      waited++;
    end
    if (!reg_ack) begin
      fail($sformatf("no reg_ack within %0d cycles", ACK_CYCLES));
      refused   = 1'b1;
      read_data = '0;
      return;
    end
    refused   = reg_err;
    read_data = reg_rdata;
    @(negedge clk_core);
    if (reg_ack)
      fail("reg_ack longer than one cycle");
  endtask

  function automatic logic [23:0] factor(input int transmitter, input int chirp);
    return factor_mem[256 * receiver + 64 * transmitter + chirp];
  endfunction

  task automatic load_factors();
    bit          refused;
    logic [31:0] data;
    for (int t = 0; t < TX; t++)
      for (int n = 0; n < CHIRPS; n++) begin
        register_access(1'b1, t, n, {8'(random_below(256)), factor(t, n)}, refused, data);
        if (refused)
          fail($sformatf("factor write P[%0d][%0d] refused while idle", t, n));
      end
    for (int t = 0; t < TX; t++)
      for (int n = 0; n < CHIRPS; n++) begin
        register_access(1'b0, t, n, 32'h0, refused, data);
        if (refused || data !== {8'h00, factor(t, n)})
          fail($sformatf("factor P[%0d][%0d] reads %h (refused %0d), expected %h", t, n, data, refused, factor(t, n)));
      end
  endtask

  task automatic send_cell(input int cell_index, input bit bank, input int slot, input int gap_percent);
    for (int chirp = 0; chirp < CHIRPS; chirp++) begin
      @(negedge clk_core);
      while (gap_percent > 0 && random_below(100) < gap_percent) begin
        smp_valid = 1'b0;
        @(negedge clk_core);
      end
      smp_valid = 1'b1;
      smp_bank  = bank;
      smp_slot  = 2'(slot);
      smp_chirp = 6'(chirp);
      smp_data  = beat_mem[cell_start[cell_index] + chirp][32 * receiver +: 32];
    end
    @(negedge clk_core);
    smp_valid = 1'b0;
    smp_data  = 32'(random_below(1 << 30));
  endtask

  task automatic start_cell(input int cell_index);
    @(negedge clk_core);
    go_valid = 1'b1;
    go_bank  = 1'((cell_index / 4) % 2);
    go_slot  = 2'(cell_index % 4);
    go_rbank = 1'(cell_index % 2);
    started.push_back(cell_index);
    held++;
    last_go = cycle;
    @(negedge clk_core);
    go_valid = 1'b0;
  endtask

  // Decision and readout of one hypothesis of a computed cell. A decision for
  // the other bank comes between them, which must not disturb this one.
  task automatic read_channels(input int cell_index, input int hypothesis);
    @(negedge clk_core);
    sel_valid = 1'b1;
    sel_bank  = 1'(cell_index % 2);
    sel_hyp   = 6'(hypothesis);
    @(negedge clk_core);
    sel_bank  = 1'((cell_index + 1) % 2);
    sel_hyp   = 6'(hypothesis + 17);
    @(negedge clk_core);
    sel_valid = 1'b0;
    repeat (2) @(negedge clk_core);
    chn_req        = 1'b1;
    chn_bank       = 1'(cell_index % 2);
    channel_count  = 0;
    channel_wanted = 1'b1;
    channel_asked  = cycle;
    @(negedge clk_core);
    chn_req = 1'b0;
    while (channel_count < 4)
      @(negedge clk_core);
    channel_wanted = 1'b0;
    for (int t = 0; t < TX; t++) begin
      logic [47:0] wanted;
      wanted = channel_mem[((cell_index * HYPS + hypothesis) * RX + receiver) * TX + t];
      if (channel_words[t] !== wanted)
        fail($sformatf("cell %0d hypothesis %0d transmitter %0d channel %h, expected %h", cell_index, hypothesis, t,
                       channel_words[t], wanted));
    end
  endtask

  // A register access while a cell runs must be refused and change nothing
  task automatic refused_while_running();
    bit          refused;
    logic [31:0] data;
    register_access(1'b1, 2, 33, 32'h00ABCDEF, refused, data);
    if (!refused)
      fail("factor write accepted while a cell runs");
    register_access(1'b0, 1, 7, 32'h0, refused, data);
    if (!refused)
      fail("factor read accepted while a cell runs");
  endtask

  // =========================================================================
  // Test
  // =========================================================================

  task automatic run_cells();
    int cells;
    int loaded;
    int gap_percent;

    reset_partition();
    load_case();
    cells = cells_of_set_zero();
    gap_percent = (test_name == "gaps") ? 30 : 0;
    if (cells < 2) begin
      fail("the case needs at least two cells");
      return;
    end
    set_watchdog(cells);

    if (!eng_idle)
      fail("eng_idle low after reset");
    load_factors();

    // Both staging banks hold cells before the first start
    loaded = 0;
    while (loaded < cells && loaded < 8) begin
      send_cell(loaded, 1'((loaded / 4) % 2), loaded % 4, gap_percent);
      loaded++;
    end

    // Back to back: a start is queued while the previous cell runs
    start_cell(0);
    if (gap_cycles == 0)
      start_cell(1);
    repeat (200) @(negedge clk_core);
    refused_while_running();

    for (int cell_index = 0; cell_index < cells; cell_index++) begin
      int selected;
      while (cells_done <= cell_index)
        @(negedge clk_core);

      // Staging bank free once its last cell is computed
      if (cell_index % 4 == 3 || cell_index == cells - 1) begin
        while (loaded < cells && loaded < cell_index + 9) begin
          send_cell(loaded, 1'((loaded / 4) % 2), loaded % 4, gap_percent);
          loaded++;
        end
      end

      selected = int'(record_mem[8 * cell_index][229:224]);
      read_channels(cell_index, selected);
      read_channels(cell_index, 0);
      read_channels(cell_index, HYPS - 1);
      read_channels(cell_index, (selected + 32) % HYPS);
      read_channels(cell_index, selected);

      if (gap_cycles > 0) begin
        if (cell_index + 1 < cells) begin
          repeat (gap_cycles) @(negedge clk_core);
          if (!eng_idle)
            fail("eng_idle low between cells");
          refused_while_idle();
          start_cell(cell_index + 1);
        end
      end else if (cell_index + 2 < cells) begin
        start_cell(cell_index + 2);
      end
    end

    repeat (20) @(negedge clk_core);
    if (!eng_idle)
      fail("eng_idle low after the last cell");
    refused_while_idle();

    if (gap_cycles == 0) begin
      real spacing;
      spacing = real'(first_report[cells - 1] - first_report[0]) / real'(cells - 1);
      note($sformatf("%0.1f cycles per cell back to back", spacing));
      if (spacing != real'(CELL_CYCLES))
        fail($sformatf("%0.1f cycles per cell back to back, expected %0d", spacing, CELL_CYCLES));
    end
    note($sformatf("%0d cells checked", cells_done));
  endtask

  // Registers answer without error when idle, and the refused write changed nothing
  task automatic refused_while_idle();
    bit          refused;
    logic [31:0] data;
    register_access(1'b0, 2, 33, 32'h0, refused, data);
    if (refused)
      fail("factor read refused while idle");
    else if (data !== {8'h00, factor(2, 33)})
      fail($sformatf("factor P[2][33] reads %h after a refused write, expected %h", data, factor(2, 33)));
  endtask

  function automatic void set_watchdog(input int cells);
    watchdog_cycles = longint'(cells) * (CELL_CYCLES + gap_cycles + 2000) + 100000;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("rx=%d", receiver));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (test_name == "gaps")
      gap_cycles = 300;
    random_state = random_state ^ (64'(receiver + 1) * 64'h9E37_79B9_7F4A_7C15);
    $display("test %s, case %s, receiver %0d, clock %0.3f ns, LANES %0d", test_name, case_name, receiver,
             period_ns, LANES);
    if (receiver < 0 || receiver >= RX)
      fail($sformatf("receiver %0d out of range", receiver));
    else if (test_name == "cells" || test_name == "gaps")
      run_cells();
    else
      fail($sformatf("unknown test %s", test_name));
    finish_bench();
  end

endmodule
