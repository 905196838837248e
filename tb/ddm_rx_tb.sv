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

  // The clock runs at the shift period while shift_clock is set
  localparam int SHIFT_PERIOD_PS = 10000;
  localparam int SHIFT_CYCLES    = 300;

  bit shift_clock = 1'b0;

  initial begin
    int  period_ps;
    real high_ns;
    real low_ns;
    wait (clock_on);
    forever begin
      period_ps = shift_clock ? SHIFT_PERIOD_PS : int'(period_ns * 1000.0);
      high_ns   = real'(period_ps / 2) / 1000.0;
      low_ns    = real'(period_ps - period_ps / 2) / 1000.0;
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

  // Set from a change to shift mode until the next reset, when the outputs
  // follow the scan chains in a netlist
  bit     in_shift          = 1'b0;

  always @(posedge clk_core) begin
    if (rst_n && nrg_valid && !in_shift) begin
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
    if (rst_n && cycle > RESET_CYCLES + IDLE_DELAY && !in_shift) begin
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
    if (rst_n && !in_shift) begin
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
  // Reset monitor: outputs at their reset values after every edge in reset
  // =========================================================================

  bit reset_at_last_edge = 1'b0;
  bit shift_at_last_edge = 1'b0;
  int resets_seen        = 0;

  // A synchronous reset acts only with scan_en low, because a netlist's
  // flip-flops take their scan inputs while it is high
  always @(posedge clk_core) begin
    if (reset_at_last_edge && !shift_at_last_edge && clock_on) begin
      if (nrg_valid || chn_valid || reg_ack || reg_err || !eng_idle)
        fail($sformatf("outputs after an edge in reset: nrg_valid %0d chn_valid %0d reg_ack %0d reg_err %0d eng_idle %0d",
                       nrg_valid, chn_valid, reg_ack, reg_err, eng_idle));
    end
    reset_at_last_edge = !rst_n;
    shift_at_last_edge = scan_en;
  end

  // =========================================================================
  // Register bus monitor: no acknowledge without a request taken
  // =========================================================================

  int bus_outstanding = 0;

  always @(posedge clk_core) begin
    if (rst_n && !in_shift) begin
      if (reg_ack) begin
        if (bus_outstanding == 0)
          fail("reg_ack with no request outstanding");
        else
          bus_outstanding--;
      end
      if (reg_req)
        bus_outstanding++;
    end
  end

  // =========================================================================
  // Spine actions
  // =========================================================================

  task automatic reset_partition(input int cycles = RESET_CYCLES);
    rst_n    = 1'b0;
    clock_on = 1'b1;
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    repeat (4) @(posedge clk_core);
  endtask

  task automatic register_access(input bit write, input int transmitter, input int chirp, input logic [31:0] data,
                                 output bit refused, output logic [31:0] read_data);
    @(negedge clk_core);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = {2'(transmitter), 6'(chirp)};
    reg_wdata = data;
    @(negedge clk_core);
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_wdata = 32'(random_below(1 << 30));
    finish_access(refused, read_data);
  endtask

  // Waits for the acknowledge of the request taken at the last edge
  task automatic finish_access(output bit refused, output logic [31:0] read_data);
    int waited;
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

  task automatic send_cell(input int cell_index, input bit bank, input int slot, input int gap_percent,
                           input int first = 0, input int last = CHIRPS - 1);
    for (int chirp = first; chirp <= last; chirp++) begin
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

  // =========================================================================
  // Resets in traffic
  // =========================================================================

  // The partition reset needs one edge in every flip-flop. At the top it
  // lasts at least as long as the core reset at the pin.
  localparam int RESET_SHORT = 1;
  localparam int RESET_LONG  = 64;
  localparam int HYP_CYCLES  = CELL_CYCLES / HYPS;

  logic [23:0] factor_shadow [0:TX*CHIRPS-1];
  int          reset_cells   = 0;
  int          next_cell     = 0;

  function automatic bit cell_bank(input int cell_index);
    return 1'((cell_index / 4) % 2);
  endfunction

  function automatic int cell_slot(input int cell_index);
    return cell_index % 4;
  endfunction

  function automatic int take_cell();
    int cell_index;
    cell_index = next_cell;
    next_cell  = (next_cell + 1) % reset_cells;
    return cell_index;
  endfunction

  // Holds rst_n low for cycles edges from this negative edge, with every
  // input idle. A reset drops every cell, readout and bus request, so the
  // monitors forget theirs.
  task automatic reset_now(input int cycles);
    rst_n           = 1'b0;
    smp_valid       = 1'b0;
    go_valid        = 1'b0;
    sel_valid       = 1'b0;
    chn_req         = 1'b0;
    reg_req         = 1'b0;
    started.delete();
    held            = 0;
    next_hypothesis = 0;
    channel_wanted  = 1'b0;
    channel_count   = 0;
    bus_outstanding = 0;
    in_shift        = 1'b0;
    resets_seen++;
    repeat (cycles) @(negedge clk_core);
  endtask

  // Ends the reset with a factor read and chirp 0 of a cell in the first
  // cycle after it, then sends the rest of the cell
  task automatic release_with_access(input int cell_index, input int avoid, input bit factors_known = 1'b1);
    int          word;
    bit          refused;
    logic [31:0] data;
    word = int'(random_below(TX * CHIRPS));
    if (word == avoid)
      word = (word + 1) % (TX * CHIRPS);

    rst_n     = 1'b1;
    reg_req   = 1'b1;
    reg_we    = 1'b0;
    reg_addr  = 8'(word);
    reg_wdata = 32'(random_below(1 << 30));
    smp_valid = 1'b1;
    smp_bank  = cell_bank(cell_index);
    smp_slot  = 2'(cell_slot(cell_index));
    smp_chirp = 6'd0;
    smp_data  = beat_mem[cell_start[cell_index]][32 * receiver +: 32];

    fork
      send_cell(cell_index, cell_bank(cell_index), cell_slot(cell_index), 0, 1, CHIRPS - 1);
      begin
        @(negedge clk_core);
        reg_req = 1'b0;
        finish_access(refused, data);
        if (refused || (factors_known && data !== {8'h00, factor_shadow[word]}))
          fail($sformatf("factor word %0d reads %h (refused %0d) in the first cycle after a reset, expected %h",
                         word, data, refused, factor_shadow[word]));
      end
    join
  endtask

  // Drives a start from this negative edge for one cycle
  task automatic start_now(input int cell_index);
    go_valid = 1'b1;
    go_bank  = cell_bank(cell_index);
    go_slot  = 2'(cell_slot(cell_index));
    go_rbank = 1'(cell_index % 2);
    started.push_back(cell_index);
    held++;
    last_go = cycle;
    @(negedge clk_core);
    go_valid = 1'b0;
  endtask

  // Starts a staged cell, waits for its 64 energies and reads its channels
  task automatic compute_cell(input int cell_index);
    int done_before;
    done_before = cells_done;
    start_cell(cell_index);
    while (cells_done == done_before)
      @(negedge clk_core);
    read_channels(cell_index, int'(record_mem[8 * cell_index][229:224]));
  endtask

  task automatic run_resets();
    int cell_index;
    int queued_cell;

    // From the simulator's start state, at the minimum length
    reset_partition(RESET_SHORT);
    load_case();
    reset_cells = cells_of_set_zero();
    if (reset_cells < 4) begin
      fail("the case needs at least four cells");
      return;
    end
    watchdog_cycles = 2000000;
    load_factors();
    for (int word = 0; word < TX * CHIRPS; word++)
      factor_shadow[word] = factor(word / CHIRPS, word % CHIRPS);

    // Reset right after beat 29 of a cell
    cell_index = take_cell();
    send_cell(cell_index, cell_bank(cell_index), cell_slot(cell_index), 0, 0, 29);
    reset_now(RESET_SHORT);
    release_with_access(cell_index, -1);
    compute_cell(cell_index);
    note("reset while samples are written");

    // Reset in mid-cell with a start queued: neither cell may report
    cell_index  = take_cell();
    queued_cell = take_cell();
    send_cell(cell_index, cell_bank(cell_index), cell_slot(cell_index), 0);
    send_cell(queued_cell, cell_bank(queued_cell), cell_slot(queued_cell), 0);
    start_cell(cell_index);
    start_cell(queued_cell);
    repeat (CELL_CYCLES / 3) @(negedge clk_core);
    reset_now(RESET_LONG);
    cell_index = take_cell();
    release_with_access(cell_index, -1);
    repeat (3 * HYP_CYCLES) @(negedge clk_core);
    compute_cell(cell_index);
    note("reset with a cell running and one queued");

    // Reset at each edge from 40 before to 2 after the energy report of
    // hypothesis 6, which covers every pipeline stage of its channels. The
    // cell staged after each reset is the one cut at the next.
    cell_index = take_cell();
    send_cell(cell_index, cell_bank(cell_index), cell_slot(cell_index), 0);
    for (int edge_offset = -40; edge_offset <= 2; edge_offset++) begin
      start_cell(cell_index);
      wait (next_hypothesis == 6);
      @(negedge clk_core);
      repeat (HYP_CYCLES + edge_offset - 1) @(negedge clk_core);
      reset_now((edge_offset % 8 == 0) ? RESET_LONG : RESET_SHORT);
      cell_index = take_cell();
      release_with_access(cell_index, -1);
      if (edge_offset % 6 == 0)
        compute_cell(cell_index);
    end
    note("reset at each edge of a hypothesis end");

    // Reset 0 to 10 cycles after a readout request, through its four words
    for (int delay = 0; delay <= 10; delay++) begin
      compute_cell(cell_index);
      @(negedge clk_core);
      sel_valid = 1'b1;
      sel_bank  = 1'(cell_index % 2);
      sel_hyp   = record_mem[8 * cell_index][229:224];
      @(negedge clk_core);
      sel_valid      = 1'b0;
      chn_req        = 1'b1;
      chn_bank       = 1'(cell_index % 2);
      channel_count  = 0;
      channel_wanted = 1'b1;
      channel_asked  = cycle;
      @(negedge clk_core);
      chn_req = 1'b0;
      repeat (delay) @(negedge clk_core);
      reset_now(RESET_SHORT);
      cell_index = take_cell();
      release_with_access(cell_index, -1);
    end
    note("reset during a readout");

    // Reset 0 to 7 cycles after a factor read or write request. A write
    // acknowledged before the reset is done, else it is done or not at all.
    for (int delay = 0; delay <= 7; delay++) begin
      for (int write = 0; write < 2; write++) begin
        int          word;
        logic [23:0] value;
        bit          acknowledged;
        bit          refused;
        logic [31:0] data;
        word  = int'(random_below(TX * CHIRPS));
        value = 24'(random_below(1 << 24));
        @(negedge clk_core);
        reg_req   = 1'b1;
        reg_we    = 1'(write);
        reg_addr  = 8'(word);
        reg_wdata = {8'h00, value};
        @(negedge clk_core);
        reg_req = 1'b0;
        acknowledged = 1'b0;
        repeat (delay) begin
          @(negedge clk_core);
          acknowledged = acknowledged || reg_ack;
        end
        reset_now(RESET_SHORT);
        cell_index = take_cell();
        release_with_access(cell_index, word);
        register_access(1'b0, word / CHIRPS, word % CHIRPS, 32'h0, refused, data);
        if (refused)
          fail("factor read refused while idle after a reset");
        else if (write == 1 && acknowledged && data[23:0] !== value)
          fail($sformatf("factor write acknowledged before a reset was lost: word %0d reads %h, expected %h",
                         word, data, value));
        else if (write == 1 && data[23:0] !== value && data[23:0] !== factor_shadow[word])
          fail($sformatf("factor write cut by a reset leaves word %0d at %h, expected %h or %h", word, data,
                         factor_shadow[word], value));
        else if (write == 0 && data[23:0] !== factor_shadow[word])
          fail($sformatf("factor read cut by a reset changed word %0d to %h", word, data));

        // The case factor back, for the cells that follow
        register_access(1'b1, word / CHIRPS, word % CHIRPS, {8'h00, factor(word / CHIRPS, word % CHIRPS)},
                        refused, data);
        factor_shadow[word] = factor(word / CHIRPS, word % CHIRPS);
      end
    end
    note("reset during register accesses");

    // Requests in the last cycle of a reset are not taken: no cell starts,
    // no word is read and no request is acknowledged
    reset_now(RESET_LONG - 1);
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = 8'd77;
    go_valid = 1'b1;
    go_bank  = cell_bank(cell_index);
    go_slot  = 2'(cell_slot(cell_index));
    go_rbank = 1'(cell_index % 2);
    chn_req  = 1'b1;
    chn_bank = 1'b0;
    @(negedge clk_core);
    reg_req  = 1'b0;
    go_valid = 1'b0;
    chn_req  = 1'b0;
    cell_index = take_cell();
    release_with_access(cell_index, -1);
    repeat (3 * HYP_CYCLES) @(negedge clk_core);
    note("requests in the last cycle of a reset");

    // Back to back after the resets, at the cell rate
    queued_cell = take_cell();
    send_cell(queued_cell, cell_bank(queued_cell), cell_slot(queued_cell), 0);
    start_cell(cell_index);
    start_cell(queued_cell);
    while (started.size() > 0)
      @(negedge clk_core);
    if (first_report[queued_cell] - first_report[cell_index] != longint'(CELL_CYCLES))
      fail($sformatf("cells back to back after resets report %0d cycles apart, expected %0d",
                     first_report[queued_cell] - first_report[cell_index], CELL_CYCLES));
    read_channels(cell_index, int'(record_mem[8 * cell_index][229:224]));
    read_channels(queued_cell, int'(record_mem[8 * queued_cell][229:224]));
    note($sformatf("%0d resets, %0d cells computed", resets_seen, cells_done));
  endtask

  // =========================================================================
  // Mode changes
  // =========================================================================

  // Shift mode with the clock at the shift period. In the RTL scan_en only
  // holds the clock gates open, and in a netlist every flip-flop takes its
  // scan input, so the outputs are not judged until the next reset.
  task automatic shift_now();
    in_shift    = 1'b1;
    scan_en     = 1'b1;
    shift_clock = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(negedge clk_core);
      scan_in = 4'(random_below(16));
    end
  endtask

  task automatic run_modes();
    int cell_index;
    int queued_cell;

    reset_partition(RESET_SHORT);
    load_case();
    reset_cells = cells_of_set_zero();
    if (reset_cells < 4) begin
      fail("the case needs at least four cells");
      return;
    end
    watchdog_cycles = 1000000;
    load_factors();
    for (int word = 0; word < TX * CHIRPS; word++)
      factor_shadow[word] = factor(word / CHIRPS, word % CHIRPS);

    // Shift in mid-cell with a start queued, back to func, then a reset
    for (int round = 0; round < 2; round++) begin
      cell_index  = take_cell();
      queued_cell = take_cell();
      send_cell(cell_index, cell_bank(cell_index), cell_slot(cell_index), 0);
      send_cell(queued_cell, cell_bank(queued_cell), cell_slot(queued_cell), 0);
      start_cell(cell_index);
      start_cell(queued_cell);
      repeat (CELL_CYCLES / 2) @(negedge clk_core);
      shift_now();

      // The first round leaves shift before the reset, the second resets
      // in shift and leaves it during the reset
      if (round == 0) begin
        scan_en = 1'b0;
        @(negedge clk_core);
        shift_clock = 1'b0;
        repeat (10) @(negedge clk_core);
        reset_now(RESET_SHORT);
      end else begin
        reset_now(2);
        scan_en     = 1'b0;
        shift_clock = 1'b0;
        reset_now(RESET_LONG);
      end

      // The memories may have been written in shift
      cell_index = take_cell();
      release_with_access(cell_index, -1, 1'b0);
      load_factors();
      compute_cell(cell_index);
      note($sformatf("mode change %0d: shift, reset, cell computed", round));
    end

    // Back to back at the cell rate after the mode changes
    cell_index  = take_cell();
    queued_cell = take_cell();
    send_cell(cell_index, cell_bank(cell_index), cell_slot(cell_index), 0);
    send_cell(queued_cell, cell_bank(queued_cell), cell_slot(queued_cell), 0);
    start_cell(cell_index);
    start_cell(queued_cell);
    while (started.size() > 0)
      @(negedge clk_core);
    if (first_report[queued_cell] - first_report[cell_index] != longint'(CELL_CYCLES))
      fail($sformatf("cells back to back after mode changes report %0d cycles apart, expected %0d",
                     first_report[queued_cell] - first_report[cell_index], CELL_CYCLES));
    read_channels(cell_index, int'(record_mem[8 * cell_index][229:224]));
    read_channels(queued_cell, int'(record_mem[8 * queued_cell][229:224]));
  endtask

  // =========================================================================
  // Requests that meet
  // =========================================================================

  // A factor request in the cycle before a start is served, and one in the
  // cycle of a start is refused. A decision that comes with a readout
  // request of its bank is the one read.
  task automatic run_meets();
    int          cell_index;
    int          other_cell;
    bit          refused;
    logic [31:0] data;

    reset_partition(RESET_SHORT);
    load_case();
    reset_cells = cells_of_set_zero();
    if (reset_cells < 4) begin
      fail("the case needs at least four cells");
      return;
    end
    watchdog_cycles = 400000;
    load_factors();

    // Factor read in the cycle before a start
    cell_index = take_cell();
    send_cell(cell_index, cell_bank(cell_index), cell_slot(cell_index), 0);
    @(negedge clk_core);
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = {2'd1, 6'd20};
    @(negedge clk_core);
    reg_req = 1'b0;
    start_now(cell_index);
    finish_access(refused, data);
    if (refused || data !== {8'h00, factor(1, 20)})
      fail($sformatf("factor read a cycle before a start reads %h (refused %0d), expected %h", data, refused,
                     factor(1, 20)));
    while (started.size() > 0)
      @(negedge clk_core);

    // Factor write in the cycle of a start
    other_cell = take_cell();
    send_cell(other_cell, cell_bank(other_cell), cell_slot(other_cell), 0);
    @(negedge clk_core);
    reg_req   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = {2'd1, 6'd20};
    reg_wdata = 32'h00AB_CDEF;
    start_now(other_cell);
    reg_req = 1'b0;
    reg_we  = 1'b0;
    finish_access(refused, data);
    if (!refused)
      fail("factor write in the cycle of a start was not refused");
    while (started.size() > 0)
      @(negedge clk_core);
    register_access(1'b0, 1, 20, 32'h0, refused, data);
    if (refused || data !== {8'h00, factor(1, 20)})
      fail($sformatf("factor word after a refused write reads %h (refused %0d), expected %h", data, refused,
                     factor(1, 20)));
    read_channels(other_cell, int'(record_mem[8 * other_cell][229:224]));

    // Decision and readout request in one cycle, for the same bank and
    // for the other one
    for (int same = 1; same >= 0; same--) begin
      int          hypothesis;
      int          read_cell;
      hypothesis = int'(random_below(HYPS));
      read_cell  = same ? cell_index : other_cell;
      @(negedge clk_core);
      sel_valid      = 1'b1;
      sel_bank       = 1'(cell_index % 2);
      sel_hyp        = 6'(hypothesis);
      chn_req        = 1'b1;
      chn_bank       = 1'(read_cell % 2);
      channel_count  = 0;
      channel_wanted = 1'b1;
      channel_asked  = cycle;
      @(negedge clk_core);
      sel_valid = 1'b0;
      chn_req   = 1'b0;
      while (channel_count < 4)
        @(negedge clk_core);
      channel_wanted = 1'b0;
      for (int t = 0; t < TX; t++) begin
        logic [47:0] wanted;
        int          read_hypothesis;
        read_hypothesis = same ? hypothesis : int'(record_mem[8 * other_cell][229:224]);
        wanted = channel_mem[((read_cell * HYPS + read_hypothesis) * RX + receiver) * TX + t];
        if (channel_words[t] !== wanted)
          fail($sformatf("readout with a decision in the same cycle (%s bank): transmitter %0d channel %h, expected %h",
                         same ? "same" : "other", t, channel_words[t], wanted));
      end
    end
    note("requests that meet checked");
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
    else if (test_name == "resets")
      run_resets();
    else if (test_name == "modes")
      run_modes();
    else if (test_name == "meets")
      run_meets();
    else
      fail($sformatf("unknown test %s", test_name));
    finish_bench();
  end

endmodule
