// ---------------------------------------------------------------------------
// ddm_cube_port.sv
// Cube stream input registers, skid buffer and cell framing
// ---------------------------------------------------------------------------

module ddm_cube_port
  import ddm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Cube stream
  input  logic               cube_valid,
  output logic               cube_ready,
  input  logic [255:0]       cube_data,
  input  logic [RANGE_W-1:0] cube_range,

  // Settings and staging state
  input  logic               rx_ready,
  input  logic [RANGE_W-1:0] last_range,
  input  logic               slot_free,
  input  logic               queue_full,
  input  logic               queue_almost_full,

  // Beat to the staging memories
  output logic               beat_valid,
  output logic [5:0]         beat_chirp,
  output logic [255:0]       beat_data,

  // Cell events
  output logic               cell_open,
  output logic               cell_start,
  output logic               cell_done,
  output logic [RANGE_W-1:0] cell_range,
  output logic               marker,

  // Stream error counts
  output logic [15:0]        short_cells,
  output logic [15:0]        extra_beats
);

  localparam logic [1:0] DISCARD = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL    = 2'd2;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  // The pins go straight into flip-flops with no gate in front, to fit the
  // 290 ps left after the input budget. The handshake is completed one cycle
  // later from a copy of cube_ready.
  logic               pin_valid;
  logic               pin_ready;
  logic [255:0]       pin_data;
  logic [RANGE_W-1:0] pin_range;
  logic               pin_beat;

  always_ff @(posedge clk) begin
    pin_valid <= cube_valid;
    pin_data  <= cube_data;
    pin_range <= cube_range;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pin_ready <= 1'b0;
    else
      pin_ready <= cube_ready;
  end

  assign pin_beat = pin_valid && pin_ready;

  // Each beat is compared with the beat accepted before it as it arrives, so
  // the framing decision does not wait for the wide head select
  logic [RANGE_W-1:0] arrival_range;
  logic               pin_change;

  always_ff @(posedge clk) begin
    if (pin_beat)
      arrival_range <= pin_range;
  end

  assign pin_change = pin_range != arrival_range;

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  // Two entries used in turn. The write enables and the head select come from
  // registers only, because each of them fans out to 266 flip-flops across the
  // north strip.
  logic [1:0]         held;
  logic [1:0]         held_next;
  logic               write_entry;
  logic               read_entry;
  logic [255:0]       skid_data   [2];
  logic [RANGE_W-1:0] skid_range  [2];
  logic               skid_change [2];

  logic               head_valid;
  logic               head_change;
  logic [255:0]       head_data;
  logic [RANGE_W-1:0] head_range;
  logic               consume;
  logic               bypass;
  logic               store;

  assign head_valid  = (held != 2'd0) || pin_beat;
  assign head_data   = (held != 2'd0) ? skid_data[read_entry]   : pin_data;
  assign head_range  = (held != 2'd0) ? skid_range[read_entry]  : pin_range;
  assign head_change = (held != 2'd0) ? skid_change[read_entry] : pin_change;

  // A beat that arrives at an empty buffer and is taken at once is not kept
  assign bypass = held == 2'd0 && consume;
  assign store  = pin_beat && !bypass;

  always_comb begin
    held_next = held;
    if (store && !(consume && held != 2'd0))
      held_next = held + 2'd1;
    else if (!store && consume && held != 2'd0)
      held_next = held - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held        <= 2'd0;
      write_entry <= 1'b0;
      read_entry  <= 1'b0;
    end else begin
      held <= held_next;
      if (store)
        write_entry <= !write_entry;
      if (consume && held != 2'd0)
        read_entry <= !read_entry;
    end
  end

  // The free entry takes the pins in every cycle, whether or not a beat is
  // there
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (held != 2'd2 && write_entry == 1'(k)) begin
        skid_data[k]   <= pin_data;
        skid_range[k]  <= pin_range;
        skid_change[k] <= pin_change;
      end
    end
  end

  // Ready leaves room for the beat that may be in the pin registers and for
  // one more, even if the head stops moving from now on. It also waits for
  // the partitions, which leave reset two cycles after the spine.
  logic room;

  assign room = {1'b0, held_next} + {2'b00, cube_ready} <= 3'd1;

  // The synchronized reset also gates the pin, so that no beat is taken at
  // the edge at which the reset reaches the registers
  logic ready_held;

  assign cube_ready = ready_held && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_held <= 1'b0;
    else
      ready_held <= rx_ready && slot_free && room;
  end

  // ---------------------------------------------------------------------------
  // Cell framing
  // ---------------------------------------------------------------------------

  logic               seen;
  logic [1:0]         phase;
  logic [RANGE_W-1:0] previous_range;
  logic [5:0]         next_chirp;

  logic               same_range;
  logic               new_cell;
  logic               next_beat;
  logic               last_beat;
  logic               short_drop;
  logic               extra_drop;
  logic               end_marker;
  logic               queue_room;
  logic               stall;
  logic               drop;

  assign same_range = !head_change;
  assign new_cell   = seen && !same_range;
  assign next_beat  = same_range && phase == FILLING;
  assign last_beat  = next_beat && next_chirp == 6'd63;
  assign short_drop = new_cell && phase == FILLING;
  assign extra_drop = seen && same_range && phase == FULL;
  assign end_marker = short_drop && previous_range == last_range;

  // A cell is started only while the queue has room for the entry that it
  // will add, behind the marker of a cell that its first beat ends. The cell
  // in progress can then always end, so its bank can close and the queue
  // head can start; without this a full queue whose head lies in the open
  // bank waits for that bank for good.
  assign queue_room = end_marker ? !queue_almost_full : !queue_full;

  // A dropped cell leaves its slot to the new one, so only a cell that
  // follows a boundary needs a free slot
  assign stall   = new_cell && (!queue_room || (phase != FILLING && !slot_free));
  assign consume = head_valid && !stall;

  // A short cell ends on the first beat of the next one even when that beat
  // has to wait for room
  assign drop = head_valid && short_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen  <= 1'b0;
      phase <= DISCARD;
    end else if (consume) begin
      if (!seen) begin
        seen  <= 1'b1;
        phase <= DISCARD;
      end else if (new_cell) begin
        phase <= FILLING;
      end else if (last_beat) begin
        phase <= FULL;
      end
    end else if (drop) begin
      phase <= FULL;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      previous_range <= head_range;
      if (new_cell)
        next_chirp <= 6'd1;
      else if (next_beat)
        next_chirp <= next_chirp + 6'd1;
    end
  end

  // Events
  assign beat_valid = consume && (new_cell || next_beat);
  assign beat_chirp = new_cell ? 6'd0 : next_chirp;
  assign beat_data  = head_data;
  assign cell_open  = phase == FILLING;
  assign cell_start = consume && new_cell;
  assign cell_done  = consume && last_beat;
  assign cell_range = head_range;
  assign marker     = drop && end_marker;

  // ---------------------------------------------------------------------------
  // Stream error counts
  // ---------------------------------------------------------------------------

  // Counted one cycle after the drop, off the framing path
  logic short_seen;
  logic extra_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_seen  <= 1'b0;
      extra_seen  <= 1'b0;
      short_cells <= '0;
      extra_beats <= '0;
    end else begin
      short_seen <= drop;
      extra_seen <= consume && extra_drop;
      if (short_seen && short_cells != 16'hFFFF)
        short_cells <= short_cells + 16'd1;
      if (extra_seen && extra_beats != 16'hFFFF)
        extra_beats <= extra_beats + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(held == 2'd2 && pin_beat))
        else $error("cube skid buffer overflow");
      assert (!(queue_full && ((consume && last_beat) || (drop && end_marker))))
        else $error("cell ended with a full queue");
    end
  end

endmodule
