// ---------------------------------------------------------------------------
// ddm_result.sv
// Result memories: channel writes and readout
// ---------------------------------------------------------------------------

module ddm_result
  import ddm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Channels of one hypothesis
  input  logic                        start,
  input  logic [5:0]                  hyp,
  input  logic                        bank,
  input  logic [TX-1:0][2*CHAN_W-1:0] channels,
  output logic                        busy,

  // Readout
  input  logic                        read,
  input  logic                        read_bank,
  input  logic [7:0]                  read_addr,
  output logic                        chn_valid,
  output logic [2*CHAN_W-1:0]         chn_data
);

  localparam int TX_W = $clog2(TX);

  // ---------------------------------------------------------------------------
  // Write sequence
  // ---------------------------------------------------------------------------

  // Channel (h, t) goes to address 4h + t, one transmitter per cycle
  logic            writing;
  logic [TX_W-1:0] write_tx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing  <= 1'b0;
      write_tx <= '0;
    end else if (start) begin
      writing  <= 1'b1;
      write_tx <= '0;
    end else if (writing) begin
      write_tx <= write_tx + 1'b1;
      if (write_tx == TX_W'(TX - 1))
        writing <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory inputs
  // ---------------------------------------------------------------------------

  logic [1:0]          ce_q;
  logic [1:0]          we_q;
  logic [1:0][7:0]     addr_q;
  logic [2*CHAN_W-1:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        ce_q[b] <= (writing && bank == 1'(b)) || (read && read_bank == 1'(b));
        we_q[b] <= writing && bank == 1'(b);
      end
    end
  end

  // A write wins its bank, should a read ever meet it there
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (writing && bank == 1'(b))
        addr_q[b] <= {hyp, write_tx};
      else
        addr_q[b] <= read_addr;
    end
    wdata_q <= channels[write_tx];
  end

  // The check that a write and a read never meet on one bank is at the end
  // of the module: it holds after a reset in functional operation, and
  // synthesis, which drops it, does not read it, so that every synthesized
  // cell keeps the source line that it had at the RTL freeze.
  //

  assign busy = writing || (|we_q);

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  logic [1:0][63:0]          rdata;
  logic [1:0][2*CHAN_W-1:0]  stored;
  logic [1:0][63-2*CHAN_W:0] spare_unused;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    ddm_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (ce_q[b]),
      .we    (we_q[b]),
      .addr  (addr_q[b]),
      .wdata ({{(64-2*CHAN_W){1'b0}}, wdata_q}),
      .rdata (rdata[b])
    );

    assign stored[b]       = rdata[b][2*CHAN_W-1:0];
    assign spare_unused[b] = rdata[b][63:2*CHAN_W];
  end

  // ---------------------------------------------------------------------------
  // Readout
  // ---------------------------------------------------------------------------

  logic read_q;
  logic data_ready;
  logic read_bank_q;
  logic data_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q     <= 1'b0;
      data_ready <= 1'b0;
      chn_valid  <= 1'b0;
    end else begin
      read_q     <= read;
      data_ready <= read_q;
      chn_valid  <= data_ready;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
    data_bank   <= read_bank_q;
  end

  always_ff @(posedge clk) begin
    if (data_ready)
      chn_data <= stored[data_bank];
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Armed and disarmed by the partition (ddm_rx, Checks), so that neither
  // the state before the first reset nor a shift of the scan chains trips it
  always @(posedge clk) begin
    if (ddm_rx.checks_armed && rst_n)
      assert (!(writing && read && bank == read_bank))
        else $error("result bank %0d read and written in one cycle", bank);
  end
`endif

endmodule
