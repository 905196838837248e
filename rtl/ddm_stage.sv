// ---------------------------------------------------------------------------
// ddm_stage.sv
// Staging memories: sample writes and slow-time reads
// ---------------------------------------------------------------------------

module ddm_stage
  import ddm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Sample ports
  input  logic                  smp_valid,
  input  logic                  smp_bank,
  input  logic [1:0]            smp_slot,
  input  logic [5:0]            smp_chirp,
  input  logic [2*SAMPLE_W-1:0] smp_data,

  // Reads from the loop counters
  input  logic                  read,
  input  logic                  read_bank,
  input  logic [6:0]            read_addr,
  input  logic                  shift,
  output logic [2*SAMPLE_W-1:0] sample
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic                  smp_valid_q;
  logic                  smp_bank_q;
  logic [1:0]            smp_slot_q;
  logic [5:0]            smp_chirp_q;
  logic [2*SAMPLE_W-1:0] smp_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      smp_valid_q <= 1'b0;
    else
      smp_valid_q <= smp_valid;
  end

  always_ff @(posedge clk) begin
    smp_bank_q  <= smp_bank;
    smp_slot_q  <= smp_slot;
    smp_chirp_q <= smp_chirp;
    smp_data_q  <= smp_data;
  end

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------

  // The even chirp waits here and is written with the odd one
  logic [2*SAMPLE_W-1:0] even_q;
  logic                  write;
  logic [6:0]            write_addr;

  always_ff @(posedge clk) begin
    if (smp_valid_q && !smp_chirp_q[0])
      even_q <= smp_data_q;
  end

  assign write      = smp_valid_q && smp_chirp_q[0];
  assign write_addr = {smp_slot_q, smp_chirp_q[5:1]};

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic       read_q;
  logic       read_bank_q;
  logic [6:0] read_addr_q;
  logic       data_ready;
  logic       data_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q     <= 1'b0;
      data_ready <= 1'b0;
    end else begin
      read_q     <= read;
      data_ready <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
    read_addr_q <= read_addr;
    data_bank   <= read_bank_q;
  end

  logic [1:0][63:0] rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       write_here;
    logic       read_here;
    logic       ce;
    logic [6:0] addr;

    assign write_here = write && (smp_bank_q == 1'(b));
    assign read_here  = read_q && (read_bank_q == 1'(b));
    assign ce         = write_here || read_here;
    assign addr       = write_here ? write_addr : read_addr_q;

    ddm_sram_128x64 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (write_here),
      .addr  (addr),
      .wdata ({smp_data_q, even_q}),
      .rdata (rdata[b])
    );

    // The top opens a bank for samples only once its cells are computed
    always @(posedge clk) begin
      if (rst_n)
        assert (!ddm_rx.checks_armed || !(write_here && read_here))
          else $error("staging bank %0d read and written in one cycle", b);
    end
  end

  // ---------------------------------------------------------------------------
  // Data register
  // ---------------------------------------------------------------------------

  // The low half is the current chirp. The odd chirp moves down from the
  // high half when its turn comes.
  logic [63:0]           word;
  logic [2*SAMPLE_W-1:0] high_q;

  assign word = rdata[data_bank];

  always_ff @(posedge clk) begin
    if (data_ready) begin
      sample <= word[2*SAMPLE_W-1:0];
      high_q <= word[63:2*SAMPLE_W];
    end else if (shift) begin
      sample <= high_q;
    end
  end

endmodule
