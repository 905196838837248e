// ---------------------------------------------------------------------------
// ddm_top_tb.sv
// Self-checking testbench of the demodulator top
// ---------------------------------------------------------------------------

module ddm_top_tb;

  import ddm_pkg::*;

  // =========================================================================
  // Sizes and codes
  // =========================================================================

  localparam int MAX_BEATS         = 4096;
  localparam int MAX_STREAM        = 8192;
  localparam int MAX_RECORD_BEATS  = 2048;
  localparam int MAX_FRAMES        = 64;
  localparam int MAX_EVENTS        = 512;
  localparam int MAX_SETS          = 4;
  localparam int MAX_REQUESTS      = 8192;
  localparam int RING_LOG          = 64;

  localparam int CELL_CYCLES       = 16384 / LANES;
  localparam int STAGING_SLOTS     = 8;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 4;
  localparam int ARMING_MARGIN     = 4;
  localparam int SHIFT_PERIOD_PS   = 10000;
  localparam int SHIFT_CYCLES      = 300;

  localparam logic [3:0] OP_READ        = 4'h1;
  localparam logic [3:0] OP_WRITE       = 4'h2;

  localparam logic [7:0] STATUS_OK      = 8'h00;
  localparam logic [7:0] STATUS_BUSY    = 8'h01;
  localparam logic [7:0] STATUS_ERROR   = 8'h02;
  localparam logic [7:0] STATUS_RESET   = 8'h03;
  localparam logic [7:0] STATUS_LOST    = 8'hFF;

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CTRL          = 16'h0001;
  localparam logic [15:0] ADDR_STATUS        = 16'h0002;
  localparam logic [15:0] ADDR_STREAM_ERRORS = 16'h0003;
  localparam logic [15:0] ADDR_LAST_RANGE    = 16'h0004;
  localparam logic [15:0] ADDR_THRESHOLD     = 16'h0005;
  localparam logic [15:0] ADDR_REF_TX        = 16'h0006;
  localparam logic [15:0] ADDR_FRAME_COUNT   = 16'h0007;
  localparam logic [15:0] ADDR_PHASE         = 16'h0020;
  localparam logic [15:0] ADDR_FACTOR        = 16'h1000;
  localparam logic [15:0] ADDR_BROADCAST     = 16'h1800;

  localparam logic [31:0] ID_VALUE           = 32'h0DD3_0100;

  localparam int EVENT_CELL   = 0;
  localparam int EVENT_MARKER = 1;

  localparam int REQUEST_PENDING = 0;
  localparam int REQUEST_DONE    = 1;
  localparam int REQUEST_LOST    = 2;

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
  logic         rec_ready      = 1'b0;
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
  // Run options, verdict and random numbers
  // =========================================================================

  string           test_name      = "workload";
  int              seed           = 1;
  real             period_ns      = 0.909;
  real             ring_period_ns = 10.0;
  real             watchdog_ns    = 1.0e6;
  int              errors         = 0;
  longint unsigned random_state   = 64'h2545_F491_4F6C_DD1D;
  string           waiting_for    = "the start";

  function automatic void fail(input string text);
    errors++;
    if (errors <= 200)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(input string text);
    $display("NOTE  at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return 32'(random_state >> 33) % limit;
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // =========================================================================
  // Clocks and cycle counters
  // =========================================================================

  longint core_cycle = 0;
  longint ring_cycle = 0;
  bit     clocks_on  = 1'b0;

  // The core clock runs at the shift period while shift_clock is set
  bit shift_clock = 1'b0;

  initial begin
    int  period_ps;
    real high_ns;
    real low_ns;

    wait (clocks_on);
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

  // The ring clock starts at an odd offset, so that its edges drift across
  // the core clock as they would between two unrelated oscillators.
  initial begin
    wait (clocks_on);
    #(3.217);
    forever begin
      #(ring_period_ns / 2.0);
      clk_ring = 1'b1;
      #(ring_period_ns / 2.0);
      clk_ring = 1'b0;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  // A run of several tests moves the limit on as each of them starts
  initial begin
    wait (clocks_on);
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    fail($sformatf("watchdog: test %s still running after %0.0f ns, waiting for %s, %s", test_name, watchdog_ns,
                   waiting_for, progress()));
    finish_bench();
  end

  // =========================================================================
  // Case vectors
  // =========================================================================

  logic [31:0]  case_params  [0:7];
  logic [23:0]  factor_mem   [0:MAX_SETS*2048-1];
  logic [271:0] beat_mem     [0:MAX_BEATS-1];
  logic [255:0] record_mem   [0:MAX_RECORD_BEATS-1];
  logic [511:0] phase_mem    [0:MAX_FRAMES-1];
  logic [15:0]  count_mem    [0:1];

  int          case_beats       = 0;
  int          case_record_beats = 0;
  int          case_frames      = 0;
  int          case_cells       = 0;
  int          case_sets        = 0;
  logic [9:0]  case_last_range  = '0;
  logic [31:0] case_threshold   = '0;
  logic [1:0]  case_ref_tx      = '0;

  // Complete cell and chirp of every case beat, -1 where the beat is dropped
  int beat_cell  [0:MAX_BEATS-1];
  int beat_chirp [0:MAX_BEATS-1];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string files [7];

    folder   = {"tests/cases/", name, "/"};
    files    = '{"params.hex", "factors.hex", "beats.hex", "records.hex", "phase.hex",
                 "counts.hex", "README.rst"};
    foreach (files[i]) begin
      if (!file_exists({folder, files[i]})) begin
        fail($sformatf("case %s has no %s", name, files[i]));
        finish_bench();
      end
    end

    $readmemh({folder, "params.hex"}, case_params);
    case_beats        = int'(case_params[0]);
    case_record_beats = int'(case_params[1]);
    case_frames       = int'(case_params[2]);
    case_last_range   = case_params[3][9:0];
    case_threshold    = case_params[4];
    case_ref_tx       = case_params[5][1:0];
    case_cells        = int'(case_params[6]);
    case_sets         = int'(case_params[7]);

    if (case_beats > MAX_BEATS || case_record_beats > MAX_RECORD_BEATS || case_frames > MAX_FRAMES
        || case_sets > MAX_SETS || case_sets < 1 || case_record_beats != 8 * case_cells) begin
      fail($sformatf("case %s has sizes this bench cannot hold: %0d beats, %0d record beats, %0d frames, %0d factor sets",
                     name, case_beats, case_record_beats, case_frames, case_sets));
      finish_bench();
    end

    $readmemh({folder, "factors.hex"}, factor_mem, 0, case_sets * 2048 - 1);
    $readmemh({folder, "beats.hex"}, beat_mem, 0, case_beats - 1);
    $readmemh({folder, "records.hex"}, record_mem, 0, case_record_beats - 1);
    if (case_frames > 0)
      $readmemh({folder, "phase.hex"}, phase_mem, 0, case_frames - 1);
    $readmemh({folder, "counts.hex"}, count_mem);

    note($sformatf("case %s: %0d beats, %0d cells, %0d frame ends, LAST_RANGE %0d, THRESHOLD %0d, REF_TX %0d, %0d factor sets",
                   name, case_beats, case_cells, case_frames, case_last_range, case_threshold,
                   case_ref_tx, case_sets));

    frame_case_beats();
  endtask

  // =========================================================================
  // Stream sent to the cube port
  // =========================================================================

  int         stream_origin [0:MAX_STREAM-1];
  logic [9:0] stream_range  [0:MAX_STREAM-1];
  int         stream_length = 0;

  function automatic void stream_clear();
    stream_length = 0;
  endfunction

  function automatic void stream_add(input int origin);
    if (stream_length >= MAX_STREAM) begin
      fail("stream longer than the bench can hold");
      return;
    end
    stream_origin[stream_length] = origin;
    stream_range[stream_length]  = beat_mem[origin][265:256];
    stream_length++;
  endfunction

  // One case beat sent with another range index
  function automatic void stream_add_as(input int origin, input logic [9:0] range_index);
    stream_add(origin);
    stream_range[stream_length - 1] = range_index;
  endfunction

  function automatic void stream_add_range(input int first, input int last);
    for (int beat = first; beat <= last; beat++)
      stream_add(beat);
  endfunction

  // First case beat of each complete cell, to place disturbances
  function automatic int cell_first_beat(input int cell_index);
    for (int beat = 0; beat < case_beats; beat++)
      if (beat_cell[beat] == cell_index && beat_chirp[beat] == 0)
        return beat;
    return -1;
  endfunction

  // Chirps 0 to chirps - 1 of a complete case cell
  function automatic void stream_add_cell(input int cell_index, input int chirps = CHIRPS);
    for (int beat = 0; beat < case_beats; beat++)
      if (beat_cell[beat] == cell_index && beat_chirp[beat] < chirps)
        stream_add(beat);
  endfunction

  function automatic void stream_add_cell_as(input int cell_index, input logic [9:0] range_index,
                                             input int chirps = CHIRPS);
    for (int beat = 0; beat < case_beats; beat++)
      if (beat_cell[beat] == cell_index && beat_chirp[beat] < chirps)
        stream_add_as(beat, range_index);
  endfunction

  function automatic logic [9:0] cell_range(input int cell_index);
    return beat_mem[cell_first_beat(cell_index)][265:256];
  endfunction

  // =========================================================================
  // Cell framing of a stream, as the cube port must do it after a reset
  // =========================================================================

  int   event_kind   [0:MAX_EVENTS-1];
  int   event_cell   [0:MAX_EVENTS-1];
  int   event_range  [0:MAX_EVENTS-1];
  int   event_entry  [0:MAX_EVENTS-1];
  int   event_count  = 0;
  int   framed_short = 0;
  int   framed_extra = 0;

  // Entry is the stream entry that completes a cell or gives a marker
  function automatic void add_event(input int kind, input int cell_index, input int range_index, input int entry);
    if (event_count >= MAX_EVENTS) begin
      fail("more cells than the bench can hold");
      return;
    end
    event_kind[event_count]  = kind;
    event_cell[event_count]  = cell_index;
    event_range[event_count] = range_index;
    event_entry[event_count] = entry;
    event_count++;
  endfunction

  // Case cell of 64 stream beats, or -1 where they are not one whole case cell in order
  function automatic int exact_cell(input int start);
    int cell_index;
    cell_index = beat_cell[stream_origin[start]];
    if (cell_index < 0)
      return -1;
    for (int chirp = 0; chirp < CHIRPS; chirp++) begin
      if (beat_cell[stream_origin[start + chirp]] != cell_index || beat_chirp[stream_origin[start + chirp]] != chirp)
        return -1;
    end
    return cell_index;
  endfunction

  // Frames the stream from entry first, which is the first beat taken after a reset
  function automatic void frame_stream(input int first, input bit assign_cells);
    int  previous;
    int  count;
    int  start;
    bit  discarding;
    int  next_cell;

    event_count  = 0;
    framed_short = 0;
    framed_extra = 0;
    previous     = -1;
    count        = 0;
    start        = 0;
    discarding   = 1'b1;
    next_cell    = 0;

    for (int entry = first; entry < stream_length; entry++) begin
      int range_index;
      range_index = int'(stream_range[entry]);

      if (discarding) begin
        if (previous < 0 || range_index == previous) begin
          previous = range_index;
          continue;
        end
        discarding = 1'b0;
        previous   = -1;
      end

      if (range_index != previous) begin
        if (previous >= 0 && count < CHIRPS) begin
          framed_short++;
          if (previous == int'(case_last_range))
            add_event(EVENT_MARKER, -1, previous, entry);
        end
        previous = range_index;
        count    = 1;
        start    = entry;
      end else if (count < CHIRPS) begin
        count++;
      end else begin
        framed_extra++;
        continue;
      end

      if (count == CHIRPS) begin
        if (assign_cells) begin
          for (int chirp = 0; chirp < CHIRPS; chirp++) begin
            beat_cell[stream_origin[start + chirp]]  = next_cell;
            beat_chirp[stream_origin[start + chirp]] = chirp;
          end
          add_event(EVENT_CELL, next_cell, range_index, entry);
          next_cell++;
        end else begin
          add_event(EVENT_CELL, exact_cell(start), range_index, entry);
        end
      end
    end
  endfunction

  // =========================================================================
  // Expected records and frames
  // =========================================================================

  int            expect_cell      [0:MAX_EVENTS-1];
  int            expect_range     [0:MAX_EVENTS-1];
  int            expect_records   = 0;
  longint signed expect_total     [0:MAX_FRAMES-1][0:7];
  bit            expect_known     [0:MAX_FRAMES-1];
  int            expect_frames    = 0;
  int            expect_short     = 0;
  int            expect_extra     = 0;
  int            expect_generation = 0;
  int            expect_first     = 0;
  int            sink_next        = 0;
  int            sink_done        = 0;
  int            frames_read      = 0;
  logic [31:0]   threshold_now    = '0;
  logic [1:0]    ref_tx_now       = '0;
  logic [9:0]    last_range_now   = 10'h3FF;

  function automatic longint signed wrap_total(input longint signed value);
    return {{2{value[TOTAL_W-1]}}, value[TOTAL_W-1:0]};
  endfunction

  function automatic longint signed channel_part(input logic [255:0] word, input int transmitter,
                                                  input int part);
    logic [23:0] bits;
    bits = word[48 * transmitter + 24 * part +: 24];
    return longint'($signed(bits));
  endfunction

  // Adds the phase-center terms of one case cell to totals
  function automatic void add_cell_terms(input int cell_index, inout longint signed totals [0:7]);
    longint signed terms [0:7];
    int            reference;
    reference = int'(ref_tx_now);
    for (int t = 0; t < 8; t++)
      terms[t] = 0;
    for (int receiver = 0; receiver < RX; receiver++) begin
      logic [255:0]  word;
      longint signed ref_i;
      longint signed ref_q;
      word  = record_mem[8 * cell_index + receiver];
      ref_i = channel_part(word, reference, 0);
      ref_q = channel_part(word, reference, 1);
      for (int t = 0; t < TX; t++) begin
        longint signed chan_i;
        longint signed chan_q;
        chan_i = channel_part(word, t, 0);
        chan_q = channel_part(word, t, 1);
        terms[2 * t]     += chan_i * ref_i + chan_q * ref_q;
        terms[2 * t + 1] += chan_q * ref_i - chan_i * ref_q;
      end
    end
    for (int t = 0; t < 8; t++)
      totals[t] = wrap_total(totals[t] + terms[t]);
  endfunction

  // Records and frames of the framed events under the current registers
  function automatic void derive_expectations();
    longint signed totals [0:7];
    bit            known;

    expect_records = 0;
    expect_frames  = 0;
    expect_short   = framed_short;
    expect_extra   = framed_extra;
    known          = 1'b1;
    for (int t = 0; t < 8; t++)
      totals[t] = 0;

    for (int index = 0; index < event_count; index++) begin
      bit closes;
      closes = 1'b0;
      if (event_kind[index] == EVENT_CELL) begin
        expect_cell[expect_records]  = event_cell[index];
        expect_range[expect_records] = event_range[index];
        expect_records++;
        if (event_cell[index] < 0)
          known = 1'b0;
        else if (record_mem[8 * event_cell[index]][223:192] >= threshold_now)
          add_cell_terms(event_cell[index], totals);
        closes = (event_range[index] == int'(last_range_now));
      end else begin
        closes = 1'b1;
      end
      if (closes && expect_frames < MAX_FRAMES) begin
        for (int t = 0; t < 8; t++) begin
          expect_total[expect_frames][t] = totals[t];
          totals[t] = 0;
        end
        expect_known[expect_frames] = known;
        expect_frames++;
        known = 1'b1;
      end
    end
  endfunction

  // Cells of the case as the model framed them, checked against its own files
  function automatic void frame_case_beats();
    stream_clear();
    for (int beat = 0; beat < case_beats; beat++) begin
      beat_cell[beat]  = -1;
      beat_chirp[beat] = -1;
      stream_add(beat);
    end
    frame_stream(0, 1'b1);

    threshold_now  = case_threshold;
    ref_tx_now     = case_ref_tx;
    last_range_now = case_last_range;
    derive_expectations();

    if (expect_records != case_cells)
      fail($sformatf("bench framing finds %0d cells, params.hex says %0d", expect_records, case_cells));
    if (expect_frames != case_frames)
      fail($sformatf("bench framing finds %0d frame ends, params.hex says %0d", expect_frames, case_frames));
    if (expect_short != int'(count_mem[0]) || expect_extra != int'(count_mem[1]))
      fail($sformatf("bench framing counts %0d short cells and %0d extra beats, counts.hex %0d and %0d",
                     expect_short, expect_extra, count_mem[0], count_mem[1]));
    for (int cell_index = 0; cell_index < expect_records && cell_index < case_cells; cell_index++) begin
      for (int beat = 0; beat < RX; beat++) begin
        logic [255:0] word;
        word = record_mem[8 * cell_index + beat];
        if (int'(word[239:230]) != expect_range[cell_index] || word[240] != (beat == 0) || word[241] != (beat == 7))
          fail($sformatf("records.hex line %0d does not fit cell %0d of beats.hex", 8 * cell_index + beat, cell_index));
      end
    end

    for (int frame = 0; frame < expect_frames && frame < case_frames; frame++) begin
      for (int t = 0; t < 8; t++) begin
        longint signed from_file;
        from_file = longint'(phase_mem[frame][64 * t +: 64]);
        if (from_file != expect_total[frame][t])
          fail($sformatf("bench sum of records.hex gives total %0d of frame %0d as %0d, phase.hex %0d",
                         t, frame, expect_total[frame][t], from_file));
      end
    end
  endfunction

  // Replaces the expectations from stream entry first on
  function automatic void expect_from(input int first);
    expect_first = first;
    frame_stream(first, 1'b0);
    derive_expectations();
    expect_generation++;
    sink_next    = 0;
    sink_done    = 0;
    frames_read  = 0;
  endfunction

  // Extends the expectations after entries were added behind the source
  function automatic void reframe();
    frame_stream(expect_first, 1'b0);
    derive_expectations();
  endfunction

  // =========================================================================
  // Reset pins and the ports' behaviour in reset
  // =========================================================================

  bit     core_checks_on   = 1'b0;
  bit     ring_checks_on   = 1'b0;
  bit     core_low_1       = 1'b0;
  bit     core_low_2       = 1'b0;
  bit     ring_low_1       = 1'b0;
  bit     ring_low_2       = 1'b0;
  longint last_core_reset  = -1000;
  longint last_ring_reset  = -1000;
  longint ring_release_cycle = 0;
  int     core_resets      = 0;
  bit     resync_pending   = 1'b0;

  int     core_low_edges   = 0;
  int     ring_low_edges   = 0;

  bit     core_reported    = 1'b0;
  bit     ring_reported    = 1'b0;
  bit     core_low_3       = 1'b0;
  bit     flags_cleared    = 1'b0;
  bit     flags_reported   = 1'b0;

  // Reported once for each reset, with the first edge count seen
  always @(posedge clk_core) begin
    if (core_checks_on && core_low_1 && core_low_2 && !core_reported && (cube_ready || rec_valid)) begin
      fail($sformatf("%s high after edge %0d of a core reset", cube_ready ? "cube_ready" : "rec_valid",
                     core_low_edges));
      core_reported = 1'b1;
    end
    if (rst_core_n)
      core_reported = 1'b0;

    // Record flags low from edge 3 of a core reset until the next record
    if (core_checks_on && core_low_1 && core_low_2 && core_low_3)
      flags_cleared = 1'b1;
    if (rec_valid && rec_first && rst_core_n)
      flags_cleared = 1'b0;
    if (flags_cleared && !rec_valid && (rec_first || rec_last) && !flags_reported) begin
      fail($sformatf("rec_first %0d and rec_last %0d with rec_valid low after edge 3 of a core reset",
                     rec_first, rec_last));
      flags_reported = 1'b1;
    end
    if (!rst_core_n && !core_low_1)
      flags_reported = 1'b0;

    if (core_low_2 && core_low_1)
      core_checks_on = 1'b1;
    core_low_3 = core_low_2;
    core_low_2 = core_low_1;
    core_low_1 = !rst_core_n;
    core_low_edges = rst_core_n ? 0 : core_low_edges + 1;
    if (!rst_core_n)
      last_core_reset = core_cycle;
  end

  always @(negedge rst_core_n) begin
    core_resets++;
    resync_pending = 1'b1;
  end

  int ring_resets = 0;

  always @(negedge rst_ring_n) ring_resets++;

  // =========================================================================
  // Cube source
  // =========================================================================

  int     source_next     = 0;
  int     source_on_bus   = 0;
  int     source_limit    = 0;
  int     source_gap      = 0;
  int     source_every    = 0;
  longint source_resume   = 0;
  longint source_offered  = -1000;
  bit     source_hold_at_cell = 1'b0;
  bit     source_withdraw = 1'b0;
  int     source_taken    = 0;
  int     last_taken      = -1;

  function automatic bit source_may_offer();
    if (source_next >= source_limit || source_next >= stream_length)
      return 1'b0;
    if (core_cycle < source_resume)
      return 1'b0;
    if (source_every > 0 && core_cycle - source_offered < source_every)
      return 1'b0;
    if (source_hold_at_cell && (source_next == 0 || stream_range[source_next] != stream_range[source_next - 1]))
      return 1'b0;
    if (source_gap > 0 && random_below(100) < source_gap)
      return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk_core) begin
    bit taken;
    taken = cube_valid && cube_ready;

    if (taken) begin
      last_taken = source_on_bus;
      source_taken++;
      if (resync_pending && rst_core_n) begin
        resync_pending = 1'b0;
        expect_from(source_on_bus);
      end
    end

    if (source_withdraw) begin
      cube_valid <= 1'b0;
    end else if (!cube_valid || taken) begin
      if (source_may_offer()) begin
        cube_valid     <= 1'b1;
        cube_data      <= beat_mem[stream_origin[source_next]][255:0];
        cube_range     <= stream_range[source_next];
        source_on_bus  = source_next;
        source_offered = core_cycle;
        source_next++;
      end else begin
        cube_valid <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Record sink
  // =========================================================================

  int           sink_total     = 0;
  int           sink_beat      = 0;
  bit           sink_in_record = 1'b0;
  int           sink_resets_at_start = 0;
  int           sink_discards  = 0;
  int           sink_gap       = 0;
  longint       record_start [0:MAX_STREAM-1];
  logic [5:0]   sink_hyp       = '0;
  logic [31:0]  sink_energy    = '0;

  // Stalls: 1 waits for the trigger, 2 waits for the beat, 3 holds rec_ready low
  int           stall_state    = 0;
  int           stall_beat     = 0;
  bit           stall_now      = 1'b0;
  int           stall_length   = 0;
  longint       stall_until    = 0;
  int           stalls_done    = 0;
  longint       sink_blocked_until = 0;

  bit           held_valid     = 1'b0;
  logic [255:0] held_beat      = '0;

  function automatic logic [255:0] record_bus();
    return {14'b0, rec_last, rec_first, rec_range, rec_hyp, rec_energy, rec_data};
  endfunction

  function automatic string describe_beat(input logic [255:0] word);
    return $sformatf("range %0d hyp %0d energy %h first %0d last %0d data %h",
                     word[239:230], word[229:224], word[223:192], word[240], word[241], word[191:0]);
  endfunction

  function automatic void sink_take();
    logic [255:0] seen;
    seen = record_bus();

    if (rec_first) begin
      if (sink_in_record) begin
        if (sink_resets_at_start == core_resets)
          fail($sformatf("record %0d cut after %0d beats without a core reset", sink_total, sink_beat));
        sink_discards++;
      end
      sink_in_record       = 1'b1;
      sink_beat            = 0;
      sink_resets_at_start = core_resets;
      sink_hyp             = rec_hyp;
      sink_energy          = rec_energy;
      if (sink_next < MAX_STREAM)
        record_start[sink_next] = core_cycle;
    end else if (!sink_in_record) begin
      fail($sformatf("record beat without rec_first where a record must start: %s", describe_beat(seen)));
      return;
    end

    if (rec_last != (sink_beat == 7))
      fail($sformatf("rec_last is %0d on beat %0d", rec_last, sink_beat));

    if (sink_next >= expect_records) begin
      fail($sformatf("record beat beyond the %0d expected records: %s", expect_records, describe_beat(seen)));
    end else if (expect_cell[sink_next] >= 0) begin
      logic [255:0] wanted;
      wanted = record_mem[8 * expect_cell[sink_next] + sink_beat];
      wanted[239:230] = 10'(expect_range[sink_next]);
      if (seen !== wanted)
        fail($sformatf("record %0d (cell %0d) beat %0d:\n  seen     %s\n  expected %s", sink_next,
                       expect_cell[sink_next], sink_beat, describe_beat(seen), describe_beat(wanted)));
    end else begin
      if (int'(rec_range) != expect_range[sink_next] || rec_first != (sink_beat == 0))
        fail($sformatf("record %0d of an altered cell beat %0d: %s, range %0d expected", sink_next, sink_beat,
                       describe_beat(seen), expect_range[sink_next]));
      if (rec_hyp != sink_hyp || rec_energy != sink_energy)
        fail($sformatf("record %0d changes rec_hyp or rec_energy on beat %0d", sink_next, sink_beat));
    end

    sink_beat++;
    if (sink_beat == RX) begin
      sink_in_record = 1'b0;
      sink_beat      = 0;
      sink_next++;
      sink_done++;
      sink_total++;
    end
  endfunction

  always @(posedge clk_core) begin
    bit taken;
    bit presented;
    bit ready_next;

    // Outputs held while a beat waits
    if (held_valid && core_checks_on && rst_core_n && core_cycle - last_core_reset > 3) begin
      if (!rec_valid)
        fail("rec_valid fell before its beat was taken");
      else if (record_bus() !== held_beat)
        fail($sformatf("record outputs changed while waiting:\n  before %s\n  now    %s",
                       describe_beat(held_beat), describe_beat(record_bus())));
    end
    held_valid = rec_valid && !rec_ready;
    held_beat  = record_bus();

    taken     = rec_valid && rec_ready && core_checks_on;
    presented = rec_valid && !rec_ready && core_checks_on;
    if (taken)
      sink_take();

    // Stall sequencing
    case (stall_state)
      1: begin
        if (stall_now) begin
          stall_until = core_cycle + stall_length;
          stall_state = 3;
        end else if (taken && ((stall_beat == 0 && !sink_in_record) || (stall_beat > 0 && sink_in_record && sink_beat == stall_beat))) begin
          stall_state = 2;
        end
      end
      2: begin
        if (presented) begin
          stall_until = core_cycle + stall_length;
          stall_state = 3;
        end
      end
      3: begin
        if (core_cycle + 1 >= stall_until) begin
          stall_state = 0;
          stalls_done++;
        end
      end
      default: ;
    endcase

    ready_next = 1'b1;
    if (stall_state == 2 || stall_state == 3)
      ready_next = 1'b0;
    if (core_cycle + 1 < sink_blocked_until)
      ready_next = 1'b0;
    if (sink_gap > 0 && random_below(100) < sink_gap)
      ready_next = 1'b0;
    rec_ready <= ready_next;
  end

  // =========================================================================
  // Ring driver and checker
  // =========================================================================

  typedef struct packed {
    logic        valid;
    logic [7:0]  data;
    logic        tracked;
    logic [12:0] request;
    logic [2:0]  position;
  } ring_entry_t;

  ring_entry_t ring_queue [$];

  // Input log, indexed by the ring cycle in which a byte is on ring_in
  logic        log_valid     [0:RING_LOG-1];
  logic [7:0]  log_data      [0:RING_LOG-1];
  logic        log_tagged    [0:RING_LOG-1];
  int          log_request   [0:RING_LOG-1];
  int          log_position  [0:RING_LOG-1];
  longint      log_run_start [0:RING_LOG-1];
  logic [7:0]  log_header    [0:RING_LOG-1];
  logic        log_is_request [0:RING_LOG-1];

  longint      run_start     = 0;
  int          run_length    = 0;
  logic [7:0]  run_header    = '0;
  bit          previous_valid = 1'b0;

  // Requests and their responses
  int          request_state   [0:MAX_REQUESTS-1];
  logic [7:0]  request_bytes   [0:MAX_REQUESTS-1][0:7];
  logic [7:0]  response_bytes  [0:MAX_REQUESTS-1][0:7];
  logic [7:0]  response_seen   [0:MAX_REQUESTS-1];
  int          next_request    = 0;
  int          requests_sent   = 0;
  int          requests_lost   = 0;

  // Marks a byte of a request, so that a test can act in its cycle
  int          mark_request    = -1;
  int          mark_position   = 0;
  bit          mark_hit        = 1'b0;

  function automatic bit response_byte_ok(input int position, input logic [7:0] sent,
                                          input logic [7:0] seen, input logic [3:0] opcode);
    case (position)
      0:       return seen == (sent | 8'h08);
      1, 2:    return seen == sent;
      7:       return seen <= STATUS_RESET;
      default: return opcode == OP_READ || seen == sent;
    endcase
  endfunction

  always @(posedge clk_ring) begin
    longint      index;
    int          slot;
    bit          lossy;
    ring_entry_t entry;

    // Output in reset
    if (ring_checks_on && ring_low_1 && ring_low_2 && ring_out_valid && !ring_reported) begin
      fail($sformatf("ring_out_valid high after edge %0d of a ring reset", ring_low_edges));
      ring_reported = 1'b1;
    end
    if (rst_ring_n)
      ring_reported = 1'b0;

    // Output against the input D cycles earlier
    index = ring_cycle - 1 - RING_DELAY;
    if (ring_checks_on && index >= 0) begin
      slot  = int'(index % RING_LOG);
      lossy = (last_ring_reset >= log_run_start[slot] - ARMING_MARGIN);
      if (ring_out_valid && !log_valid[slot]) begin
        fail($sformatf("ring byte %h out with no byte in %0d cycles before", ring_out_data, RING_DELAY));
      end else if (log_valid[slot] && !ring_out_valid && !lossy) begin
        fail($sformatf("ring byte %h (position %0d of its run) not forwarded after %0d cycles",
                       log_data[slot], index - log_run_start[slot], RING_DELAY));
      end else if (log_valid[slot] && ring_out_valid) begin
        int position;
        position = int'(index - log_run_start[slot]);
        if (log_is_request[slot]) begin
          if (!response_byte_ok(position, log_data[slot], ring_out_data, log_header[slot][3:0])
              && !(lossy && ring_out_data == log_data[slot]))
            fail($sformatf("response byte %0d is %h for request byte %h (header %h)", position,
                           ring_out_data, log_data[slot], log_header[slot]));
        end else if (ring_out_data != log_data[slot]) begin
          fail($sformatf("forwarded byte %0d of a run with header %h changed from %h to %h",
                         position, log_header[slot], log_data[slot], ring_out_data));
        end
      end

      // Response of a tracked request
      if (log_tagged[slot]) begin
        int request;
        int position;
        request  = log_request[slot];
        position = log_position[slot];
        if (ring_out_valid && log_valid[slot]) begin
          response_bytes[request][position] = ring_out_data;
          response_seen[request][position]  = 1'b1;
        end
        if (position == 7 && request_state[request] == REQUEST_PENDING) begin
          if (response_seen[request] == 8'hFF && log_is_request[slot]
              && response_bytes[request][0] == (request_bytes[request][0] | 8'h08)) begin
            request_state[request] = REQUEST_DONE;
          end else begin
            request_state[request] = REQUEST_LOST;
            if (log_is_request[slot])
              requests_lost++;
          end
        end
      end
    end
    if (ring_low_1 && ring_low_2)
      ring_checks_on = 1'b1;

    ring_low_2 = ring_low_1;
    ring_low_1 = !rst_ring_n;
    ring_low_edges = rst_ring_n ? 0 : ring_low_edges + 1;
    if (!rst_ring_n)
      last_ring_reset = ring_cycle;

    // Next input byte
    entry = '0;
    if (ring_queue.size() > 0)
      entry = ring_queue.pop_front();
    slot = int'(ring_cycle % RING_LOG);

    if (entry.valid && !previous_valid) begin
      run_start  = ring_cycle;
      run_length = 0;
      run_header = entry.data;
    end
    if (!entry.valid && previous_valid && run_length == 8 && run_header[7:4] == RING_NODE_ID
        && (run_header[3:0] == OP_READ || run_header[3:0] == OP_WRITE)) begin
      for (int back = 1; back <= 8; back++)
        log_is_request[int'((ring_cycle - back) % RING_LOG)] = 1'b1;
    end
    if (entry.valid)
      run_length++;

    log_valid[slot]      = entry.valid;
    log_data[slot]       = entry.valid ? entry.data : 8'h00;
    log_tagged[slot]     = entry.valid && entry.tracked;
    log_request[slot]    = int'(entry.request);
    log_position[slot]   = int'(entry.position);
    log_run_start[slot]  = entry.valid ? run_start : ring_cycle;
    log_header[slot]     = run_header;
    log_is_request[slot] = 1'b0;
    previous_valid       = entry.valid;

    if (entry.valid && entry.tracked && int'(entry.request) == mark_request && int'(entry.position) == mark_position)
      mark_hit = 1'b1;

    ring_in_valid <= entry.valid;
    ring_in_data  <= entry.valid ? entry.data : 8'(random_below(256));
  end

  // =========================================================================
  // Ring packets
  // =========================================================================

  function automatic void ring_push_byte(input logic [7:0] data, input bit tracked,
                                         input int request, input int position);
    ring_entry_t entry;
    entry          = '0;
    entry.valid    = 1'b1;
    entry.data     = data;
    entry.tracked   = tracked;
    entry.request  = 13'(request);
    entry.position = 3'(position);
    ring_queue.push_back(entry);
  endfunction

  function automatic void ring_push_idle(input int cycles);
    ring_entry_t entry;
    entry = '0;
    for (int cycle = 0; cycle < cycles; cycle++)
      ring_queue.push_back(entry);
  endfunction

  // Queues one packet with gap idle cycles after it and returns its request number
  function automatic int ring_send(input logic [3:0] node, input logic [3:0] opcode,
                                   input logic [15:0] address, input logic [31:0] data,
                                   input int gap, input logic [7:0] spare = 8'h00);
    logic [7:0] bytes [0:7];
    int         request;

    bytes = '{{node, opcode}, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8],
              data[7:0], spare};
    request = next_request;
    next_request = (next_request + 1) % MAX_REQUESTS;
    request_state[request] = REQUEST_PENDING;
    response_seen[request] = 8'h00;
    for (int position = 0; position < 8; position++) begin
      request_bytes[request][position] = bytes[position];
      ring_push_byte(bytes[position], 1'b1, request, position);
    end
    ring_push_idle(gap < 1 ? 1 : gap);
    requests_sent++;
    return request;
  endfunction

  // Queues a run of bytes that is not a packet, for example too long or too short
  function automatic void ring_send_run(input logic [7:0] bytes [0:15], input int length, input int gap);
    for (int index = 0; index < length; index++)
      ring_push_byte(bytes[index], 1'b0, 0, 0);
    ring_push_idle(gap);
  endfunction

  task automatic ring_wait(input int request, output logic [7:0] status, output logic [31:0] data);
    while (request_state[request] == REQUEST_PENDING)
      @(posedge clk_ring);
    if (request_state[request] == REQUEST_DONE) begin
      status = response_bytes[request][7];
      data   = {response_bytes[request][3], response_bytes[request][4], response_bytes[request][5],
                response_bytes[request][6]};
    end else begin
      status = STATUS_LOST;
      data   = '0;
    end
  endtask

  task automatic ring_idle();
    while (ring_queue.size() > 0)
      @(posedge clk_ring);
    repeat (RING_DELAY + 10) @(posedge clk_ring);
  endtask

  // =========================================================================
  // Register accesses
  // =========================================================================

  task automatic access(input logic [3:0] opcode, input logic [15:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] read_data);
    int request;
    request = ring_send(RING_NODE_ID, opcode, address, data, 1);
    ring_wait(request, status, read_data);
  endtask

  function automatic string status_name(input logic [7:0] status);
    case (status)
      STATUS_OK:    return "ok";
      STATUS_BUSY:  return "busy";
      STATUS_ERROR: return "error";
      STATUS_RESET: return "reset";
      STATUS_LOST:  return "no response";
      default:      return $sformatf("unknown status %h", status);
    endcase
  endfunction

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] echo;
    access(OP_WRITE, address, data, status, echo);
    if (status != STATUS_OK)
      fail($sformatf("write of %h to %h answered %s", data, address, status_name(status)));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    access(OP_READ, address, 32'h0, status, data);
    if (status != STATUS_OK)
      fail($sformatf("read of %h answered %s", address, status_name(status)));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== wanted)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, wanted));
  endtask

  task automatic expect_status(input logic [3:0] opcode, input logic [15:0] address,
                               input logic [31:0] data, input logic [7:0] wanted, input string what);
    logic [7:0]  status;
    logic [31:0] read_data;
    access(opcode, address, data, status, read_data);
    if (status != wanted)
      fail($sformatf("%s: access to %h answered %s, expected %s", what, address, status_name(status),
                     status_name(wanted)));
  endtask

  // Writes after a core reset, repeated while the core side still answers reset
  task automatic reg_write_after_reset(input logic [15:0] address, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] echo;
    for (int attempt = 0; attempt < 20; attempt++) begin
      access(OP_WRITE, address, data, status, echo);
      if (status == STATUS_OK)
        return;
      if (status != STATUS_RESET && status != STATUS_LOST) begin
        fail($sformatf("write of %h to %h after a reset answered %s", data, address, status_name(status)));
        return;
      end
      if (ring_cycle - ring_release_cycle > RING_RESET_CYCLES + 8 && status == STATUS_RESET)
        fail($sformatf("write to %h answered reset %0d ring cycles after the core reset ended",
                       address, ring_cycle - ring_release_cycle));
    end
    fail($sformatf("write to %h never accepted after a reset", address));
  endtask

  function automatic logic [15:0] factor_address(input int partition, input int transmitter, input int chirp);
    return ADDR_FACTOR + 16'(256 * partition + 64 * transmitter + chirp);
  endfunction

  function automatic logic [23:0] factor_word(input int set, input int partition, input int transmitter,
                                              input int chirp);
    return factor_mem[2048 * set + 256 * partition + 64 * transmitter + chirp];
  endfunction

  // Loads one factor set, by broadcast where all partitions share it
  task automatic load_factors(input int set);
    bit          shared;
    int          requests [$];
    logic [7:0]  status;
    logic [31:0] echo;
    longint      start;

    start  = ring_cycle;
    shared = 1'b1;
    for (int p = 1; p < RX; p++)
      for (int word = 0; word < 256; word++)
        if (factor_mem[2048 * set + 256 * p + word] != factor_mem[2048 * set + word])
          shared = 1'b0;

    if (shared) begin
      for (int word = 0; word < 256; word++)
        requests.push_back(ring_send(RING_NODE_ID, OP_WRITE, ADDR_BROADCAST + 16'(word),
                                     {8'h00, factor_mem[2048 * set + word]}, 1));
    end else begin
      for (int word = 0; word < 2048; word++)
        requests.push_back(ring_send(RING_NODE_ID, OP_WRITE, ADDR_FACTOR + 16'(word),
                                     {8'h00, factor_mem[2048 * set + word]}, 1));
    end
    foreach (requests[index]) begin
      ring_wait(requests[index], status, echo);
      if (status != STATUS_OK)
        fail($sformatf("factor write %0d of set %0d answered %s", index, set, status_name(status)));
    end

    // Read back a spread of words in every partition
    for (int p = 0; p < RX; p++) begin
      for (int sample = 0; sample < 4; sample++) begin
        int          transmitter;
        int          chirp;
        logic [31:0] data;
        transmitter = sample;
        chirp       = (17 * p + 23 * sample + 5) % CHIRPS;
        reg_read(factor_address(p, transmitter, chirp), data);
        if (data !== {8'h00, factor_word(set, p, transmitter, chirp)})
          fail($sformatf("factor P[%0d][%0d] of partition %0d reads %h after loading set %0d, expected %h",
                         transmitter, chirp, p, data, set, factor_word(set, p, transmitter, chirp)));
      end
    end
    if (shared)
      note($sformatf("factor set %0d loaded by broadcast in %0d ring cycles", set, ring_cycle - start));
    else
      note($sformatf("factor set %0d loaded per partition in %0d ring cycles", set, ring_cycle - start));
  endtask

  task automatic program_registers();
    reg_write(ADDR_LAST_RANGE, {22'b0, case_last_range});
    reg_write(ADDR_THRESHOLD, case_threshold);
    reg_write(ADDR_REF_TX, {30'b0, case_ref_tx});
    reg_expect(ADDR_LAST_RANGE, {22'b0, case_last_range}, "LAST_RANGE");
    reg_expect(ADDR_THRESHOLD, case_threshold, "THRESHOLD");
    reg_expect(ADDR_REF_TX, {30'b0, case_ref_tx}, "REF_TX");
    threshold_now  = case_threshold;
    ref_tx_now     = case_ref_tx;
    last_range_now = case_last_range;
  endtask

  task automatic check_reset_values(input string when);
    reg_expect(ADDR_ID, ID_VALUE, {"ID ", when});
    reg_expect(ADDR_CTRL, 32'h0, {"CTRL ", when});
    reg_expect(ADDR_STATUS, 32'h1, {"STATUS ", when});
    reg_expect(ADDR_STREAM_ERRORS, 32'h0, {"STREAM_ERRORS ", when});
    reg_expect(ADDR_LAST_RANGE, 32'h3FF, {"LAST_RANGE ", when});
    reg_expect(ADDR_THRESHOLD, 32'h0, {"THRESHOLD ", when});
    reg_expect(ADDR_REF_TX, 32'h0, {"REF_TX ", when});
    reg_expect(ADDR_FRAME_COUNT, 32'h0, {"FRAME_COUNT ", when});
    for (int word = 0; word < 16; word++)
      reg_expect(ADDR_PHASE + 16'(word), 32'h0, {"phase total ", when});
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  task automatic core_reset_pulse(input int cycles = CORE_RESET_CYCLES);
    @(negedge clk_core);
    core_reset_hold(cycles);
  endtask

  // Asserts the core reset now, at a falling edge of clk_core
  task automatic core_reset_hold(input int cycles = CORE_RESET_CYCLES);
    longint ring_start;
    rst_core_n = 1'b0;
    ring_start = ring_cycle;
    repeat (cycles) @(posedge clk_core);
    while (ring_cycle - ring_start < RING_RESET_CYCLES + 1)
      @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    ring_release_cycle = ring_cycle;
  endtask

  task automatic ring_reset_pulse(input int cycles = RING_RESET_CYCLES);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (cycles) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
  endtask

  // Both resets from time 0, each at its minimum length
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    clocks_on  = 1'b1;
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
    ring_release_cycle = ring_cycle;
    repeat (4) @(posedge clk_ring);
  endtask

  // =========================================================================
  // Phase-center totals through the ring
  // =========================================================================

  bit phase_reader_on   = 1'b0;
  bit phase_reader_idle = 1'b1;

  task automatic read_totals(output longint signed totals [0:7], output bit complete);
    logic [7:0]  status;
    logic [31:0] low;
    logic [31:0] high;
    complete = 1'b1;
    for (int t = 0; t < 8; t++) begin
      access(OP_READ, ADDR_PHASE + 16'(2 * t), 32'h0, status, low);
      if (status != STATUS_OK)
        complete = 1'b0;
      access(OP_READ, ADDR_PHASE + 16'(2 * t + 1), 32'h0, status, high);
      if (status != STATUS_OK)
        complete = 1'b0;
      if (high[31:29] != {3{high[29]}})
        fail($sformatf("phase register %h is not sign-extended: %h", ADDR_PHASE + 16'(2 * t + 1), high));
      totals[t] = longint'({high, low});
    end
  endtask

  // Waits for every expected frame end and checks its totals and FRAME_COUNT
  task automatic phase_reader();
    forever begin
      int generation;
      int resets;
      phase_reader_idle = 1'b1;
      wait (phase_reader_on && !resync_pending && frames_read < expect_frames);
      phase_reader_idle = 1'b0;
      generation = expect_generation;
      resets     = core_resets;

      while (phase_reader_on && generation == expect_generation && resets == core_resets
             && frames_read < expect_frames) begin
        logic [7:0]    status;
        logic [31:0]   count;
        longint signed totals [0:7];
        bit            complete;
        int            frame;
        int            rings;

        frame = frames_read;
        rings = ring_resets;
        access(OP_READ, ADDR_FRAME_COUNT, 32'h0, status, count);
        if (generation != expect_generation || resets != core_resets)
          break;
        if (status != STATUS_OK) begin
          if (status != STATUS_LOST || rings == ring_resets)
            fail($sformatf("FRAME_COUNT read answered %s", status_name(status)));
          continue;
        end
        if (count == 32'(frame))
          continue;
        if (count != 32'(frame + 1)) begin
          fail($sformatf("FRAME_COUNT is %0d while waiting for frame end %0d", count, frame + 1));
          frames_read = int'(count);
          continue;
        end

        read_totals(totals, complete);
        access(OP_READ, ADDR_FRAME_COUNT, 32'h0, status, count);
        if (generation != expect_generation || resets != core_resets)
          break;
        if ((!complete || status != STATUS_OK) && rings != ring_resets) begin
          continue;
        end else if (!complete || status != STATUS_OK) begin
          fail("phase total read refused without a core reset");
        end else if (count != 32'(frame + 1)) begin
          fail($sformatf("frame end %0d came while frame %0d was read", count, frame + 1));
        end else if (expect_known[frame]) begin
          for (int t = 0; t < 8; t++)
            if (totals[t] != expect_total[frame][t])
              fail($sformatf("frame %0d total %s[%0d] is %0d, expected %0d", frame, (t % 2) ? "SQ" : "SI",
                             t / 2, totals[t], expect_total[frame][t]));
          note($sformatf("frame %0d totals checked", frame));
        end else begin
          note($sformatf("frame %0d holds an altered cell, its totals are not checked", frame));
        end
        frames_read = frame + 1;
      end
      if (resets != core_resets)
        wait (generation != expect_generation);
    end
  endtask

  initial phase_reader();

  // =========================================================================
  // Phase totals read while frames end
  // =========================================================================

  // Reads the 16 total words again and again between FRAME_COUNT reads. A
  // frame end copies every total in one cycle, so the words of one sweep
  // are the totals of the frame before it, then those of the new frame.
  bit sweeper_on       = 1'b0;
  bit sweeper_running  = 1'b0;
  int sweeps_done      = 0;
  int sweeps_straddled = 0;

  function automatic logic [31:0] total_word(input int frames_ended, input int word);
    longint signed total;
    total = (frames_ended == 0) ? 0 : expect_total[frames_ended - 1][word / 2];
    return (word % 2 == 1) ? total[63:32] : total[31:0];
  endfunction

  task automatic total_sweeper();
    logic [7:0]  status;
    logic [31:0] count_before;
    logic [31:0] count_after;
    sweeper_running = 1'b1;
    access(OP_READ, ADDR_FRAME_COUNT, 32'h0, status, count_before);
    if (status != STATUS_OK)
      fail($sformatf("FRAME_COUNT read answered %s", status_name(status)));
    while (sweeper_on) begin
      logic [31:0] words [16];
      bit          moved;
      bit          old_seen_after;
      for (int word = 0; word < 16; word++) begin
        access(OP_READ, ADDR_PHASE + 16'(word), 32'h0, status, words[word]);
        if (status != STATUS_OK)
          fail($sformatf("phase word %0d read answered %s", word, status_name(status)));
      end
      access(OP_READ, ADDR_FRAME_COUNT, 32'h0, status, count_after);
      if (status != STATUS_OK)
        fail($sformatf("FRAME_COUNT read answered %s", status_name(status)));
      sweeps_done++;

      if (count_after != count_before && count_after != count_before + 1) begin
        fail($sformatf("FRAME_COUNT went from %0d to %0d in one sweep of the totals", count_before, count_after));
      end else if (int'(count_after) > expect_frames) begin
        fail($sformatf("FRAME_COUNT %0d beyond the %0d frames expected", count_after, expect_frames));
      end else if ((count_before > 0 && !expect_known[count_before - 1])
                   || (count_after > 0 && !expect_known[count_after - 1])) begin
        fail("sweep over a frame with an altered cell, whose totals are not known");
      end else begin
        moved          = 1'b0;
        old_seen_after = 1'b0;
        for (int word = 0; word < 16; word++) begin
          logic [31:0] old_word;
          logic [31:0] new_word;
          old_word = total_word(int'(count_before), word);
          new_word = total_word(int'(count_after), word);
          if (words[word] == old_word && words[word] != new_word && moved)
            old_seen_after = 1'b1;
          else if (words[word] == new_word && words[word] != old_word)
            moved = 1'b1;
          else if (words[word] != old_word && words[word] != new_word)
            fail($sformatf("phase word %0d reads %h between frame counts %0d and %0d, expected %h or %h", word,
                           words[word], count_before, count_after, old_word, new_word));
        end
        if (old_seen_after)
          fail($sformatf("phase words of frame %0d read after words of frame %0d", count_before, count_after));
        if (moved && words[0] == total_word(int'(count_before), 0))
          sweeps_straddled++;
      end
      count_before = count_after;
    end
    sweeper_running = 1'b0;
  endtask

  // =========================================================================
  // Common steps
  // =========================================================================

  task automatic start_case(input string name);
    string other;
    power_up();
    if ($value$plusargs("case=%s", other))
      name = other;
    load_case(name);
    check_reset_values("after power-up");
    load_factors(0);
    program_registers();
  endtask

  // Sends the whole case stream and waits until every record and frame is in
  task automatic stream_case(input int source_gap_percent, input int sink_gap_percent);
    stream_clear();
    stream_add_range(0, case_beats - 1);
    start_stream(source_gap_percent, sink_gap_percent);
  endtask

  task automatic start_stream(input int source_gap_percent, input int sink_gap_percent);
    source_gap   = source_gap_percent;
    sink_gap     = sink_gap_percent;
    source_next  = 0;
    source_limit = stream_length;
    resync_pending = 1'b0;
    expect_from(0);
    phase_reader_on = 1'b1;
  endtask

  task automatic wait_records(input int records);
    while (sink_done < records)
      @(posedge clk_core);
  endtask

  task automatic wait_frames();
    while (frames_read < expect_frames)
      @(posedge clk_core);
  endtask

  // No record may follow the last expected one
  task automatic expect_quiet(input int cycles);
    int records_before_wait;
    records_before_wait = sink_total;
    repeat (cycles) @(posedge clk_core);
    if (sink_total != records_before_wait || sink_in_record)
      fail("a record came after the last expected one");
  endtask

  task automatic finish_stream(input string what);
    waiting_for = {"the records of ", what};
    wait_records(expect_records);
    waiting_for = {"the frame ends of ", what};
    wait_frames();
    waiting_for = {"the end of ", what};
    expect_quiet(CELL_CYCLES + 2000);
    reg_expect(ADDR_STREAM_ERRORS, {16'(expect_extra), 16'(expect_short)}, {"STREAM_ERRORS after ", what});
    reg_expect(ADDR_FRAME_COUNT, 32'(expect_frames), {"FRAME_COUNT after ", what});
    note($sformatf("%s: %0d records and %0d frame ends checked", what, sink_done, frames_read));
  endtask

  function automatic string progress();
    return $sformatf("%0d of %0d records and %0d of %0d frame ends in, %0d ring entries queued", sink_done,
                     expect_records, frames_read, expect_frames, ring_queue.size());
  endfunction

  // Mean cycles between record starts from record first to record last
  function automatic real record_spacing(input int first, input int last);
    return real'(record_start[last] - record_start[first]) / real'(last - first);
  endfunction

  task automatic check_throughput(input int first, input int last, input string what);
    real spacing;
    spacing = record_spacing(first, last);
    note($sformatf("%s: %0.1f cycles between records %0d to %0d", what, spacing, first, last));
    if (spacing != real'(CELL_CYCLES))
      fail($sformatf("%s: %0.1f cycles per cell, expected %0d", what, spacing, CELL_CYCLES));
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 4000; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (status[0])
        return;
    end
    fail($sformatf("STATUS.idle never rose %s", what));
  endtask

  // =========================================================================
  // Tests of the record and cube streams
  // =========================================================================

  // Sustained workload: source always valid, sink always ready
  task automatic test_workload();
    real spacing;
    watchdog_ns = 200000.0;
    start_case("workload");
    reg_write(ADDR_CTRL, 32'h1);
    stream_case(0, 0);
    finish_stream("workload");

    spacing = record_spacing(2, case_cells - 1);
    if (spacing == real'(longint'(spacing)))
      $display("FIGURE cell_cycles %0d", longint'(spacing));
    else
      $display("FIGURE cell_cycles %0.2f", spacing);
    $display("FIGURE lanes %0d", LANES);
    check_throughput(2, case_cells - 1, "workload");
  endtask

  // Record stalls of 10,000 and 20,000 cycles at beat 0, beat 5 and mid-readout
  task automatic test_stall();
    int lengths [2];
    int beats [3];
    watchdog_ns = 600000.0;
    lengths = '{10000, 20000};
    beats   = '{0, 5, -1};
    start_case("workload");
    reg_write(ADDR_CTRL, 32'h1);

    stream_clear();
    for (int pass = 0; pass < 3; pass++)
      stream_add_range(pass == 0 ? 0 : CHIRPS, case_beats - 1);
    start_stream(0, 0);

    // A beat every second cycle until staging first fills, so that the cube
    // skid buffer takes an odd number of beats at that boundary
    source_every = 2;

    foreach (lengths[l]) begin
      foreach (beats[b]) begin
        wait_records(sink_done + 1);
        source_every = 0;
        stall_length = lengths[l];
        if (beats[b] < 0) begin
          stall_beat = 3;
          wait (sink_in_record && sink_beat == 3);
          @(negedge clk_core);
          stall_now   = 1'b1;
          stall_state = 1;
        end else begin
          stall_now   = 1'b0;
          stall_beat  = beats[b];
          stall_state = 1;
        end
        wait (stall_state == 0);
        stall_now = 1'b0;
        note($sformatf("stall of %0d cycles at %s done", lengths[l],
                       beats[b] < 0 ? "mid-readout" : $sformatf("beat %0d", beats[b])));
      end
    end
    wait_source_at_cell();
    stream_length = source_next;
    reframe();
    source_hold_at_cell = 1'b0;
    finish_stream("stalls");
  endtask

  // Slow stream from an idle start, a pause in mid-cell, then full speed
  task automatic test_slow();
    int pause_at;
    int fast_from;
    watchdog_ns = 400000.0;
    start_case("workload");
    reg_write(ADDR_CTRL, 32'h1);

    stream_clear();
    for (int pass = 0; pass < 2; pass++)
      stream_add_range(pass == 0 ? 0 : CHIRPS, case_beats - 1);
    start_stream(0, 0);

    pause_at  = cell_first_beat(1) + 20;
    fast_from = cell_first_beat(3);
    source_every = 24;
    source_limit = pause_at;
    wait (source_next == pause_at && !cube_valid);
    note($sformatf("source paused in mid-cell at beat %0d", pause_at));
    repeat (10000) @(posedge clk_core);
    source_limit = stream_length;
    wait (source_next >= fast_from);
    source_every = 0;
    note("source at full speed");

    finish_stream("slow start");
    check_throughput(expect_records - 9, expect_records - 1, "after the slow start");
  endtask

  // Two cells with a pause between them, one cell alone, then groups and
  // markers
  task automatic test_sparse();
    int first_end;
    int second_end;
    int third_end;
    watchdog_ns = 400000.0;
    start_case("workload");
    reg_write(ADDR_CTRL, 32'h1);

    stream_clear();
    stream_add_range(0, case_beats - 1);
    start_stream(0, 0);
    phase_reader_on = 1'b0;

    first_end    = cell_first_beat(1);
    second_end   = cell_first_beat(2);
    third_end    = cell_first_beat(3);

    // Cell 1 arrives while cell 0 computes alone, so its part-filled bank
    // must close at once and its record follow at the cell rate
    source_limit = first_end;
    wait (source_next == first_end && !cube_valid);
    repeat (300) @(posedge clk_core);
    source_limit = second_end;
    wait_records(2);
    if (record_start[1] - record_start[0] != longint'(CELL_CYCLES))
      fail($sformatf("record of a cell alone in a part-filled bank starts %0d cycles after the one computing, expected %0d",
                     record_start[1] - record_start[0], CELL_CYCLES));
    expect_quiet(3 * CELL_CYCLES);

    // Cell 2 alone, with the engine idle
    source_limit = third_end;
    wait_records(3);
    expect_quiet(3 * CELL_CYCLES);
    reg_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after three cells");
    reg_expect(ADDR_STREAM_ERRORS, 32'h0, "STREAM_ERRORS after three cells");
    note("single cells: one record each");
    groups_in_part_filled_banks();
    markers_behind_records();
  endtask

  // Groups of one or two cells with a pause after each, so that banks close
  // part-filled while the other bank is still computing. A start is always
  // queued, so the records follow each other at the cell rate.
  task automatic groups_in_part_filled_banks();
    int group_sizes [4];
    int cell_index;
    int first_record;

    group_sizes  = '{2, 1, 2, 1};
    cell_index   = 3;
    first_record = sink_done;
    stream_length = source_next;
    foreach (group_sizes[group]) begin
      for (int member = 0; member < group_sizes[group]; member++) begin
        if (cell_index >= case_cells || cell_range(cell_index) == cell_range(cell_index - 1)) begin
          fail("case has too few cells for the part-filled bank check");
          return;
        end
        stream_add_cell(cell_index);
        cell_index++;
      end
      reframe();
      source_limit = stream_length;
      wait (source_next == stream_length && !cube_valid);
      repeat (300) @(posedge clk_core);
    end

    wait_records(expect_records);
    for (int record = first_record + 1; record < expect_records; record++)
      if (record_start[record] - record_start[record - 1] != longint'(CELL_CYCLES))
        fail($sformatf("record %0d starts %0d cycles after the one before, with cells waiting in part-filled banks",
                       record, record_start[record] - record_start[record - 1]));
    note($sformatf("part-filled banks: %0d records at the cell rate", expect_records - first_record));
  endtask

  // Six frame-end markers while two records wait for the sink, so that the
  // readout order fills and the fifth marker has to wait for room
  task automatic markers_behind_records();
    int     chosen [$];
    int     last_cell;
    int     records_before;
    longint deadline;

    last_cell = -1;
    for (int cell_index = 0; cell_index < case_cells; cell_index++) begin
      if (cell_range(cell_index) == case_last_range)
        last_cell = cell_index;
      else if (chosen.size() < 4 && cell_range(cell_index) != (chosen.size() == 0 ? stream_range[source_next - 1]
                                                                                    : cell_range(chosen[$])))
        chosen.push_back(cell_index);
    end
    if (last_cell < 0 || chosen.size() < 4) begin
      fail("case has no LAST_RANGE cell or too few other cells for the marker check");
      return;
    end

    // Cells A and B, six short LAST_RANGE runs, each closed by a short run of
    // cell D, then cell C
    sink_blocked_until = core_cycle + 3 * CELL_CYCLES;
    records_before = sink_done;
    stream_length  = source_next;
    stream_add_cell(chosen[0]);
    stream_add_cell(chosen[1]);
    for (int marker = 0; marker < 6; marker++) begin
      stream_add_cell(last_cell, 10);
      stream_add_cell(chosen[3], 10);
    end
    stream_add_cell(chosen[2]);
    reframe();
    source_limit = stream_length;

    deadline = core_cycle + 6 * CELL_CYCLES;
    while (sink_done < expect_records && core_cycle < deadline)
      @(posedge clk_core);
    if (sink_done != expect_records)
      fail($sformatf("%0d of 3 records out after six markers behind two waiting records",
                     sink_done - records_before));
    expect_quiet(CELL_CYCLES);
    reg_expect(ADDR_FRAME_COUNT, 32'(expect_frames), "FRAME_COUNT after six markers");
    reg_expect(ADDR_STREAM_ERRORS, {16'(expect_extra), 16'(expect_short)}, "STREAM_ERRORS after six markers");
    note($sformatf("six markers behind two waiting records: %0d frame ends", expect_frames));
  endtask

  // A case streamed with random gaps on both sides. The threshold case also
  // reads the totals without a pause while its frames end.
  task automatic test_case(input string name, input int source_gap_percent, input int sink_gap_percent);
    watchdog_ns = 200000.0;
    start_case(name);
    reg_write(ADDR_CTRL, 32'h1);
    stream_case(source_gap_percent, sink_gap_percent);
    if (name == "threshold") begin
      sweeper_on = 1'b1;
      fork
        total_sweeper();
      join_none
    end
    finish_stream(name);
    if (name == "threshold") begin
      sweeper_on = 1'b0;
      wait (!sweeper_running);
      note($sformatf("%0d sweeps of the totals, %0d with a frame end between their words", sweeps_done,
                     sweeps_straddled));
      if (sweeps_done == 0)
        fail("no sweep of the totals finished");
    end
  endtask

  // Frame-end stop, factor rewrite between frames, busy answers while running
  task automatic test_refactor();
    logic [31:0] data;
    int          first_frame_records;
    int          probe;
    watchdog_ns = 500000.0;
    start_case("refactor");
    if (case_sets < 2 || case_frames < 2) begin
      fail("case refactor needs two factor sets and two frames");
      return;
    end

    reg_write(ADDR_CTRL, 32'h3);
    reg_expect(ADDR_CTRL, 32'h3, "CTRL with run and stop");
    stream_case(20, 0);

    // Factor store refused while the engine runs
    wait (source_taken > 2 * CHIRPS);
    reg_read(ADDR_STATUS, data);
    if (data[0])
      fail("STATUS.idle high while cells are computed");
    probe = 5;
    expect_status(OP_WRITE, factor_address(3, 1, probe), 32'h000ABC, STATUS_BUSY, "factor write while running");
    expect_status(OP_READ, factor_address(3, 1, probe), 32'h0, STATUS_BUSY, "factor read while running");
    expect_status(OP_WRITE, ADDR_BROADCAST + 16'(probe), 32'h000ABC, STATUS_BUSY, "broadcast write while running");

    // Stop at the end of the first frame
    first_frame_records = 0;
    for (int cell_index = 0; cell_index < case_cells; cell_index++) begin
      first_frame_records++;
      if (expect_range[cell_index] == int'(case_last_range))
        break;
    end
    wait_idle("after the first frame");
    reg_expect(ADDR_STATUS, 32'h3, "STATUS after the frame-end stop");
    reg_expect(ADDR_CTRL, 32'h2, "CTRL after the frame-end stop");
    if (sink_done != first_frame_records)
      fail($sformatf("%0d records out when the engine stopped, the first frame has %0d", sink_done,
                     first_frame_records));
    while (frames_read < 1)
      @(posedge clk_core);
    expect_quiet(2 * CELL_CYCLES);
    reg_expect(ADDR_STATUS, 32'h3, "STATUS while stopped");
    reg_expect(factor_address(3, 1, probe), {8'h00, factor_word(0, 3, 1, probe)}, "factor after a refused write");

    load_factors(1);
    reg_write(ADDR_CTRL, 32'h1);
    reg_read(ADDR_STATUS, data);
    if (data[1])
      fail("STATUS.stopped still set after CTRL.run was written");
    finish_stream("refactor");
  endtask

  // Armed stop taken at a frame-end marker. The sink holds the records back
  // at first, and more cells follow the marker than staging holds, so the
  // port must hold them back until CTRL.run is set again.
  task automatic test_framing();
    int          marker_event;
    int          frame_records;
    int          second_frame [$];
    int          staged;
    int          records_before;
    bit          ready_seen;
    bit          source_waiting;
    longint      deadline;
    logic [31:0] data;
    watchdog_ns = 300000.0;
    start_case("framing");
    reg_write(ADDR_CTRL, 32'h3);

    // Case stream, then the cells behind its marker again, in range order
    marker_event = -1;
    for (int index = 0; index < event_count; index++) begin
      if (event_kind[index] == EVENT_MARKER && marker_event < 0)
        marker_event = index;
      else if (event_kind[index] == EVENT_CELL && marker_event >= 0)
        second_frame.push_back(event_cell[index]);
    end
    if (second_frame.size() == 0) begin
      fail("case framing has no cell behind a frame-end marker");
      return;
    end
    stream_clear();
    stream_add_range(0, case_beats - 1);
    for (int extra = 0; extra < 5; extra++)
      stream_add_cell(second_frame[extra % second_frame.size()]);
    sink_blocked_until = core_cycle + 1000000;
    start_stream(25, 25);
    deadline = core_cycle + 3 * CELL_CYCLES;

    marker_event  = -1;
    frame_records = 0;
    for (int index = 0; index < event_count && marker_event < 0; index++) begin
      if (event_kind[index] == EVENT_MARKER)
        marker_event = index;
      else
        frame_records++;
    end
    if (marker_event < 0 || event_count - marker_event - 1 <= STAGING_SLOTS) begin
      fail("case framing has no frame-end marker with more cells behind it than staging holds");
      return;
    end

    // Stop taken at the marker while the frame's records wait
    data = 32'h0;
    while (core_cycle < deadline) begin
      reg_read(ADDR_CTRL, data);
      if (!data[0])
        break;
    end
    if (data != 32'h2)
      fail($sformatf("CTRL reads %h with the frame-end marker reached, expected 2", data));
    repeat (2 * CELL_CYCLES + 1000) @(posedge clk_core);
    if (!rec_valid)
      fail("no record waits for the blocked sink after the stop");
    reg_expect(ADDR_STATUS, 32'h2, "STATUS while records wait after a stop at a frame-end marker");

    // Drained: idle only after the frame's records and its totals. The sink
    // takes about one beat in a hundred, so that several polls see the drain.
    sink_blocked_until = 0;
    sink_gap           = 99;
    for (int poll = 0; poll < 400; poll++) begin
      reg_read(ADDR_STATUS, data);
      if (data[0])
        break;
    end
    if (!data[0])
      fail("STATUS.idle never rose after a stop at a frame-end marker");
    else if (sink_done != frame_records)
      fail($sformatf("STATUS.idle high with %0d of the %0d records before the marker out", sink_done,
                     frame_records));
    reg_expect(ADDR_FRAME_COUNT, 32'h1, "FRAME_COUNT when idle after the marker");
    reg_expect(ADDR_STATUS, 32'h3, "STATUS after a stop at a frame-end marker");
    reg_expect(ADDR_CTRL, 32'h2, "CTRL after a stop at a frame-end marker");
    sink_gap = 25;
    while (frames_read < 1)
      @(posedge clk_core);

    // Staging full behind the marker: no start, no record, cube_ready low
    records_before = sink_total;
    ready_seen     = 1'b0;
    source_waiting = 1'b1;
    repeat (CELL_CYCLES) begin
      @(posedge clk_core);
      ready_seen     = ready_seen || cube_ready;
      source_waiting = source_waiting && cube_valid;
    end
    if (ready_seen)
      fail("cube_ready rose while stopped with staging full");
    else if (!source_waiting)
      fail("the source ran out of beats while stopped, so staging was never full");
    if (sink_total != records_before || sink_in_record)
      fail("a record came while stopped at a frame-end marker");

    // Every slot but those of the cells before the marker is filled
    staged = 0;
    for (int index = marker_event + 1; index < event_count; index++)
      if (event_kind[index] == EVENT_CELL && event_entry[index] <= last_taken)
        staged++;
    if (staged < STAGING_SLOTS - frame_records || staged > STAGING_SLOTS)
      fail($sformatf("%0d cells staged behind the marker while stopped, expected %0d to %0d", staged,
                     STAGING_SLOTS - frame_records, STAGING_SLOTS));
    note($sformatf("stopped at the marker: %0d records out, %0d cells staged behind it", sink_done, staged));

    reg_write(ADDR_CTRL, 32'h1);
    reg_read(ADDR_STATUS, data);
    if (data[1])
      fail("STATUS.stopped still set after CTRL.run was written");
    finish_stream("framing with a stop at the marker");
  endtask

  // =========================================================================
  // Full cell queue
  // =========================================================================

  localparam int         QUEUE_ENTRIES = 16;
  localparam logic [9:0] LEAD_IN_RANGE = 10'd1020;
  localparam logic [9:0] FIRST_RANGE   = 10'd1010;
  localparam logic [9:0] HELD_RANGE    = 10'd1005;
  localparam logic [9:0] FILLER_RANGE  = 10'd1001;

  // Records that come before each frame end, in event order
  int frame_records [0:MAX_FRAMES-1];

  function automatic void count_frame_records();
    int records;
    int frame;
    records = 0;
    frame   = 0;
    for (int index = 0; index < event_count && frame < MAX_FRAMES; index++) begin
      if (event_kind[index] == EVENT_CELL)
        records++;
      if (event_kind[index] == EVENT_MARKER || event_range[index] == int'(last_range_now)) begin
        frame_records[frame] = records;
        frame++;
      end
    end
  endfunction

  // Most frame ends that may have passed once records records are out
  function automatic int frames_allowed(input int records);
    int frames;
    frames = 0;
    while (frames < expect_frames && frames < MAX_FRAMES && frame_records[frames] <= records)
      frames++;
    return frames;
  endfunction

  // Frame ends that must have passed once a record behind them is out
  function automatic int frames_required(input int records);
    int frames;
    frames = 0;
    while (frames < expect_frames && frames < MAX_FRAMES && frame_records[frames] < records)
      frames++;
    return frames;
  endfunction

  // Both resets together at their minimum length, then the registers. A
  // beat that a stalled stream still offers is withdrawn in the reset, so
  // that the next stream opens with its own lead-in cell.
  task automatic queue_resets(input logic [9:0] last_range);
    source_limit = source_next;
    ring_idle();

    @(negedge clk_core);
    rst_core_n      = 1'b0;
    rst_ring_n      = 1'b0;
    source_withdraw = 1'b1;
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
    ring_release_cycle = ring_cycle;
    source_withdraw    = 1'b0;

    @(posedge clk_ring);
    wait_core_side();
    reg_write(ADDR_LAST_RANGE, {22'b0, last_range});
    reg_write(ADDR_THRESHOLD, 32'h0);
    reg_write(ADDR_REF_TX, {30'b0, case_ref_tx});
    case_last_range = last_range;
    last_range_now  = last_range;
    threshold_now   = '0;
    ref_tx_now      = case_ref_tx;
  endtask

  function automatic void start_queue_stream();
    source_gap     = 0;
    sink_gap       = 0;
    source_every   = 0;
    source_next    = 0;
    source_limit   = stream_length;
    last_taken     = -1;
    resync_pending = 1'b0;
    expect_from(0);
    count_frame_records();
  endfunction

  function automatic void add_lead_in();
    for (int beat = 0; beat < CHIRPS; beat++)
      stream_add_as(beat, LEAD_IN_RANGE);
  endfunction

  // Waits until the source has sent its last beat or has been held back
  // for 200 cycles
  task automatic wait_source_held(input string what);
    int held;
    held = 0;
    for (int cycle = 0; cycle < 4 * stream_length + 1000; cycle++) begin
      @(posedge clk_core);
      if (source_next >= stream_length && !cube_valid) begin
        note($sformatf("%s: all %0d beats taken with CTRL.run low", what, stream_length));
        return;
      end
      held = (cube_valid && !cube_ready) ? held + 1 : 0;
      if (held == 200) begin
        note($sformatf("%s: beat %0d of %0d (range %0d) held back with CTRL.run low", what, source_on_bus,
                       stream_length, stream_range[source_on_bus]));
        return;
      end
    end
    fail($sformatf("%s: the source neither finished nor was held back", what));
  endtask

  // Waits at most cell_times cell times for every record, polling
  // FRAME_COUNT so that a frame end out of place among the records shows,
  // then checks the counts, the totals of the last frame and that nothing
  // stays queued
  task automatic queue_drain(input string what, input int cell_times);
    longint        deadline;
    logic [7:0]    status;
    logic [31:0]   count;
    logic [31:0]   data;
    int            seen_frames;
    bit            order_failed;
    longint signed totals [0:7];
    bit            complete;

    waiting_for  = {"the records of ", what};
    deadline     = core_cycle + longint'(cell_times) * CELL_CYCLES;
    seen_frames  = 0;
    order_failed = 1'b0;
    while (sink_done < expect_records && core_cycle < deadline) begin
      int records_before;
      int records_after;
      records_before = sink_done;
      access(OP_READ, ADDR_FRAME_COUNT, 32'h0, status, count);
      records_after = sink_done;
      if (order_failed) begin
        continue;
      end else if (status != STATUS_OK) begin
        fail($sformatf("%s: FRAME_COUNT read answered %s", what, status_name(status)));
        order_failed = 1'b1;
      end else if (int'(count) < seen_frames || int'(count) > frames_allowed(records_after)
                   || int'(count) < frames_required(records_before)) begin
        fail($sformatf("%s: FRAME_COUNT reads %0d after %0d, with %0d to %0d of %0d records out, expected %0d to %0d",
                       what, count, seen_frames, records_before, records_after, expect_records,
                       frames_required(records_before), frames_allowed(records_after)));
        order_failed = 1'b1;
      end else begin
        seen_frames = int'(count);
      end
    end

    if (sink_done < expect_records) begin
      logic [31:0] state;
      reg_read(ADDR_STATUS, state);
      reg_read(ADDR_FRAME_COUNT, count);
      fail($sformatf("%s: stalled, %0d of %0d records and FRAME_COUNT %0d of %0d frame ends after %0d cell times, STATUS %h, cube_ready %0d with beat %0d of %0d (range %0d) offered",
                     what, sink_done, expect_records, count, expect_frames, cell_times, state, cube_ready,
                     source_on_bus, stream_length, stream_range[source_on_bus]));
      return;
    end

    // The last record comes after every frame end of the stream
    waiting_for = {"the end of ", what};
    reg_expect(ADDR_FRAME_COUNT, 32'(expect_frames), {"FRAME_COUNT after ", what});
    reg_expect(ADDR_STREAM_ERRORS, {16'(expect_extra), 16'(expect_short)}, {"STREAM_ERRORS after ", what});
    if (source_next < stream_length || cube_valid)
      fail($sformatf("%s: %0d of %0d beats sent after the last record", what, source_next, stream_length));

    if (expect_frames > 0 && expect_known[expect_frames - 1]) begin
      read_totals(totals, complete);
      if (!complete)
        fail($sformatf("%s: phase total read refused", what));
      for (int t = 0; t < 8; t++)
        if (totals[t] != expect_total[expect_frames - 1][t])
          fail($sformatf("%s: total %0d of the last frame end is %0d, expected %0d", what, t, totals[t],
                         expect_total[expect_frames - 1][t]));
    end

    reg_write(ADDR_CTRL, 32'h0);
    data = 32'h0;
    for (int poll = 0; poll < 20 && data != 32'h1; poll++)
      reg_read(ADDR_STATUS, data);
    if (data != 32'h1)
      fail($sformatf("%s: STATUS reads %h with every record out and CTRL.run cleared, expected 1", what, data));
    note($sformatf("%s: %0d records, %0d frame ends and %0d short cells checked", what, expect_records,
                   expect_frames, expect_short));
  endtask

  // CTRL.run low while a lead-in, complete cells and one-beat cells fill
  // the queue, with a LAST_RANGE cell in progress behind it, then run set
  task automatic queue_with_run_low(input int complete, input logic [9:0] last_range);
    string what;
    int    filler;
    what   = $sformatf("full queue with CTRL.run low, %0d complete cells, LAST_RANGE %0d", complete, last_range);
    filler = cell_first_beat(case_cells - 1);
    queue_resets(last_range);

    stream_clear();
    add_lead_in();
    for (int cell_index = 0; cell_index < complete; cell_index++)
      stream_add_cell_as(cell_index, FIRST_RANGE + 10'(cell_index));
    for (int marker = 0; marker < QUEUE_ENTRIES - complete; marker++) begin
      stream_add_as(filler, last_range);
      stream_add_as(filler, FILLER_RANGE + 10'(marker % 4));
    end
    stream_add_as(filler, last_range);
    stream_add_cell_as(complete, HELD_RANGE);
    start_queue_stream();

    wait_source_held(what);
    reg_write(ADDR_CTRL, 32'h1);
    queue_drain(what, complete + 3);
  endtask

  // CTRL.run set throughout: five cells, a burst of one-beat cells that
  // fills the queue behind the fifth, a LAST_RANGE cell in progress in its
  // bank, then one more cell
  task automatic queue_with_run_set(input logic [9:0] last_range);
    string what;
    int    filler;
    what   = $sformatf("full queue with CTRL.run set, LAST_RANGE %0d", last_range);
    filler = cell_first_beat(case_cells - 1);
    queue_resets(last_range);
    reg_write(ADDR_CTRL, 32'h1);

    stream_clear();
    add_lead_in();
    for (int cell_index = 0; cell_index < 5; cell_index++)
      stream_add_cell_as(cell_index, FIRST_RANGE + 10'(cell_index));
    for (int marker = 0; marker < 20; marker++) begin
      stream_add_as(filler, last_range);
      stream_add_as(filler, FILLER_RANGE + 10'(marker % 4));
    end
    stream_add_as(filler, last_range);
    stream_add_cell_as(5, HELD_RANGE);
    start_queue_stream();
    queue_drain(what, 6 + 3);
  endtask

  // Complete, short and LAST_RANGE cells at random, mostly one beat long
  // and back to back, while CTRL.run is toggled. The stream ends with a
  // complete cell.
  task automatic queue_random(input int segments);
    string      what;
    logic [9:0] last_range;
    logic [9:0] previous;
    bit         run;
    int         toggles;
    last_range = 10'(1 + random_below(999));
    what       = $sformatf("random cells with CTRL.run toggled, LAST_RANGE %0d", last_range);
    queue_resets(last_range);

    stream_clear();
    add_lead_in();
    previous = LEAD_IN_RANGE;
    for (int segment = 0; segment < segments; segment++) begin
      logic [9:0] range_index;
      int         cell_index;
      do
        range_index = (random_below(3) == 0) ? last_range : FILLER_RANGE + 10'(random_below(19));
      while (range_index == previous);
      cell_index = int'(random_below(case_cells));
      if (segment == segments - 1 || random_below(100) < 5)
        stream_add_cell_as(cell_index, range_index);
      else
        stream_add_cell_as(cell_index, range_index, random_below(4) == 0 ? 1 + int'(random_below(CHIRPS - 1)) : 1);
      previous = range_index;
    end
    start_queue_stream();
    note($sformatf("%s: %0d records, %0d frame ends and %0d short cells expected", what, expect_records,
                   expect_frames, expect_short));

    run     = 1'b0;
    toggles = 0;
    while ((source_next < stream_length || cube_valid) && toggles < 16) begin
      repeat (200 + random_below(CELL_CYCLES)) @(posedge clk_core);
      run = !run;
      reg_write(ADDR_CTRL, {31'b0, run});
      toggles++;
    end
    if (!run)
      reg_write(ADDR_CTRL, 32'h1);
    queue_drain(what, expect_records - sink_done + 3);
  endtask

  task automatic test_queue();
    logic [9:0] ranges [2];
    watchdog_ns = $realtime + 1000000.0;
    ranges = '{10'd7, 10'd999};

    // The run's earlier test leaves the phase reader on, and its FRAME_COUNT
    // reads would take the frame ends of these streams for its own
    phase_reader_on = 1'b0;
    wait (phase_reader_idle);
    power_up();
    load_case("workload");
    check_reset_values("after power-up");
    load_factors(0);

    for (int complete = 1; complete <= 3; complete++)
      foreach (ranges[index])
        queue_with_run_low(complete, ranges[index]);
    queue_with_run_set(10'd7);
    for (int round = 0; round < 2; round++)
      queue_random(120);
  endtask

  // =========================================================================
  // Core resets in traffic
  // =========================================================================

  // Applies a core reset now, then programs the registers again from the
  // first ring cycle after it ends while the source waits at a cell start
  task automatic core_reset_in_traffic(input string where);
    int records_before;
    records_before = sink_total;
    source_hold_at_cell = 1'b1;
    core_reset_pulse();
    @(posedge clk_ring);
    reg_write_after_reset(ADDR_LAST_RANGE, {22'b0, case_last_range});
    reg_write_after_reset(ADDR_THRESHOLD, case_threshold);
    reg_write_after_reset(ADDR_REF_TX, {30'b0, case_ref_tx});
    reg_write_after_reset(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_FRAME_COUNT, 32'h0, {"FRAME_COUNT after a core reset ", where});
    reg_expect(ADDR_STREAM_ERRORS, 32'h0, {"STREAM_ERRORS after a core reset ", where});
    reg_expect(ADDR_THRESHOLD, case_threshold, {"THRESHOLD after a core reset ", where});
    note($sformatf("core reset %s, %0d records before it", where, records_before));
  endtask

  // Stream entry that starts the cell count cells after the one at entry
  function automatic int cells_after(input int entry, input int count);
    int position;
    position = entry;
    for (int step = 0; step < count; step++) begin
      position++;
      while (position < stream_length && stream_range[position] == stream_range[position - 1])
        position++;
    end
    return position;
  endfunction

  // Waits until the source stands at a cell start with nothing on the bus
  task automatic wait_source_at_cell();
    source_hold_at_cell = 1'b1;
    while (cube_valid || !(source_next >= stream_length || source_next == 0
                           || stream_range[source_next] != stream_range[source_next - 1]))
      @(posedge clk_core);
  endtask

  task automatic test_core_reset();
    int offsets [4];
    watchdog_ns = 600000.0;
    offsets = '{0, 1, 31, 63};
    start_case("workload");
    reg_write(ADDR_CTRL, 32'h1);

    stream_clear();
    for (int pass = 0; pass < 6; pass++)
      stream_add_range(pass == 0 ? 0 : CHIRPS, case_beats - 1);
    start_stream(10, 0);

    // Reset right after beat 0, 1, 31 or 63 of a cell was taken. The source
    // first stops at a cell boundary two cells on, because a bank with an
    // unfinished cell in it does not close, and a record must come between
    // resets.
    source_limit = cells_after(cells_after(0, 1), 2);
    foreach (offsets[index]) begin
      int target;
      while (sink_done < 1)
        @(posedge clk_core);
      target = source_limit + offsets[index];
      source_limit = target + 1;
      while (last_taken != target)
        @(posedge clk_core);
      core_reset_in_traffic($sformatf("after beat %0d of a cell", offsets[index]));
      source_limit = stream_length;
      wait_source_at_cell();
      source_limit = (index < 3) ? cells_after(source_next, 2) : stream_length;
      source_hold_at_cell = 1'b0;
    end

    // Reset while the port holds the next cell's first beats behind a full staging
    wait_records(sink_done + 1);
    sink_blocked_until = core_cycle + 1000000;
    begin
      int low_cycles;
      low_cycles = 0;
      while (low_cycles < 200) begin
        @(posedge clk_core);
        low_cycles = (cube_valid && !cube_ready) ? low_cycles + 1 : 0;
      end
    end
    core_reset_in_traffic("with staging full and the port holding beats");
    sink_blocked_until = 0;
    source_hold_at_cell = 1'b0;

    // Reset in mid-frame, after two records of a frame
    wait_records(sink_done + 1);
    while (!(sink_done >= 2 && expect_range[sink_next - 1] == 1))
      @(posedge clk_core);
    core_reset_in_traffic("in mid-frame");
    source_hold_at_cell = 1'b0;

    // Reset while beat 7 waits and beat 0 of the next record is in the
    // record skid buffer, after two records have backed up
    wait_records(sink_done + 1);
    sink_blocked_until = core_cycle + 2 * CELL_CYCLES;
    stall_now    = 1'b0;
    stall_beat   = 7;
    stall_length = 1000000;
    stall_state  = 1;
    while (stall_state != 3)
      @(posedge clk_core);
    repeat (100) @(posedge clk_core);
    core_reset_in_traffic("with beat 7 waiting and the next record behind it");
    stall_until = core_cycle;
    source_hold_at_cell = 1'b0;

    // Reset after the sink took beats 0 to 2 of a record
    wait_records(sink_done + 1);
    wait (sink_in_record && sink_beat == 3);
    core_reset_in_traffic("after beats 0 to 2 of a record");

    // Ring resets alone while records flow and the totals are read. Core
    // state is kept, and the first access after each is answered ok or,
    // when it starts within three cycles of the release, not at all.
    source_hold_at_cell = 1'b0;
    wait_records(sink_done + 1);
    for (int index = 0; index < 3; index++) begin
      logic [31:0] data;
      logic [7:0]  status;
      repeat (300 + random_below(CELL_CYCLES)) @(posedge clk_core);
      ring_reset_pulse();
      status = STATUS_LOST;
      for (int attempt = 0; attempt < 3 && status == STATUS_LOST; attempt++)
        access(OP_READ, ADDR_THRESHOLD, 32'h0, status, data);
      if (status != STATUS_OK)
        fail($sformatf("first read after a ring reset in traffic answered %s", status_name(status)));
      else if (data != case_threshold)
        fail($sformatf("THRESHOLD reads %h after a ring reset in traffic, expected %h", data, case_threshold));
    end
    wait_records(sink_done + 1);
    note($sformatf("ring resets in traffic, %0d records so far", sink_total));

    // Last pass after the source's stop: one beat dropped, one repeated at
    // the end of a cell and one repeated in the middle of a cell
    wait_source_at_cell();
    stream_length = source_next;
    for (int beat = CHIRPS; beat < case_beats; beat++) begin
      int cell_index;
      cell_index = beat_cell[beat];
      if (cell_index == 1 && beat_chirp[beat] == 17)
        continue;
      stream_add(beat);
      if ((cell_index == 3 && beat_chirp[beat] == 63) || (cell_index == 6 && beat_chirp[beat] == 30))
        stream_add(beat);
    end
    if (!resync_pending)
      reframe();
    source_limit = stream_length;
    source_hold_at_cell = 1'b0;

    wait_records(1);
    if (sink_discards == 0)
      fail("no record was cut by a reset, so the sink rule was not exercised");
    finish_stream("core resets");
    mode_change_in_traffic();
  endtask

  // Waits until the core side answers after a core reset
  task automatic wait_core_side();
    logic [7:0]  status;
    logic [31:0] data;
    status = STATUS_RESET;
    while (status == STATUS_RESET || status == STATUS_LOST) begin
      access(OP_READ, ADDR_ID, 32'h0, status, data);
      if (status == STATUS_RESET && ring_cycle - ring_release_cycle > RING_RESET_CYCLES + 8 + 2 * RING_DELAY) begin
        fail($sformatf("still answered reset %0d ring cycles after the core reset ended",
                       ring_cycle - ring_release_cycle));
        return;
      end
    end
    if (status != STATUS_OK)
      fail($sformatf("ID read after a core reset answered %s", status_name(status)));
  endtask

  // Shift mode in mid-traffic, then the ring reset alone and the core reset
  // alone. In the RTL scan_en only holds the clock gates open, and in a
  // netlist it shifts every chain, so no port is judged until the resets
  // have ended. The factors are loaded again, because a shift can write the
  // memories.
  task automatic mode_change_in_traffic();
    int pass_start;
    wait_source_at_cell();
    stream_length = source_next;
    pass_start    = source_next;
    stream_add_range(CHIRPS, case_beats - 1);
    reframe();
    source_limit = stream_length;
    source_hold_at_cell = 1'b0;

    // Source at a cell boundary two cells into the pass, so that both cells
    // compute through the shift, sink and ring quiet
    source_limit = cells_after(pass_start, 2);
    while (source_next < source_limit)
      @(posedge clk_core);
    wait_source_at_cell();
    source_limit = stream_length;
    sink_blocked_until = core_cycle + 1000000000;
    phase_reader_on    = 1'b0;
    wait (phase_reader_idle);
    ring_idle();
    repeat (40) @(posedge clk_ring);

    @(negedge clk_core);
    core_checks_on = 1'b0;
    ring_checks_on = 1'b0;
    scan_en        = 1'b1;
    shift_clock    = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(negedge clk_core);
      scan_in = {10'(random_below(1 << 10)), 30'(random_below(1 << 30))};
    end
    scan_en = 1'b0;
    scan_in = '0;
    @(negedge clk_core);
    shift_clock = 1'b0;
    repeat (10) @(negedge clk_core);
    note($sformatf("%0d cycles in shift, %0d records before", SHIFT_CYCLES, sink_total));

    ring_reset_pulse();
    repeat (8) @(posedge clk_ring);
    core_reset_pulse();
    @(posedge clk_ring);
    wait_core_side();
    check_reset_values("after a mode change");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a mode change");

    load_factors(0);
    program_registers();
    reg_write(ADDR_CTRL, 32'h1);
    phase_reader_on     = 1'b1;
    sink_blocked_until  = 0;
    source_hold_at_cell = 1'b0;

    // The expectations restart at the first beat taken after the reset
    while (resync_pending)
      @(posedge clk_core);
    finish_stream("mode change");
  endtask

  // =========================================================================
  // Register ring
  // =========================================================================

  logic [31:0] shadow_threshold  = 32'h0;
  logic [31:0] shadow_last_range = 32'h3FF;
  logic [31:0] shadow_ref_tx     = 32'h0;
  logic [31:0] shadow_ctrl       = 32'h0;

  task automatic check_shadows(input string when);
    reg_expect(ADDR_THRESHOLD, shadow_threshold, {"THRESHOLD ", when});
    reg_expect(ADDR_LAST_RANGE, shadow_last_range, {"LAST_RANGE ", when});
    reg_expect(ADDR_REF_TX, shadow_ref_tx, {"REF_TX ", when});
    reg_expect(ADDR_CTRL, shadow_ctrl, {"CTRL ", when});
  endtask

  // Reads THRESHOLD, repeating where the ring lost the access
  task automatic read_threshold(output logic [31:0] data);
    logic [7:0] status;
    for (int attempt = 0; attempt < 6; attempt++) begin
      access(OP_READ, ADDR_THRESHOLD, 32'h0, status, data);
      if (status == STATUS_OK)
        return;
      if (status != STATUS_LOST && status != STATUS_RESET)
        fail($sformatf("THRESHOLD read answered %s", status_name(status)));
    end
    fail("THRESHOLD read never answered");
  endtask

  task automatic wait_mark();
    wait (mark_hit);
    mark_hit     = 1'b0;
    mark_request = -1;
  endtask

  // Accesses of every kind with the core idle
  task automatic ring_accesses();
    logic [31:0] data;
    logic [7:0]  status;
    logic [7:0]  run [0:15];

    check_reset_values("after the resets");

    // Read and write registers
    reg_write(ADDR_THRESHOLD, 32'hA5C3_0F18);
    reg_write(ADDR_LAST_RANGE, 32'hFFFF_F123);
    reg_write(ADDR_REF_TX, 32'hFFFF_FFFE);
    reg_write(ADDR_CTRL, 32'h2);
    shadow_threshold  = 32'hA5C3_0F18;
    shadow_last_range = 32'h123;
    shadow_ref_tx     = 32'h2;
    shadow_ctrl       = 32'h2;
    check_shadows("after writes");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS with stop armed only");

    // Refused accesses
    expect_status(OP_WRITE, ADDR_ID, 32'h1, STATUS_ERROR, "write to ID");
    expect_status(OP_WRITE, ADDR_STATUS, 32'h0, STATUS_ERROR, "write to STATUS");
    expect_status(OP_WRITE, ADDR_STREAM_ERRORS, 32'h0, STATUS_ERROR, "write to STREAM_ERRORS");
    expect_status(OP_WRITE, ADDR_FRAME_COUNT, 32'h5, STATUS_ERROR, "write to FRAME_COUNT");
    expect_status(OP_WRITE, ADDR_PHASE + 16'h3, 32'h5, STATUS_ERROR, "write to a phase total");
    expect_status(OP_READ, 16'h0008, 32'h0, STATUS_ERROR, "read of 0x0008");
    expect_status(OP_READ, 16'h001F, 32'h0, STATUS_ERROR, "read of 0x001F");
    expect_status(OP_READ, 16'h0030, 32'h0, STATUS_ERROR, "read of 0x0030");
    expect_status(OP_WRITE, 16'h0009, 32'h0, STATUS_ERROR, "write to 0x0009");
    expect_status(OP_READ, 16'h0FFF, 32'h0, STATUS_ERROR, "read of 0x0FFF");
    expect_status(OP_READ, 16'h1900, 32'h0, STATUS_ERROR, "read of 0x1900");
    expect_status(OP_READ, 16'hFFFF, 32'h0, STATUS_ERROR, "read of 0xFFFF");
    expect_status(OP_WRITE, 16'h2000, 32'h0, STATUS_ERROR, "write to 0x2000");
    expect_status(OP_READ, ADDR_BROADCAST + 16'h45, 32'h0, STATUS_ERROR, "read of the broadcast page");
    reg_expect(ADDR_ID, ID_VALUE, "ID after refused writes");
    reg_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after a refused write");

    // Factor words in single partitions and by broadcast
    for (int p = 0; p < RX; p++)
      reg_write(factor_address(p, p % 4, 9 + p), 32'(24'h100000 * p + 24'h012345 + p));
    for (int p = 0; p < RX; p++)
      reg_expect(factor_address(p, p % 4, 9 + p), 32'(24'h100000 * p + 24'h012345 + p), "factor word");
    reg_write(ADDR_BROADCAST + 16'h0C7, 32'hFF_ABCDEF);
    for (int p = 0; p < RX; p++)
      reg_expect(factor_address(p, 3, 7), 32'h00_ABCDEF, "factor word after a broadcast write");

    // Busy while the engine is started
    reg_write(ADDR_CTRL, 32'h1);
    shadow_ctrl = 32'h1;
    reg_read(ADDR_STATUS, data);
    if (data[0])
      fail("STATUS.idle high with CTRL.run set");
    expect_status(OP_READ, factor_address(2, 1, 40), 32'h0, STATUS_BUSY, "factor read while running");
    expect_status(OP_WRITE, factor_address(2, 3, 7), 32'h0, STATUS_BUSY, "factor write while running");
    expect_status(OP_WRITE, ADDR_BROADCAST + 16'h0C7, 32'h0, STATUS_BUSY, "broadcast write while running");
    reg_write(ADDR_CTRL, 32'h0);
    shadow_ctrl = 32'h0;
    wait_idle("after CTRL.run was cleared");
    reg_expect(factor_address(2, 3, 7), 32'h00_ABCDEF, "factor word after a refused write");

    // Other nodes' packets, responses and runs that are not packets pass unchanged
    void'(ring_send(4'h2, OP_WRITE, ADDR_THRESHOLD, 32'h0000_0077, 1));
    void'(ring_send(4'h0, OP_WRITE, ADDR_THRESHOLD, 32'h0000_0078, 1));
    void'(ring_send(4'hF, OP_READ, ADDR_ID, 32'h0, 3));
    void'(ring_send(RING_NODE_ID, 4'h9, ADDR_THRESHOLD, 32'h0000_0079, 1));
    void'(ring_send(RING_NODE_ID, 4'hA, ADDR_THRESHOLD, 32'h0000_007A, 1));
    void'(ring_send(RING_NODE_ID, 4'h3, ADDR_THRESHOLD, 32'h0000_007B, 1));
    void'(ring_send(RING_NODE_ID, 4'h0, ADDR_THRESHOLD, 32'h0000_007C, 1));
    run = '{8'h12, 8'h00, 8'h05, 8'h00, 8'h00, 8'h00, 8'h7D, 8'h00,
            8'h12, 8'h00, 8'h05, 8'h00, 8'h00, 8'h00, 8'h70, 8'h00};
    ring_send_run(run, 7, 1);
    run[7] = 8'h00;
    run[6] = 8'h7E;
    ring_send_run(run, 9, 2);
    run[6] = 8'h7F;
    ring_send_run(run, 16, 1);
    ring_idle();
    check_shadows("after packets that are not requests");

    // Back-to-back write and read, one idle cycle apart
    begin
      int write_request;
      int read_request;
      logic [31:0] echo;
      write_request = ring_send(RING_NODE_ID, OP_WRITE, ADDR_THRESHOLD, 32'h1357_9BDF, 1);
      read_request  = ring_send(RING_NODE_ID, OP_READ, ADDR_THRESHOLD, 32'h0, 1);
      ring_wait(write_request, status, echo);
      if (status != STATUS_OK)
        fail($sformatf("back-to-back register write answered %s", status_name(status)));
      ring_wait(read_request, status, data);
      if (status != STATUS_OK || data != 32'h1357_9BDF)
        fail($sformatf("register read right after a write gives %h (%s)", data, status_name(status)));
      shadow_threshold = 32'h1357_9BDF;

      write_request = ring_send(RING_NODE_ID, OP_WRITE, factor_address(6, 2, 33), 32'h00_5A5A5A, 1);
      read_request  = ring_send(RING_NODE_ID, OP_READ, factor_address(6, 2, 33), 32'h0, 1);
      ring_wait(write_request, status, echo);
      if (status != STATUS_OK)
        fail($sformatf("back-to-back factor write answered %s", status_name(status)));
      ring_wait(read_request, status, data);
      if (status != STATUS_OK || data != 32'h00_5A5A5A)
        fail($sformatf("factor read right after a write gives %h (%s)", data, status_name(status)));

      write_request = ring_send(RING_NODE_ID, OP_WRITE, ADDR_BROADCAST + 16'h0A1, 32'h00_C3C3C3, 1);
      read_request  = ring_send(RING_NODE_ID, OP_READ, factor_address(7, 2, 33), 32'h0, 1);
      ring_wait(write_request, status, echo);
      if (status != STATUS_OK)
        fail($sformatf("back-to-back broadcast write answered %s", status_name(status)));
      ring_wait(read_request, status, data);
      if (status != STATUS_OK || data != 32'h00_C3C3C3)
        fail($sformatf("factor read right after a broadcast write gives %h (%s)", data, status_name(status)));
    end
  endtask

  // Ring reset at each byte of a packet, in back-to-back and gapped traffic
  task automatic ring_reset_sweep();
    logic [31:0] data;
    for (int kind = 0; kind < 3; kind++) begin
      for (int gap = 1; gap <= 6; gap += 5) begin
        for (int position = 0; position < 8; position++) begin
          int          target;
          logic [31:0] value;
          logic [7:0]  run [0:15];

          value = 32'h00C0_0000 + 32'(256 * kind + 16 * gap + position);
          target = ring_send(RING_NODE_ID, OP_READ, ADDR_ID, 32'h0, gap);
          case (kind)
            0: target = ring_send(4'h3, OP_WRITE, ADDR_THRESHOLD, value, gap, 8'h12);
            1: target = ring_send(RING_NODE_ID, OP_WRITE, ADDR_THRESHOLD, value, gap);
            default: begin
              // Sixteen bytes whose second half is a write to THRESHOLD
              target = ring_send(4'h3, OP_READ, 16'h1205, 32'h1200_0500, 0);
              void'(ring_queue.pop_back());
              run = '{8'h12, 8'h00, 8'h05, value[31:24], value[23:16], value[15:8], value[7:0], 8'h00,
                      8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
              ring_send_run(run, 8, gap);
            end
          endcase
          void'(ring_send(4'h3, OP_READ, ADDR_ID, 32'h0, gap));
          mark_request  = target;
          mark_position = position;
          wait_mark();
          ring_reset_pulse();
          read_threshold(data);
          if (kind == 1 && position == 7 && data == value) begin
            shadow_threshold = value;
          end else if (data != shadow_threshold) begin
            fail($sformatf("THRESHOLD is %h after a ring reset at byte %0d of a %s, expected %h", data, position,
                           kind == 0 ? "forwarded packet" : kind == 1 ? "request" : "sixteen-byte run",
                           shadow_threshold));
            shadow_threshold = data;
          end
          ring_idle();
        end
      end
    end
    check_shadows("after ring resets in packets");
  endtask

  // Ring reset in each cycle of a write's crossing to the core and back
  task automatic ring_reset_crossing();
    logic [31:0] data;
    logic [7:0]  status;
    logic [23:0] earlier [RX];
    for (int offset = 8; offset <= 22; offset++) begin
      int          request;
      logic [31:0] value;
      value = 32'h00D0_0000 + 32'(offset);
      request = ring_send(RING_NODE_ID, OP_WRITE, ADDR_THRESHOLD, value, 1);
      mark_request  = request;
      mark_position = 7;
      wait_mark();
      repeat (offset - 7) @(posedge clk_ring);
      ring_reset_pulse();
      read_threshold(data);
      if (offset <= 10 && data != value && data != shadow_threshold)
        fail($sformatf("THRESHOLD write cut by a ring reset %0d cycles after its header: %h, expected %h or %h",
                       offset, data, shadow_threshold, value));
      if (offset >= 11 && data != value)
        fail($sformatf("THRESHOLD write cut by a ring reset %0d cycles after its header: %h, expected %h", offset,
                       data, value));
      shadow_threshold = data;
    end

    // A write cut up to cycle 10 is dropped whole or done whole, in every
    // partition alike; from cycle 11 it must be done
    for (int p = 0; p < RX; p++) begin
      access(OP_READ, factor_address(p, 3, 63), 32'h0, status, data);
      earlier[p] = data[23:0];
    end
    for (int offset = 8; offset <= 22; offset += 2) begin
      int          request;
      logic [23:0] value;
      int          whole;
      value = 24'h0E0000 + 24'(offset);
      request = ring_send(RING_NODE_ID, OP_WRITE, ADDR_BROADCAST + 16'h0FF, {8'h00, value}, 1);
      mark_request  = request;
      mark_position = 7;
      wait_mark();
      repeat (offset - 7) @(posedge clk_ring);
      ring_reset_pulse();
      whole = 0;
      for (int p = 0; p < RX; p++) begin
        for (int attempt = 0; attempt < 4; attempt++) begin
          access(OP_READ, factor_address(p, 3, 63), 32'h0, status, data);
          if (status != STATUS_LOST)
            break;
        end
        if (status != STATUS_OK || (data != {8'h00, value} && (offset >= 11 || data != {8'h00, earlier[p]})))
          fail($sformatf("broadcast write cut by a ring reset %0d cycles after its header: partition %0d reads %h (%s)",
                         offset, p, data, status_name(status)));
        if (data == {8'h00, value})
          whole++;
      end
      if (whole != 0 && whole != RX)
        fail($sformatf("broadcast write cut by a ring reset %0d cycles after its header reached %0d of %0d partitions",
                       offset, whole, RX));
      if (whole == RX)
        earlier = '{default: value};
    end
    check_shadows("after ring resets in crossings");
  endtask

  // Core reset in each cycle of a factor write's crossing, with an access in
  // the first ring cycle after it ends
  task automatic core_reset_crossing();
    logic [31:0] data;
    logic [31:0] again;
    logic [7:0]  status;
    logic [23:0] old_value;
    old_value = 24'h0F0000;
    reg_write(factor_address(4, 0, 2), {8'h00, old_value});
    for (int offset = 4; offset <= 20; offset++) begin
      int          request;
      logic [23:0] value;
      logic [7:0]  write_status;
      logic [31:0] echo;
      value = 24'h0F1000 + 24'(offset);
      request = ring_send(RING_NODE_ID, OP_WRITE, factor_address(4, 0, 2), {8'h00, value}, 1);
      mark_request  = request;
      mark_position = offset < 7 ? offset : 7;
      wait_mark();
      repeat (offset - mark_position) @(posedge clk_ring);
      fork
        core_reset_pulse();
        ring_wait(request, write_status, echo);
      join
      @(posedge clk_ring);
      access(OP_READ, factor_address(4, 0, 2), 32'h0, status, data);
      if (status == STATUS_RESET || status == STATUS_LOST)
        access(OP_READ, factor_address(4, 0, 2), 32'h0, status, data);
      if (status != STATUS_OK) begin
        fail($sformatf("factor read after a core reset answered %s", status_name(status)));
      end else if (write_status == STATUS_OK && data != {8'h00, value}) begin
        fail($sformatf("factor write answered ok before a core reset was lost: %h", data));
      end else if (write_status != STATUS_OK && write_status != STATUS_RESET) begin
        fail($sformatf("factor write around a core reset answered %s", status_name(write_status)));
      end else if (data != {8'h00, value} && data != {8'h00, old_value}) begin
        fail($sformatf("factor word %h after a write cut by a core reset, expected %h or %h", data, old_value, value));
      end
      repeat (40) @(posedge clk_ring);
      reg_read(factor_address(4, 0, 2), again);
      if (again != data)
        fail($sformatf("factor word changed from %h to %h after the core reset ended", data, again));
      old_value = again[23:0];
    end
    shadow_threshold  = 32'h0;
    shadow_last_range = 32'h3FF;
    shadow_ref_tx     = 32'h0;
    shadow_ctrl       = 32'h0;
    check_shadows("after core resets in crossings");
  endtask

  // Ring reset, then a THRESHOLD write whose header is sampled at edge
  // header_edge after rst_ring_n rises. A packet that starts in the cycle of
  // the rise or in either of the two after it (edges 1 to 3) is dropped
  // whole, and from edge 4 it is answered.
  task automatic ring_reset_first_cycles();
    for (int header_edge = 1; header_edge <= 6; header_edge++) begin
      int          request;
      logic [31:0] value;
      logic [31:0] data;
      logic [7:0]  status;
      logic [31:0] echo;
      ring_idle();
      value = 32'h00B0_0000 + 32'(header_edge);

      // The driver pops an entry at each edge and the node samples it at the
      // next, so the packet is queued one cycle before the release
      @(negedge clk_ring);
      rst_ring_n = 1'b0;
      repeat (RING_RESET_CYCLES - 1) @(negedge clk_ring);
      ring_push_idle(header_edge - 1);
      request = ring_send(RING_NODE_ID, OP_WRITE, ADDR_THRESHOLD, value, 1);
      @(negedge clk_ring);
      rst_ring_n = 1'b1;

      ring_wait(request, status, echo);
      read_threshold(data);
      if (header_edge <= 3) begin
        if (status != STATUS_LOST)
          fail($sformatf("write whose header came %0d edges after a ring reset answered %s, expected no response",
                         header_edge, status_name(status)));
        if (data != shadow_threshold)
          fail($sformatf("write whose header came %0d edges after a ring reset changed THRESHOLD to %h",
                         header_edge, data));
      end else begin
        if (status != STATUS_OK)
          fail($sformatf("write whose header came %0d edges after a ring reset answered %s, expected ok",
                         header_edge, status_name(status)));
        if (data != value)
          fail($sformatf("write whose header came %0d edges after a ring reset left THRESHOLD at %h, expected %h",
                         header_edge, data, value));
      end
      shadow_threshold = data;
    end
    ring_idle();
    check_shadows("after packets right behind ring resets");
  endtask

  // Core reset asserted in each core cycle from ring cycle 7 to 13 of a
  // write (decoded at 8), over the whole handshake. An access answered ok
  // is done, one answered reset is done or not, and nothing changes after
  // the reset ends. Requests are served one at a time, so the read that
  // follows would wait for a cut write that the core side still held.
  task automatic core_reset_core_cycles();
    logic [23:0] old_value;
    old_value = 24'h0A0000;
    reg_write(factor_address(5, 1, 44), {8'h00, old_value});
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step < 6 * 11; step++) begin
        int          request;
        logic [15:0] address;
        logic [23:0] value;
        logic [7:0]  write_status;
        logic [7:0]  status;
        logic [31:0] echo;
        logic [31:0] data;

        address = (kind == 0) ? ADDR_THRESHOLD : factor_address(5, 1, 44);
        value   = 24'h0A1000 + 24'(256 * kind + step);
        request = ring_send(RING_NODE_ID, OP_WRITE, address, {8'h00, value}, 1);
        mark_request  = request;
        mark_position = 7;
        wait_mark();
        @(posedge clk_ring);
        repeat (step) @(posedge clk_core);
        fork
          core_reset_pulse();
          ring_wait(request, write_status, echo);
        join
        @(posedge clk_ring);
        access(OP_READ, address, 32'h0, status, data);
        for (int attempt = 0; attempt < 3 && (status == STATUS_RESET || status == STATUS_LOST); attempt++)
          access(OP_READ, address, 32'h0, status, data);

        if (write_status != STATUS_OK && write_status != STATUS_RESET)
          fail($sformatf("write cut by a core reset %0d core cycles after its decode answered %s", step,
                         status_name(write_status)));
        if (status != STATUS_OK)
          fail($sformatf("read after a core reset answered %s", status_name(status)));
        else if (kind == 0 && data != 32'h0)
          fail($sformatf("THRESHOLD reads %h after a core reset that cut its write %0d core cycles after the decode",
                         data, step));
        else if (kind == 1 && write_status == STATUS_OK && data != {8'h00, value})
          fail($sformatf("factor write answered ok before a core reset was lost: %h", data));
        else if (kind == 1 && data != {8'h00, value} && data != {8'h00, old_value})
          fail($sformatf("factor word %h after a write cut %0d core cycles after its decode, expected %h or %h", data,
                         step, old_value, value));

        if (kind == 1)
          old_value = data[23:0];
      end
    end
    shadow_threshold  = 32'h0;
    shadow_last_range = 32'h3FF;
    shadow_ref_tx     = 32'h0;
    shadow_ctrl       = 32'h0;
    check_shadows("after core resets in each core cycle of a crossing");
  endtask

  // Core reset asserted one core cycle apart through ring cycles 8 to 13 of
  // a request, counted from the edge that samples its header. Every answer
  // must be the access's own or the reset status with the data echoed. The
  // last point answered reset and the first answered normally are printed
  // for each access.
  task automatic core_reset_answers();
    string       names [4];
    logic [15:0] factor;
    logic [23:0] factor_value;
    names        = '{"read ID", "factor read", "write to ID", "factor write while running"};
    factor       = factor_address(6, 1, 50);
    factor_value = 24'h5A0F17;
    reg_write(factor, {8'h00, factor_value});

    for (int kind = 0; kind < 4; kind++) begin
      real last_reset;
      real first_own;
      int  own_early;
      real offsets [$];
      bit  answers [$];
      bit  past_end;
      last_reset = -1.0;
      first_own  = -1.0;
      own_early  = 0;
      past_end   = 1'b0;

      for (int step = 0; !past_end; step++) begin
        int          request;
        logic [3:0]  opcode;
        logic [15:0] address;
        logic [31:0] sent;
        logic [7:0]  own_status;
        logic [31:0] own_data;
        logic [7:0]  status;
        logic [31:0] data;
        realtime     header_time;
        real         offset;

        sent       = {8'hC0 + 8'(kind), 8'h5E, 8'(step), 8'h3B};
        opcode     = (kind < 2) ? OP_READ : OP_WRITE;
        address    = (kind == 0 || kind == 2) ? ADDR_ID : factor;
        own_status = (kind < 2) ? STATUS_OK : (kind == 2) ? STATUS_ERROR : STATUS_BUSY;
        own_data   = (kind == 0) ? ID_VALUE : (kind == 1) ? {8'h00, factor_value} : sent;
        if (kind == 3)
          reg_write(ADDR_CTRL, 32'h1);

        request = ring_send(RING_NODE_ID, opcode, address, sent, 1);
        mark_request  = request;
        mark_position = 0;
        wait_mark();
        @(posedge clk_ring);
        header_time = $realtime;
        repeat (8) @(posedge clk_ring);
        @(negedge clk_core);
        while ($realtime - header_time < 8.0 * ring_period_ns + real'(step) * period_ns)
          @(negedge clk_core);
        offset   = $realtime - header_time;
        past_end = offset >= 14.0 * ring_period_ns;

        if (past_end) begin
          ring_wait(request, status, data);
        end else begin
          fork
            core_reset_hold();
            ring_wait(request, status, data);
          join
        end

        if (status == own_status && data == own_data) begin
          if (!past_end) begin
            offsets.push_back(offset);
            answers.push_back(1'b1);
            if (first_own < 0.0)
              first_own = offset;
          end
        end else if (status == STATUS_RESET && data == sent && !past_end) begin
          offsets.push_back(offset);
          answers.push_back(1'b0);
          last_reset = offset;
        end else begin
          fail($sformatf("%s %s: answered %s with data %h, expected %s with %h or reset with %h", names[kind],
                         past_end ? "after the sweep" : {"with a core reset at ", sweep_point(offset)},
                         status_name(status), data, status_name(own_status), own_data, sent));
        end

        // The next request waits until the ring side has seen the end of
        // the reset, so that its answer belongs to its own sweep point
        while (!past_end && ring_cycle < ring_release_cycle + 12)
          @(posedge clk_ring);
      end

      // Every write was refused or cut, and each carried a value of its own
      if (kind == 3) begin
        reg_write(ADDR_CTRL, 32'h0);
        wait_idle("after the factor writes while running");
        reg_expect(factor, {8'h00, factor_value}, "factor word after writes while running cut by core resets");
      end

      foreach (offsets[index])
        if (answers[index] && offsets[index] < last_reset)
          own_early++;
      $display("core reset boundary: %s: reset up to %s, own answer from %s%s", names[kind], sweep_point(last_reset),
               sweep_point(first_own), own_early > 0 ? $sformatf(", %0d own answers before the last reset answer",
               own_early) : "");
    end
    check_shadows("after core resets late in accesses");
  endtask

  // Ring cycle and core cycle of a point offset ns after the header edge
  function automatic string sweep_point(input real offset);
    int  cycle;
    real remainder;
    if (offset < 0.0)
      return "no point";
    cycle     = int'($floor(offset / ring_period_ns));
    remainder = offset - real'(cycle) * ring_period_ns;
    return $sformatf("ring cycle %0d core cycle %0d (%0.3f ns after its edge)", cycle, int'($floor(remainder / period_ns)),
                     remainder);
  endfunction

  // Ring reset asserted at ten points, one core cycle apart, inside each of
  // ring cycles 8 to 13 of a THRESHOLD write. The ring side samples every one of them at the same
  // edge, but the core side sees the reset at a different point of its
  // handshake.
  task automatic ring_reset_core_cycles();
    logic [31:0] data;
    for (int offset = 8; offset <= 13; offset++) begin
      for (int step = 0; step < 10; step++) begin
        int          request;
        logic [31:0] value;
        value   = 32'h00E0_0000 + 32'(16 * offset + step);
        request = ring_send(RING_NODE_ID, OP_WRITE, ADDR_THRESHOLD, value, 1);
        mark_request  = request;
        mark_position = 7;
        wait_mark();
        repeat (offset - 7) @(posedge clk_ring);
        repeat (step) @(posedge clk_core);
        #(0.1);
        rst_ring_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
        read_threshold(data);
        if (offset <= 10 && data != value && data != shadow_threshold)
          fail($sformatf("THRESHOLD write cut by a ring reset in cycle %0d, core cycle %0d: %h, expected %h or %h",
                         offset, step, data, shadow_threshold, value));
        if (offset >= 11 && data != value)
          fail($sformatf("THRESHOLD write cut by a ring reset in cycle %0d, core cycle %0d: %h, expected %h", offset,
                         step, data, value));
        shadow_threshold = data;
        ring_idle();
      end
    end
    check_shadows("after ring resets in each core cycle of a crossing");
  endtask

  // Each reset alone in mid-traffic, requests during a core reset answered reset
  task automatic resets_in_traffic();
    logic [31:0] data;
    logic [7:0]  status;
    int          requests [$];

    reg_write(ADDR_THRESHOLD, 32'h0000_1234);
    shadow_threshold = 32'h0000_1234;

    // Core reset alone, under a stream of reads and forwarded packets
    for (int index = 0; index < 30; index++) begin
      requests.push_back(ring_send(RING_NODE_ID, OP_READ, ADDR_ID, 32'h0, 1 + index % 3));
      void'(ring_send(4'h5, OP_WRITE, ADDR_THRESHOLD, 32'h0000_0055, 1));
    end
    repeat (40) @(posedge clk_ring);
    core_reset_pulse(3 * CORE_RESET_CYCLES);
    @(posedge clk_ring);
    access(OP_READ, ADDR_THRESHOLD, 32'h0, status, data);
    if (status == STATUS_OK && data != 32'h0)
      fail($sformatf("THRESHOLD reads %h in the first access after a core reset", data));
    else if (status != STATUS_OK && status != STATUS_RESET)
      fail($sformatf("first access after a core reset answered %s", status_name(status)));
    foreach (requests[index]) begin
      ring_wait(requests[index], status, data);
      if (status != STATUS_OK && status != STATUS_RESET)
        fail($sformatf("read during a core reset answered %s", status_name(status)));
      else if (status == STATUS_OK && data != ID_VALUE)
        fail($sformatf("ID read around a core reset gives %h", data));
    end
    ring_idle();
    shadow_threshold  = 32'h0;
    shadow_last_range = 32'h3FF;
    shadow_ref_tx     = 32'h0;
    shadow_ctrl       = 32'h0;
    check_shadows("after a core reset in traffic");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a core reset in traffic");

    // Requests wholly inside a long core reset must be answered reset
    fork
      core_reset_pulse(6 * CORE_RESET_CYCLES);
      begin
        repeat (2 * RING_RESET_CYCLES) @(posedge clk_ring);
        access(OP_WRITE, ADDR_THRESHOLD, 32'h0000_4321, status, data);
        if (status != STATUS_RESET)
          fail($sformatf("write during a core reset answered %s", status_name(status)));
      end
    join
    reg_write_after_reset(ADDR_REF_TX, 32'h1);
    shadow_ref_tx = 32'h1;
    check_shadows("after a write during a core reset");

    // Ring reset alone: core state kept, first access right after it
    reg_write(ADDR_LAST_RANGE, 32'h0000_0155);
    shadow_last_range = 32'h155;
    for (int index = 0; index < 12; index++)
      void'(ring_send(4'h6, OP_READ, ADDR_ID, 32'h0, 1));
    repeat (30) @(posedge clk_ring);
    ring_reset_pulse();
    read_threshold(data);
    if (data != shadow_threshold)
      fail($sformatf("THRESHOLD %h after a ring reset, expected %h", data, shadow_threshold));
    ring_idle();
    check_shadows("after a ring reset in traffic");
  endtask

  // Resets at their minimum length at random moments in traffic: both, the
  // core alone and the ring alone, with the registers checked after each
  task automatic resets_at_random();
    for (int round = 0; round < 6; round++) begin
      int          delay;
      int          kind;
      logic [31:0] value;
      kind  = round % 3;
      value = 32'(random_below(1 << 30));
      reg_write(ADDR_THRESHOLD, value);
      for (int index = 0; index < 10; index++)
        void'(ring_send(4'(random_below(16)), OP_READ, 16'(random_below(16)), 32'(random_below(1 << 30)),
                        1 + random_below(4)));
      delay = 20 + random_below(60);
      repeat (delay) @(posedge clk_ring);
      #(real'(random_below(10000)) / 1000.0);
      fork
        if (kind != 2) begin
          rst_core_n = 1'b0;
          repeat (CORE_RESET_CYCLES) @(posedge clk_core);
          #(real'(random_below(900)) / 1000.0);
          rst_core_n = 1'b1;
          ring_release_cycle = ring_cycle;
        end
        if (kind != 1) begin
          #(real'(random_below(900)) / 1000.0);
          rst_ring_n = 1'b0;
          repeat (RING_RESET_CYCLES) @(posedge clk_ring);
          #(real'(random_below(10000)) / 1000.0);
          rst_ring_n = 1'b1;
        end
      join
      ring_idle();
      if (kind == 2) begin
        shadow_threshold = value;
        check_shadows($sformatf("after a ring reset alone, round %0d", round));
      end else begin
        check_reset_values($sformatf("after %s, round %0d", kind == 0 ? "both resets" : "a core reset alone", round));
        shadow_threshold  = 32'h0;
        shadow_last_range = 32'h3FF;
        shadow_ref_tx     = 32'h0;
        shadow_ctrl       = 32'h0;
      end
    end
  endtask

  // Starts from whatever state the simulator gives (random with
  // +verilator+rand+reset+2), with both resets at their minimum length
  task automatic test_ring();
    watchdog_ns = 600000.0;
    power_up();

    ring_accesses();
    ring_reset_sweep();
    ring_reset_crossing();
    core_reset_crossing();
    ring_reset_first_cycles();
    core_reset_core_cycles();
    core_reset_answers();
    ring_reset_core_cycles();
    resets_in_traffic();
    resets_at_random();
    note($sformatf("ring: %0d requests, %0d lost to resets", requests_sent, requests_lost));
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    $display("test %s, seed %0d, core clock %0.3f ns, ring clock %0.1f ns, LANES %0d", test_name, seed,
             period_ns, ring_period_ns, LANES);

    case (test_name)
      "workload":   test_workload();
      "stall":      test_stall();
      "slow":       test_slow();
      "sparse":     test_sparse();
      "threshold":  test_case("threshold", 30, 30);
      "refactor":   test_refactor();
      "saturation": test_case("saturation", 0, 0);
      "ties":       test_case("ties", 40, 0);
      "framing":    begin
                      test_framing();
                      test_queue();
                    end
      "targets":    test_case("targets", 0, 40);
      "core_reset": test_core_reset();
      "ring":       test_ring();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    finish_bench();
  end

endmodule
