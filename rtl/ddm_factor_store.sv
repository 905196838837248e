// ---------------------------------------------------------------------------
// ddm_factor_store.sv
// Factor memories of the four transmitters
// ---------------------------------------------------------------------------

module ddm_factor_store
  import ddm_pkg::*;
#(
  localparam int TX_W     = $clog2(TX),
  localparam int STEP_W   = (TX_PER_LANE > 1) ? $clog2(TX_PER_LANE) : 1,
  localparam int DIGITS   = FACTOR_W / 2,
  localparam int DIGITS_W = 6 * DIGITS
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // Engine reads
  input  logic                              fetch,
  input  logic [5:0]                        fetch_chirp,
  input  logic [STEP_W-1:0]                 fetch_step,
  input  logic [STEP_W-1:0]                 select_step,
  output logic [LANES-1:0][DIGITS_W-1:0]    factor_digits,

  // Register bus
  input  logic                              bus_access,
  input  logic                              bus_we,
  input  logic [TX_W-1:0]                   bus_tx,
  input  logic [5:0]                        bus_chirp,
  input  logic [2*FACTOR_W-1:0]             bus_wdata,
  output logic [31:0]                       reg_rdata
);

  // ---------------------------------------------------------------------------
  // Memory inputs
  // ---------------------------------------------------------------------------

  // Store t serves lane t mod LANES at lane step t / LANES. One address
  // register serves all four, because every store reads the same chirp.
  logic [TX-1:0] ce_q;
  logic          we_q;
  logic [5:0]    addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= 1'b0;
    end else begin
      for (int t = 0; t < TX; t++)
        ce_q[t] <= (fetch && fetch_step == STEP_W'(t / LANES)) ||
                   (bus_access && bus_tx == TX_W'(t));
      we_q <= bus_access && bus_we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= bus_access ? bus_chirp : fetch_chirp;
  end

  always @(posedge clk) begin
    if (rst_n)
      assert (!ddm_rx.checks_armed || !(fetch && bus_access))
        else $error("factor read by the engine and the register bus at once");
  end

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  logic [TX-1:0][27:0]           rdata;
  logic [TX-1:0][2*FACTOR_W-1:0] stored;
  logic [TX-1:0][3:0]            spare_unused;

  for (genvar t = 0; t < TX; t++) begin : g_store
    ddm_sram_64x28 u_sram (
      .clk   (clk),
      .ce    (ce_q[t]),
      .we    (we_q),
      .addr  (addr_q),
      .wdata ({4'b0, bus_wdata}),
      .rdata (rdata[t])
    );

    assign stored[t]       = rdata[t][2*FACTOR_W-1:0];
    assign spare_unused[t] = rdata[t][27:2*FACTOR_W];
  end

  // ---------------------------------------------------------------------------
  // Lane factor registers
  // ---------------------------------------------------------------------------

  // Each lane takes the store read for its step and recodes it on the way
  // into the register
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [2*FACTOR_W-1:0] factor;
    logic [DIGITS-1:0]     real_one;
    logic [DIGITS-1:0]     real_two;
    logic [DIGITS-1:0]     real_high;
    logic [DIGITS-1:0]     imag_one;
    logic [DIGITS-1:0]     imag_two;
    logic [DIGITS-1:0]     imag_high;

    assign factor = stored[j + LANES * select_step];

    ddm_booth_digits #(
      .MULTIPLIER_W (FACTOR_W)
    ) u_real_digits (
      .multiplier (factor[FACTOR_W-1:0]),
      .one        (real_one),
      .two        (real_two),
      .high       (real_high)
    );

    ddm_booth_digits #(
      .MULTIPLIER_W (FACTOR_W)
    ) u_imag_digits (
      .multiplier (factor[2*FACTOR_W-1:FACTOR_W]),
      .one        (imag_one),
      .two        (imag_two),
      .high       (imag_high)
    );

    always_ff @(posedge clk) begin
      factor_digits[j] <= {imag_high, imag_two, imag_one,
                           real_high, real_two, real_one};
    end
  end

  // ---------------------------------------------------------------------------
  // Register bus read data
  // ---------------------------------------------------------------------------

  logic [2:1]            bus_read;
  logic [2:1][TX_W-1:0]  bus_read_tx;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bus_read <= '0;
    else
      bus_read <= {bus_read[1], bus_access && !bus_we};
  end

  always_ff @(posedge clk) begin
    bus_read_tx <= {bus_read_tx[1], bus_tx};
  end

  always_ff @(posedge clk) begin
    if (bus_read[2])
      reg_rdata <= {8'b0, stored[bus_read_tx[2]]};
  end

endmodule
