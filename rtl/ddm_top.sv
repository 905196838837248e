// ---------------------------------------------------------------------------
// ddm_top.sv
// Demodulator top: spine logic and eight partitions
// ---------------------------------------------------------------------------

module ddm_top
  import ddm_pkg::*;
(
  // Clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  // Cube stream
  input  logic         cube_valid,
  output logic         cube_ready,
  input  logic [255:0] cube_data,
  input  logic [9:0]   cube_range,

  // Record stream
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [191:0] rec_data,
  output logic [5:0]   rec_hyp,
  output logic [31:0]  rec_energy,
  output logic [9:0]   rec_range,
  output logic         rec_first,
  output logic         rec_last,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // Scan
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic ring_rst_n;
  logic core_rst_ring_n;
  logic ring_rst_core_n;

  ddm_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (core_rst_n)
  );

  ddm_reset_sync u_ring_reset (
    .clk         (clk_ring),
    .rst_async_n (rst_ring_n),
    .rst_sync_n  (ring_rst_n)
  );

  // Each reset clears the other domain's side of the ring crossing
  ddm_reset_sync u_core_reset_ring (
    .clk         (clk_ring),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (core_rst_ring_n)
  );

  ddm_reset_sync u_ring_reset_core (
    .clk         (clk_core),
    .rst_async_n (rst_ring_n),
    .rst_sync_n  (ring_rst_core_n)
  );

  // Partition reset tree, one register at the spine and one per row
  logic rx_rst_spine_n;
  logic rx_rst_north_n;
  logic rx_rst_south_n;
  logic rx_ready;

  always_ff @(posedge clk_core) begin
    rx_rst_spine_n <= core_rst_n;
    rx_rst_north_n <= rx_rst_spine_n;
    rx_rst_south_n <= rx_rst_spine_n;
  end

  assign rx_ready = rx_rst_north_n && rx_rst_south_n;

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  // Settings
  logic                       run;
  logic                       stop;
  logic [RANGE_W-1:0]         last_range;
  logic [31:0]                threshold;
  logic [1:0]                 ref_tx;
  logic                       stop_taken;

  // Cube port to sequencer and fanout
  logic                       beat_valid;
  logic [5:0]                 beat_chirp;
  logic [255:0]               beat_data;
  logic                       beat_bank;
  logic [1:0]                 beat_slot;
  logic                       cell_open;
  logic                       cell_start;
  logic                       cell_done;
  logic [RANGE_W-1:0]         cell_range;
  logic                       marker;
  logic                       slot_free;
  logic                       queue_full;
  logic                       queue_almost_full;
  logic [15:0]                short_cells;
  logic [15:0]                extra_beats;

  // Sequencer, selector and framer
  logic                       cell_finish;
  logic                       flight_rbank;
  logic [RANGE_W-1:0]         flight_range;
  logic                       engine_empty;
  logic                       order_push;
  logic                       order_marker;
  logic                       order_rbank;
  logic                       order_full;
  logic                       release_valid;
  logic                       release_bank;
  logic                       decision_valid;
  logic                       decision_rbank;
  logic [5:0]                 decision_hyp;
  logic [31:0]                decision_energy;
  logic [RANGE_W-1:0]         decision_range;

  // Framer to record port and accumulator
  logic                       record_valid;
  logic [191:0]               record_data;
  logic [5:0]                 record_hyp;
  logic [31:0]                record_energy;
  logic [RANGE_W-1:0]         record_range;
  logic                       record_first;
  logic                       record_last;
  logic                       record_accumulate;
  logic                       record_room;
  logic                       record_empty;
  logic                       framer_idle;
  logic                       frame_end;
  logic                       accumulator_idle;
  logic [TX-1:0][TOTAL_W-1:0] result_i;
  logic [TX-1:0][TOTAL_W-1:0] result_q;

  // Ring crossing
  logic                       access_start;
  logic                       access_write;
  logic [15:0]                access_address;
  logic [31:0]                access_wdata;
  logic                       access_done;
  logic [31:0]                access_rdata;
  logic [1:0]                 access_status;

  // Partition ports
  logic [RX-1:0]              smp_valid;
  logic [RX-1:0]              smp_bank;
  logic [RX-1:0][1:0]         smp_slot;
  logic [RX-1:0][5:0]         smp_chirp;
  logic [RX-1:0][31:0]        smp_data;
  logic                       go_valid;
  logic                       go_bank;
  logic [1:0]                 go_slot;
  logic                       go_rbank;
  logic [RX-1:0]              eng_idle;
  logic [RX-1:0]              nrg_valid;
  logic [RX-1:0][5:0]         nrg_hyp;
  logic [RX-1:0][NRG_W-1:0]   nrg_value;
  logic                       sel_north_valid;
  logic                       sel_north_bank;
  logic [5:0]                 sel_north_hyp;
  logic                       sel_south_valid;
  logic                       sel_south_bank;
  logic [5:0]                 sel_south_hyp;
  logic [RX-1:0]              chn_req;
  logic                       chn_bank;
  logic [RX-1:0]              chn_valid;
  logic [RX-1:0][47:0]        chn_data;
  logic [RX-1:0]              reg_req;
  logic                       reg_we;
  logic [7:0]                 reg_addr;
  logic [31:0]                reg_wdata;
  logic [RX-1:0]              reg_ack;
  logic [RX-1:0]              reg_err;
  logic [RX-1:0][31:0]        reg_rdata;

  // ---------------------------------------------------------------------------
  // Cube stream
  // ---------------------------------------------------------------------------

  ddm_cube_port u_cube_port (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .cube_valid        (cube_valid),
    .cube_ready        (cube_ready),
    .cube_data         (cube_data),
    .cube_range        (cube_range),
    .rx_ready          (rx_ready),
    .last_range        (last_range),
    .slot_free         (slot_free),
    .queue_full        (queue_full),
    .queue_almost_full (queue_almost_full),
    .beat_valid        (beat_valid),
    .beat_chirp        (beat_chirp),
    .beat_data         (beat_data),
    .cell_open         (cell_open),
    .cell_start        (cell_start),
    .cell_done         (cell_done),
    .cell_range        (cell_range),
    .marker            (marker),
    .short_cells       (short_cells),
    .extra_beats       (extra_beats)
  );

  ddm_cube_fanout u_cube_fanout (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .beat_valid (beat_valid),
    .beat_bank  (beat_bank),
    .beat_slot  (beat_slot),
    .beat_chirp (beat_chirp),
    .beat_data  (beat_data),
    .smp_valid  (smp_valid),
    .smp_bank   (smp_bank),
    .smp_slot   (smp_slot),
    .smp_chirp  (smp_chirp),
    .smp_data   (smp_data)
  );

  // ---------------------------------------------------------------------------
  // Sequencing and decision
  // ---------------------------------------------------------------------------

  ddm_sequencer u_sequencer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .run               (run),
    .stop              (stop),
    .last_range        (last_range),
    .stop_taken        (stop_taken),
    .beat_valid        (beat_valid),
    .cell_open         (cell_open),
    .cell_start        (cell_start),
    .cell_done         (cell_done),
    .cell_range        (cell_range),
    .marker            (marker),
    .slot_free         (slot_free),
    .queue_full        (queue_full),
    .queue_almost_full (queue_almost_full),
    .beat_bank         (beat_bank),
    .beat_slot         (beat_slot),
    .go_valid          (go_valid),
    .go_bank           (go_bank),
    .go_slot           (go_slot),
    .go_rbank          (go_rbank),
    .cell_finish       (cell_finish),
    .flight_rbank      (flight_rbank),
    .flight_range      (flight_range),
    .engine_empty      (engine_empty),
    .order_push        (order_push),
    .order_marker      (order_marker),
    .order_rbank       (order_rbank),
    .order_full        (order_full),
    .release_valid     (release_valid),
    .release_bank      (release_bank)
  );

  ddm_selector u_selector (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .nrg_valid       (nrg_valid),
    .nrg_hyp         (nrg_hyp),
    .nrg_value       (nrg_value),
    .cell_finish     (cell_finish),
    .flight_rbank    (flight_rbank),
    .flight_range    (flight_range),
    .sel_north_valid (sel_north_valid),
    .sel_north_bank  (sel_north_bank),
    .sel_north_hyp   (sel_north_hyp),
    .sel_south_valid (sel_south_valid),
    .sel_south_bank  (sel_south_bank),
    .sel_south_hyp   (sel_south_hyp),
    .decision_valid  (decision_valid),
    .decision_rbank  (decision_rbank),
    .decision_hyp    (decision_hyp),
    .decision_energy (decision_energy),
    .decision_range  (decision_range)
  );

  // ---------------------------------------------------------------------------
  // Readout
  // ---------------------------------------------------------------------------

  ddm_framer u_framer (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .last_range       (last_range),
    .threshold        (threshold),
    .order_push       (order_push),
    .order_marker     (order_marker),
    .order_rbank      (order_rbank),
    .order_full       (order_full),
    .release_valid    (release_valid),
    .release_bank     (release_bank),
    .decision_valid   (decision_valid),
    .decision_rbank   (decision_rbank),
    .decision_hyp     (decision_hyp),
    .decision_energy  (decision_energy),
    .decision_range   (decision_range),
    .chn_req          (chn_req),
    .chn_bank         (chn_bank),
    .chn_valid        (chn_valid),
    .chn_data         (chn_data),
    .record_room      (record_room),
    .accumulator_idle (accumulator_idle),
    .beat_valid       (record_valid),
    .beat_data        (record_data),
    .beat_hyp         (record_hyp),
    .beat_energy      (record_energy),
    .beat_range       (record_range),
    .beat_first       (record_first),
    .beat_last        (record_last),
    .beat_accumulate  (record_accumulate),
    .frame_end        (frame_end),
    .idle             (framer_idle)
  );

  ddm_rec_port u_rec_port (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .beat_valid  (record_valid),
    .beat_data   (record_data),
    .beat_hyp    (record_hyp),
    .beat_energy (record_energy),
    .beat_range  (record_range),
    .beat_first  (record_first),
    .beat_last   (record_last),
    .room        (record_room),
    .empty       (record_empty),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_hyp     (rec_hyp),
    .rec_energy  (rec_energy),
    .rec_range   (rec_range),
    .rec_first   (rec_first),
    .rec_last    (rec_last)
  );

  ddm_phase_acc u_phase_acc (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (record_valid),
    .beat_accumulate (record_accumulate),
    .beat_data       (record_data),
    .ref_tx          (ref_tx),
    .frame_end       (frame_end),
    .idle            (accumulator_idle),
    .result_i        (result_i),
    .result_q        (result_q)
  );

  // ---------------------------------------------------------------------------
  // Registers and ring
  // ---------------------------------------------------------------------------

  ddm_regs u_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_status    (access_status),
    .run              (run),
    .stop             (stop),
    .last_range       (last_range),
    .threshold        (threshold),
    .ref_tx           (ref_tx),
    .stop_taken       (stop_taken),
    .engine_empty     (engine_empty),
    .eng_idle         (eng_idle),
    .framer_idle      (framer_idle),
    .record_empty     (record_empty),
    .accumulator_idle (accumulator_idle),
    .frame_end        (frame_end),
    .short_cells      (short_cells),
    .extra_beats      (extra_beats),
    .result_i         (result_i),
    .result_q         (result_q),
    .rx_ready         (rx_ready),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_err          (reg_err),
    .reg_rdata        (reg_rdata)
  );

  ddm_ring_node u_ring_node (
    .clk_ring        (clk_ring),
    .ring_rst_n      (ring_rst_n),
    .core_rst_ring_n (core_rst_ring_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .ring_rst_core_n (ring_rst_core_n),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_status   (access_status)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  ddm_rx u_rx0 (
    .clk_core  (clk_core),
    .rst_n     (rx_rst_north_n),
    .smp_valid (smp_valid[0]),
    .smp_bank  (smp_bank[0]),
    .smp_slot  (smp_slot[0]),
    .smp_chirp (smp_chirp[0]),
    .smp_data  (smp_data[0]),
    .go_valid  (go_valid),
    .go_bank   (go_bank),
    .go_slot   (go_slot),
    .go_rbank  (go_rbank),
    .eng_idle  (eng_idle[0]),
    .nrg_valid (nrg_valid[0]),
    .nrg_hyp   (nrg_hyp[0]),
    .nrg_value (nrg_value[0]),
    .sel_valid (sel_north_valid),
    .sel_bank  (sel_north_bank),
    .sel_hyp   (sel_north_hyp),
    .chn_req   (chn_req[0]),
    .chn_bank  (chn_bank),
    .chn_valid (chn_valid[0]),
    .chn_data  (chn_data[0]),
    .reg_req   (reg_req[0]),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack[0]),
    .reg_err   (reg_err[0]),
    .reg_rdata (reg_rdata[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  ()
  );

  ddm_rx u_rx1 (
    .clk_core  (clk_core),
    .rst_n     (rx_rst_north_n),
    .smp_valid (smp_valid[1]),
    .smp_bank  (smp_bank[1]),
    .smp_slot  (smp_slot[1]),
    .smp_chirp (smp_chirp[1]),
    .smp_data  (smp_data[1]),
    .go_valid  (go_valid),
    .go_bank   (go_bank),
    .go_slot   (go_slot),
    .go_rbank  (go_rbank),
    .eng_idle  (eng_idle[1]),
    .nrg_valid (nrg_valid[1]),
    .nrg_hyp   (nrg_hyp[1]),
    .nrg_value (nrg_value[1]),
    .sel_valid (sel_north_valid),
    .sel_bank  (sel_north_bank),
    .sel_hyp   (sel_north_hyp),
    .chn_req   (chn_req[1]),
    .chn_bank  (chn_bank),
    .chn_valid (chn_valid[1]),
    .chn_data  (chn_data[1]),
    .reg_req   (reg_req[1]),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack[1]),
    .reg_err   (reg_err[1]),
    .reg_rdata (reg_rdata[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  ()
  );

  ddm_rx u_rx2 (
    .clk_core  (clk_core),
    .rst_n     (rx_rst_north_n),
    .smp_valid (smp_valid[2]),
    .smp_bank  (smp_bank[2]),
    .smp_slot  (smp_slot[2]),
    .smp_chirp (smp_chirp[2]),
    .smp_data  (smp_data[2]),
    .go_valid  (go_valid),
    .go_bank   (go_bank),
    .go_slot   (go_slot),
    .go_rbank  (go_rbank),
    .eng_idle  (eng_idle[2]),
    .nrg_valid (nrg_valid[2]),
    .nrg_hyp   (nrg_hyp[2]),
    .nrg_value (nrg_value[2]),
    .sel_valid (sel_north_valid),
    .sel_bank  (sel_north_bank),
    .sel_hyp   (sel_north_hyp),
    .chn_req   (chn_req[2]),
    .chn_bank  (chn_bank),
    .chn_valid (chn_valid[2]),
    .chn_data  (chn_data[2]),
    .reg_req   (reg_req[2]),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack[2]),
    .reg_err   (reg_err[2]),
    .reg_rdata (reg_rdata[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  ()
  );

  ddm_rx u_rx3 (
    .clk_core  (clk_core),
    .rst_n     (rx_rst_north_n),
    .smp_valid (smp_valid[3]),
    .smp_bank  (smp_bank[3]),
    .smp_slot  (smp_slot[3]),
    .smp_chirp (smp_chirp[3]),
    .smp_data  (smp_data[3]),
    .go_valid  (go_valid),
    .go_bank   (go_bank),
    .go_slot   (go_slot),
    .go_rbank  (go_rbank),
    .eng_idle  (eng_idle[3]),
    .nrg_valid (nrg_valid[3]),
    .nrg_hyp   (nrg_hyp[3]),
    .nrg_value (nrg_value[3]),
    .sel_valid (sel_north_valid),
    .sel_bank  (sel_north_bank),
    .sel_hyp   (sel_north_hyp),
    .chn_req   (chn_req[3]),
    .chn_bank  (chn_bank),
    .chn_valid (chn_valid[3]),
    .chn_data  (chn_data[3]),
    .reg_req   (reg_req[3]),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack[3]),
    .reg_err   (reg_err[3]),
    .reg_rdata (reg_rdata[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  ()
  );

  ddm_rx u_rx4 (
    .clk_core  (clk_core),
    .rst_n     (rx_rst_south_n),
    .smp_valid (smp_valid[4]),
    .smp_bank  (smp_bank[4]),
    .smp_slot  (smp_slot[4]),
    .smp_chirp (smp_chirp[4]),
    .smp_data  (smp_data[4]),
    .go_valid  (go_valid),
    .go_bank   (go_bank),
    .go_slot   (go_slot),
    .go_rbank  (go_rbank),
    .eng_idle  (eng_idle[4]),
    .nrg_valid (nrg_valid[4]),
    .nrg_hyp   (nrg_hyp[4]),
    .nrg_value (nrg_value[4]),
    .sel_valid (sel_south_valid),
    .sel_bank  (sel_south_bank),
    .sel_hyp   (sel_south_hyp),
    .chn_req   (chn_req[4]),
    .chn_bank  (chn_bank),
    .chn_valid (chn_valid[4]),
    .chn_data  (chn_data[4]),
    .reg_req   (reg_req[4]),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack[4]),
    .reg_err   (reg_err[4]),
    .reg_rdata (reg_rdata[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  ()
  );

  ddm_rx u_rx5 (
    .clk_core  (clk_core),
    .rst_n     (rx_rst_south_n),
    .smp_valid (smp_valid[5]),
    .smp_bank  (smp_bank[5]),
    .smp_slot  (smp_slot[5]),
    .smp_chirp (smp_chirp[5]),
    .smp_data  (smp_data[5]),
    .go_valid  (go_valid),
    .go_bank   (go_bank),
    .go_slot   (go_slot),
    .go_rbank  (go_rbank),
    .eng_idle  (eng_idle[5]),
    .nrg_valid (nrg_valid[5]),
    .nrg_hyp   (nrg_hyp[5]),
    .nrg_value (nrg_value[5]),
    .sel_valid (sel_south_valid),
    .sel_bank  (sel_south_bank),
    .sel_hyp   (sel_south_hyp),
    .chn_req   (chn_req[5]),
    .chn_bank  (chn_bank),
    .chn_valid (chn_valid[5]),
    .chn_data  (chn_data[5]),
    .reg_req   (reg_req[5]),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack[5]),
    .reg_err   (reg_err[5]),
    .reg_rdata (reg_rdata[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:20]),
    .scan_out  ()
  );

  ddm_rx u_rx6 (
    .clk_core  (clk_core),
    .rst_n     (rx_rst_south_n),
    .smp_valid (smp_valid[6]),
    .smp_bank  (smp_bank[6]),
    .smp_slot  (smp_slot[6]),
    .smp_chirp (smp_chirp[6]),
    .smp_data  (smp_data[6]),
    .go_valid  (go_valid),
    .go_bank   (go_bank),
    .go_slot   (go_slot),
    .go_rbank  (go_rbank),
    .eng_idle  (eng_idle[6]),
    .nrg_valid (nrg_valid[6]),
    .nrg_hyp   (nrg_hyp[6]),
    .nrg_value (nrg_value[6]),
    .sel_valid (sel_south_valid),
    .sel_bank  (sel_south_bank),
    .sel_hyp   (sel_south_hyp),
    .chn_req   (chn_req[6]),
    .chn_bank  (chn_bank),
    .chn_valid (chn_valid[6]),
    .chn_data  (chn_data[6]),
    .reg_req   (reg_req[6]),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack[6]),
    .reg_err   (reg_err[6]),
    .reg_rdata (reg_rdata[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:24]),
    .scan_out  ()
  );

  ddm_rx u_rx7 (
    .clk_core  (clk_core),
    .rst_n     (rx_rst_south_n),
    .smp_valid (smp_valid[7]),
    .smp_bank  (smp_bank[7]),
    .smp_slot  (smp_slot[7]),
    .smp_chirp (smp_chirp[7]),
    .smp_data  (smp_data[7]),
    .go_valid  (go_valid),
    .go_bank   (go_bank),
    .go_slot   (go_slot),
    .go_rbank  (go_rbank),
    .eng_idle  (eng_idle[7]),
    .nrg_valid (nrg_valid[7]),
    .nrg_hyp   (nrg_hyp[7]),
    .nrg_value (nrg_value[7]),
    .sel_valid (sel_south_valid),
    .sel_bank  (sel_south_bank),
    .sel_hyp   (sel_south_hyp),
    .chn_req   (chn_req[7]),
    .chn_bank  (chn_bank),
    .chn_valid (chn_valid[7]),
    .chn_data  (chn_data[7]),
    .reg_req   (reg_req[7]),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack[7]),
    .reg_err   (reg_err[7]),
    .reg_rdata (reg_rdata[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:28]),
    .scan_out  ()
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
