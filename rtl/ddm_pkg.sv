// ---------------------------------------------------------------------------
// ddm_pkg.sv
// Sizes, formats and constants of the demodulator
// ---------------------------------------------------------------------------

package ddm_pkg;

  // Array and loop sizes
  localparam int LANES      = 2;
  localparam int RX         = 8;
  localparam int TX         = 4;
  localparam int CHIRPS     = 64;
  localparam int HYPS       = 64;
  localparam int TX_PER_LANE = TX / LANES;

  // Number formats
  localparam int SAMPLE_W   = 16;
  localparam int ROT_W      = 17;
  localparam int TWIDDLE_W  = 16;
  localparam int TWIDDLE_Q  = 14;
  localparam int FACTOR_W   = 12;
  localparam int ACC_W      = 36;
  localparam int CHAN_SHIFT = 10;
  localparam int CHAN_W     = 24;
  localparam int NRG_W      = 48;
  localparam int SUM_W      = 51;
  localparam int RANGE_W    = 10;
  localparam int TOTAL_W    = 62;

  // Scan chains
  localparam int RX_CHAINS  = 4;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_W     = RX * RX_CHAINS + TOP_CHAINS;

  // Register ring
  localparam logic [3:0] RING_NODE_ID = 4'h1;
  localparam int         RING_DELAY   = 16;

endpackage
