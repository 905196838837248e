// ---------------------------------------------------------------------------
// ddm_sequencer.sv
// Staging banks, cell queue, cell starts and result banks
// ---------------------------------------------------------------------------

module ddm_sequencer
  import ddm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Control
  input  logic               run,
  input  logic               stop,
  input  logic [RANGE_W-1:0] last_range,
  output logic               stop_taken,

  // Cube port events
  input  logic               beat_valid,
  input  logic               cell_open,
  input  logic               cell_start,
  input  logic               cell_done,
  input  logic [RANGE_W-1:0] cell_range,
  input  logic               marker,
  output logic               slot_free,
  output logic               queue_full,
  output logic               queue_almost_full,
  output logic               beat_bank,
  output logic [1:0]         beat_slot,

  // Cell starts
  output logic               go_valid,
  output logic               go_bank,
  output logic [1:0]         go_slot,
  output logic               go_rbank,

  // Cells in the partitions
  input  logic               cell_finish,
  output logic               flight_rbank,
  output logic [RANGE_W-1:0] flight_range,
  output logic               engine_empty,

  // Readout order and result banks
  output logic               order_push,
  output logic               order_marker,
  output logic               order_rbank,
  input  logic               order_full,
  input  logic               release_valid,
  input  logic               release_bank
);

  localparam int QUEUE_DEPTH = 16;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Staging banks
  logic               fill_bank;
  logic [1:0]         bank_closed;
  logic [2:0]         bank_cells   [2];
  logic [2:0]         bank_waiting [2];
  logic [2:0]         bank_left    [2];
  logic [RANGE_W-1:0] slot_range   [2][4];

  // Complete cells and frame-end markers in stream order
  logic               queue_marker [QUEUE_DEPTH];
  logic               queue_bank   [QUEUE_DEPTH];
  logic [1:0]         queue_slot   [QUEUE_DEPTH];
  logic [3:0]         write_pointer;
  logic [3:0]         read_pointer;
  logic [4:0]         queue_count;

  // Cells started and not finished, oldest first
  logic [1:0]         held;
  logic               flight_bank  [2];
  logic               flight_rb    [2];
  logic [RANGE_W-1:0] flight_rng   [2];

  // Result banks
  logic               next_rbank;
  logic [1:0]         rbank_free;

  // ---------------------------------------------------------------------------
  // Queue head
  // ---------------------------------------------------------------------------

  logic               head_valid;
  logic               head_marker;
  logic               head_bank;
  logic [1:0]         head_slot;
  logic [RANGE_W-1:0] head_range;
  logic               start;
  logic               pass;
  logic               pop;

  assign head_valid  = queue_count != 5'd0;
  assign head_marker = queue_marker[read_pointer];
  assign head_bank   = queue_bank[read_pointer];
  assign head_slot   = queue_slot[read_pointer];
  assign head_range  = slot_range[head_bank][head_slot];

  // A cell starts from a closed bank only, so staging never sees a read and
  // a write in one cycle
  assign start = run && head_valid && !head_marker && bank_closed[head_bank]
              && held != 2'd2 && rbank_free[next_rbank] && !order_full;
  assign pass  = run && head_valid && head_marker && !order_full;
  assign pop   = start || pass;

  assign stop_taken = stop && (pass || (start && head_range == last_range));

  // ---------------------------------------------------------------------------
  // Bank closing
  // ---------------------------------------------------------------------------

  logic other_ready;
  logic close_idle;
  logic close_full;
  logic close;

  assign other_ready = bank_closed[!fill_bank] && bank_waiting[!fill_bank] != 3'd0;

  // Close a part-filled bank at a cell boundary when the partitions have no
  // queued start and nothing else could be started
  assign close_idle = run && !bank_closed[fill_bank] && !cell_open && !cell_start
                   && bank_cells[fill_bank] != 3'd0 && held != 2'd2 && !other_ready;
  assign close_full = cell_done && bank_cells[fill_bank] == 3'd3;
  assign close      = close_idle || close_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
    end else if (close) begin
      fill_bank <= !fill_bank;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        bank_closed[b]  <= 1'b0;
        bank_cells[b]   <= 3'd0;
        bank_waiting[b] <= 3'd0;
        bank_left[b]    <= 3'd0;
      end else begin
        if (cell_done && fill_bank == 1'(b)) begin
          bank_cells[b]   <= bank_cells[b] + 3'd1;
          bank_waiting[b] <= bank_waiting[b] + 3'd1;
        end
        if (start && head_bank == 1'(b))
          bank_waiting[b] <= bank_waiting[b] - 3'd1;

        if (close && fill_bank == 1'(b)) begin
          bank_closed[b] <= 1'b1;
          bank_left[b]   <= close_full ? 3'd4 : bank_cells[b];
        end

        // Open again, empty, when the last cell of the bank has finished
        if (cell_finish && flight_bank[0] == 1'(b)) begin
          bank_left[b] <= bank_left[b] - 3'd1;
          if (bank_left[b] == 3'd1) begin
            bank_closed[b] <= 1'b0;
            bank_cells[b]  <= 3'd0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cell_done)
      slot_range[fill_bank][bank_cells[fill_bank][1:0]] <= cell_range;
  end

  assign slot_free = !bank_closed[fill_bank];
  assign beat_bank = fill_bank;
  assign beat_slot = bank_cells[fill_bank][1:0];

  // ---------------------------------------------------------------------------
  // Cell queue
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (cell_done || marker)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      if ((cell_done || marker) && !pop)
        queue_count <= queue_count + 5'd1;
      else if (pop && !(cell_done || marker))
        queue_count <= queue_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_done || marker) begin
      queue_marker[write_pointer] <= marker;
      queue_bank[write_pointer]   <= fill_bank;
      queue_slot[write_pointer]   <= bank_cells[fill_bank][1:0];
    end
  end

  assign queue_full        = queue_count == 5'(QUEUE_DEPTH);
  assign queue_almost_full = queue_count >= 5'(QUEUE_DEPTH - 1);

  // ---------------------------------------------------------------------------
  // Starts and cells in flight
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held       <= 2'd0;
      next_rbank <= 1'b0;
      rbank_free <= 2'b11;
      go_valid   <= 1'b0;
    end else begin
      if (start && !cell_finish)
        held <= held + 2'd1;
      else if (cell_finish && !start)
        held <= held - 2'd1;

      if (start) begin
        next_rbank             <= !next_rbank;
        rbank_free[next_rbank] <= 1'b0;
      end
      if (release_valid)
        rbank_free[release_bank] <= 1'b1;

      go_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    go_bank  <= head_bank;
    go_slot  <= head_slot;
    go_rbank <= next_rbank;
  end

  always_ff @(posedge clk) begin
    if (cell_finish) begin
      flight_bank[0] <= flight_bank[1];
      flight_rb[0]   <= flight_rb[1];
      flight_rng[0]  <= flight_rng[1];
    end
    if (start) begin
      if (held == 2'd0 || (held == 2'd1 && cell_finish)) begin
        flight_bank[0] <= head_bank;
        flight_rb[0]   <= next_rbank;
        flight_rng[0]  <= head_range;
      end else begin
        flight_bank[1] <= head_bank;
        flight_rb[1]   <= next_rbank;
        flight_rng[1]  <= head_range;
      end
    end
  end

  assign flight_rbank = flight_rb[0];
  assign flight_range = flight_rng[0];
  assign engine_empty = held == 2'd0;

  assign order_push   = pop;
  assign order_marker = pass;
  assign order_rbank  = next_rbank;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && bank_waiting[head_bank] == 3'd0))
        else $error("start with no staged cell");
      assert (!(start && held == 2'd2))
        else $error("third start while two cells are held");
      assert (!(cell_finish && held == 2'd0))
        else $error("cell finished with none held");
      assert (!(beat_valid && bank_closed[fill_bank]))
        else $error("beat written to a closed staging bank");
      assert (!((cell_done || marker) && queue_full))
        else $error("cell queue overflow");
    end
  end

endmodule
