// ---------------------------------------------------------------------------
// ddm_ring_node.sv
// Register ring node and its crossing to the core
// ---------------------------------------------------------------------------

module ddm_ring_node
  import ddm_pkg::*;
(
  // Ring domain
  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  logic        core_rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // Core domain
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        ring_rst_core_n,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic [1:0]  access_status
);

  localparam int         LINE         = RING_DELAY - 1;
  localparam logic [3:0] OP_READ      = 4'h1;
  localparam logic [3:0] OP_WRITE     = 4'h2;
  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_RESET = 2'd3;

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------

  // The pin registers, the line and the output registers make RING_DELAY
  // stages, so every byte leaves RING_DELAY cycles after it arrived
  logic [LINE-1:0] line_valid;
  logic [7:0]      line_data [LINE];

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n)
      line_valid <= '0;
    else
      line_valid <= {line_valid[LINE-2:0], ring_in_valid};
  end

  always_ff @(posedge clk_ring) begin
    line_data[0] <= ring_in_data;
    for (int k = 1; k < LINE; k++)
      line_data[k] <= line_data[k-1];
  end

  // ---------------------------------------------------------------------------
  // Packet decode
  // ---------------------------------------------------------------------------

  // After a reset the node waits for a real low cycle at its input, so the
  // tail of a packet cut by the reset is never decoded
  logic       live;
  logic       armed;
  logic [3:0] run_length;
  logic [7:0] header;
  logic       decode;

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      live       <= 1'b0;
      armed      <= 1'b0;
      run_length <= 4'd0;
    end else begin
      live <= 1'b1;
      if (live && !line_valid[0])
        armed <= 1'b1;
      if (!line_valid[0])
        run_length <= 4'd0;
      else if (run_length != 4'd9)
        run_length <= run_length + 4'd1;
    end
  end

  // With stage 0 low after a run of eight, the header is in stage 8
  assign header = line_data[8];
  assign decode = armed && !line_valid[0] && run_length == 4'd8
               && header[7:4] == RING_NODE_ID
               && (header[3:0] == OP_READ || header[3:0] == OP_WRITE);

  // Request marker that travels with the header
  logic [LINE-1:9] tag;

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n)
      tag <= '0;
    else
      tag <= {tag[LINE-2:9], decode};
  end

  // ---------------------------------------------------------------------------
  // Crossing, ring side
  // ---------------------------------------------------------------------------

  // Four-phase handshake. The bundle is loaded at the decode and held while
  // the request is up, and the core side takes it after synchronizing the
  // request. Requests are at least nine cycles apart and a whole handshake
  // takes at most eight, so one bundle is enough.
  logic        cross_rst_n;
  logic        pending;
  logic        request;
  logic        acknowledge;
  logic        bundle_write;
  logic [15:0] bundle_address;
  logic [31:0] bundle_wdata;

  logic        push;
  logic [31:0] push_rdata;
  logic [1:0]  push_status;
  logic        push_replace;
  logic        core_acknowledge;

  assign cross_rst_n = ring_rst_n && core_rst_ring_n;

  ddm_sync u_acknowledge_sync (
    .clk   (clk_ring),
    .rst_n (cross_rst_n),
    .d     (core_acknowledge),
    .q     (acknowledge)
  );

  always_ff @(posedge clk_ring) begin
    if (decode) begin
      bundle_write   <= header[3:0] == OP_WRITE;
      bundle_address <= {line_data[7], line_data[6]};
      bundle_wdata   <= {line_data[5], line_data[4], line_data[3], line_data[2]};
    end
  end

  // An access while the core is in reset, or cut by a core reset, is
  // answered with the reset status
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (decode)
        pending <= 1'b1;
      if (request) begin
        if (!core_rst_ring_n || acknowledge)
          request <= 1'b0;
      end else if (pending) begin
        if (!core_rst_ring_n) begin
          pending <= 1'b0;
        end else if (!acknowledge) begin
          request <= 1'b1;
          pending <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    push         = 1'b0;
    push_rdata   = access_rdata;
    push_status  = access_status;
    push_replace = !bundle_write && access_status == STATUS_OK;
    if (request && !core_rst_ring_n) begin
      push         = 1'b1;
      push_status  = STATUS_RESET;
      push_replace = 1'b0;
    end else if (request && acknowledge) begin
      push = 1'b1;
    end else if (pending && !core_rst_ring_n) begin
      push         = 1'b1;
      push_status  = STATUS_RESET;
      push_replace = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Results, in request order
  // ---------------------------------------------------------------------------

  logic [31:0] result_rdata   [2];
  logic [1:0]  result_status  [2];
  logic        result_replace [2];
  logic        result_write;
  logic        result_read;
  logic [1:0]  result_count;
  logic        pop;

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      result_write <= 1'b0;
      result_read  <= 1'b0;
      result_count <= 2'd0;
    end else begin
      if (push)
        result_write <= !result_write;
      if (pop)
        result_read <= !result_read;
      if (push && !pop)
        result_count <= result_count + 2'd1;
      else if (pop && !push)
        result_count <= result_count - 2'd1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (push) begin
      result_rdata[result_write]   <= push_rdata;
      result_status[result_write]  <= push_status;
      result_replace[result_write] <= push_replace;
    end
  end

  // ---------------------------------------------------------------------------
  // Response in place of the request
  // ---------------------------------------------------------------------------

  logic        responding;
  logic [2:0]  response_byte;
  logic [7:0]  line_byte;
  logic [31:0] head_rdata;
  logic [7:0]  out_byte;

  assign line_byte  = line_data[LINE-1];
  assign head_rdata = result_rdata[result_read];
  assign pop        = responding && response_byte == 3'd7;

  always_comb begin
    out_byte = line_byte;
    if (tag[LINE-1]) begin
      out_byte = line_byte | 8'h08;
    end else if (responding) begin
      case (response_byte)
        3'd3:    out_byte = result_replace[result_read] ? head_rdata[31:24] : line_byte;
        3'd4:    out_byte = result_replace[result_read] ? head_rdata[23:16] : line_byte;
        3'd5:    out_byte = result_replace[result_read] ? head_rdata[15:8]  : line_byte;
        3'd6:    out_byte = result_replace[result_read] ? head_rdata[7:0]   : line_byte;
        3'd7:    out_byte = {6'd0, result_status[result_read]};
        default: out_byte = line_byte;
      endcase
    end
  end

  // The synchronized reset also gates the pin, so that no byte leaves at
  // the edge at which the reset reaches the registers
  logic out_valid_held;

  assign ring_out_valid = out_valid_held && ring_rst_n;

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      responding     <= 1'b0;
      response_byte  <= 3'd0;
      out_valid_held <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      if (tag[LINE-1]) begin
        responding    <= 1'b1;
        response_byte <= 3'd1;
      end else if (responding) begin
        response_byte <= response_byte + 3'd1;
        if (response_byte == 3'd7)
          responding <= 1'b0;
      end
      out_valid_held <= line_valid[LINE-1];
      ring_out_data  <= line_valid[LINE-1] ? out_byte : 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing, core side
  // ---------------------------------------------------------------------------

  // A ring reset drops the acknowledge but lets an access in progress finish
  logic       core_cross_rst_n;
  logic       core_request;
  logic       core_busy;
  logic [1:0] core_settle;
  logic       core_armed;

  assign core_cross_rst_n = core_rst_n && ring_rst_core_n;

  ddm_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (core_cross_rst_n),
    .d     (request),
    .q     (core_request)
  );

  // After a reset, take no request until the synchronizer has shown the
  // request low
  always_ff @(posedge clk_core) begin
    if (!core_cross_rst_n) begin
      core_settle <= 2'b00;
      core_armed  <= 1'b0;
    end else begin
      core_settle <= {core_settle[0], 1'b1};
      if (core_settle[1] && !core_request)
        core_armed <= 1'b1;
    end
  end

  assign access_start   = core_armed && core_request && !core_acknowledge && !core_busy;
  assign access_write   = bundle_write;
  assign access_address = bundle_address;
  assign access_wdata   = bundle_wdata;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_busy        <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      if (access_start)
        core_busy <= 1'b1;
      else if (access_done)
        core_busy <= 1'b0;

      if (!ring_rst_core_n || !core_request)
        core_acknowledge <= 1'b0;
      else if (core_busy && access_done)
        core_acknowledge <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge clk_ring) begin
    if (ring_rst_n) begin
      assert (!(decode && (pending || request)))
        else $error("ring request decoded while the crossing is busy");
      assert (!(push && result_count == 2'd2))
        else $error("ring result overflow");
      assert (!(responding && response_byte == 3'd3 && result_count == 2'd0))
        else $error("ring response without a result");
    end
  end

endmodule
