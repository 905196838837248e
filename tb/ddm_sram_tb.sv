// ---------------------------------------------------------------------------
// ddm_sram_tb.sv
// Unit test of the three SRAM wrappers
// ---------------------------------------------------------------------------

module ddm_sram_tb;

  localparam int RANDOM_CYCLES = 4000;

  logic clk = 1'b0;
  int   errors = 0;
  longint unsigned random_state = 64'h1234_5678_9ABC_DEF1;

  always #0.5 clk = ~clk;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic logic [63:0] random_word();
    random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return random_state ^ (random_state << 17);
  endfunction

  // =========================================================================
  // Wrappers and their stimulus
  // =========================================================================

  logic        small_ce   = 1'b0;
  logic        small_we   = 1'b0;
  logic [5:0]  small_addr = '0;
  logic [27:0] small_wdata = '0;
  logic [27:0] small_rdata;

  logic        stage_ce   = 1'b0;
  logic        stage_we   = 1'b0;
  logic [6:0]  stage_addr = '0;
  logic [63:0] stage_wdata = '0;
  logic [63:0] stage_rdata;

  logic        result_ce  = 1'b0;
  logic        result_we  = 1'b0;
  logic [7:0]  result_addr = '0;
  logic [63:0] result_wdata = '0;
  logic [63:0] result_rdata;

  ddm_sram_64x28 u_sram_64x28 (
    .clk   (clk),
    .ce    (small_ce),
    .we    (small_we),
    .addr  (small_addr),
    .wdata (small_wdata),
    .rdata (small_rdata)
  );

  ddm_sram_128x64 u_sram_128x64 (
    .clk   (clk),
    .ce    (stage_ce),
    .we    (stage_we),
    .addr  (stage_addr),
    .wdata (stage_wdata),
    .rdata (stage_rdata)
  );

  ddm_sram_256x64 u_sram_256x64 (
    .clk   (clk),
    .ce    (result_ce),
    .we    (result_we),
    .addr  (result_addr),
    .wdata (result_wdata),
    .rdata (result_rdata)
  );

  // =========================================================================
  // Reference contents and expected read data
  // =========================================================================

  logic [63:0] model   [0:2][0:255];
  bit          written [0:2][0:255];
  logic [63:0] expected [0:2];
  bit          expected_valid [0:2] = '{1'b0, 1'b0, 1'b0};
  int          reads [0:2] = '{0, 0, 0};

  // Applies one cycle to memory k and updates the reference at the edge
  task automatic access(input int k, input bit ce, input bit we, input int address, input logic [63:0] data);
    case (k)
      0: begin
        small_ce = ce; small_we = we; small_addr = 6'(address); small_wdata = data[27:0];
      end
      1: begin
        stage_ce = ce; stage_we = we; stage_addr = 7'(address); stage_wdata = data;
      end
      default: begin
        result_ce = ce; result_we = we; result_addr = 8'(address); result_wdata = data;
      end
    endcase
  endtask

  function automatic logic [63:0] read_port(input int k);
    case (k)
      0:       return {36'b0, small_rdata};
      1:       return stage_rdata;
      default: return result_rdata;
    endcase
  endfunction

  function automatic logic [63:0] width_mask(input int k);
    return (k == 0) ? 64'h0000_0000_0FFF_FFFF : 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  // Read data is checked after every edge: it changes only after a read
  always @(posedge clk) begin
    bit          ce [0:2];
    bit          we [0:2];
    int          address [0:2];
    logic [63:0] data [0:2];
    ce      = '{small_ce, stage_ce, result_ce};
    we      = '{small_we, stage_we, result_we};
    address = '{int'(small_addr), int'(stage_addr), int'(result_addr)};
    data    = '{{36'b0, small_wdata}, stage_wdata, result_wdata};
    for (int k = 0; k < 3; k++) begin
      if (ce[k] && !we[k]) begin
        if (written[k][address[k]]) begin
          expected[k]       = model[k][address[k]];
          expected_valid[k] = 1'b1;
        end else begin
          expected_valid[k] = 1'b0;
        end
        reads[k]++;
      end
      if (ce[k] && we[k]) begin
        model[k][address[k]]   = data[k] & width_mask(k);
        written[k][address[k]] = 1'b1;
      end
    end
    #0.1;
    for (int k = 0; k < 3; k++)
      if (expected_valid[k] && read_port(k) !== expected[k])
        fail($sformatf("memory %0d reads %h, expected %h", k, read_port(k), expected[k]));
  end

  // =========================================================================
  // Sequences
  // =========================================================================

  task automatic fill_and_read(input int k, input int words);
    for (int address = 0; address < words; address++) begin
      @(negedge clk);
      access(k, 1'b1, 1'b1, address, random_word());
    end
    for (int address = 0; address < words; address++) begin
      @(negedge clk);
      access(k, 1'b1, 1'b0, address, random_word());
    end
    @(negedge clk);
    access(k, 1'b0, 1'b0, 0, random_word());
  endtask

  // Overwrites every fifth word, then reads each word back with idle and
  // write cycles between, during which the read data must hold
  task automatic overwrite_and_hold(input int k, input int words);
    for (int address = 0; address < words; address += 5) begin
      @(negedge clk);
      access(k, 1'b1, 1'b1, address, random_word());
    end
    for (int address = words - 1; address >= 0; address -= 3) begin
      @(negedge clk);
      access(k, 1'b1, 1'b0, address, random_word());
      @(negedge clk);
      access(k, 1'b0, 1'b0, (address + 1) % words, random_word());
      @(negedge clk);
      access(k, 1'b0, 1'b1, (address + 2) % words, random_word());
      @(negedge clk);
      access(k, 1'b1, 1'b1, (address + 7) % words, random_word());
    end
    @(negedge clk);
    access(k, 1'b0, 1'b0, 0, random_word());
  endtask

  task automatic random_cycles(input int k, input int words);
    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      logic [63:0] choice;
      choice = random_word();
      @(negedge clk);
      access(k, choice[0] | choice[1], choice[2] & choice[3], int'(choice[15:8]) % words, random_word());
    end
    @(negedge clk);
    access(k, 1'b0, 1'b0, 0, random_word());
  endtask

  initial begin
    int words [0:2];
    words = '{64, 128, 256};
    for (int k = 0; k < 3; k++)
      for (int address = 0; address < 256; address++)
        written[k][address] = 1'b0;

    for (int k = 0; k < 3; k++) begin
      fill_and_read(k, words[k]);
      overwrite_and_hold(k, words[k]);
      random_cycles(k, words[k]);
    end
    repeat (4) @(negedge clk);

    for (int k = 0; k < 3; k++)
      if (reads[k] < words[k])
        fail($sformatf("memory %0d saw only %0d reads", k, reads[k]));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
