// ---------------------------------------------------------------------------
// ddm_csa_tree.sv
// Carry-save reduction of rows to two
// ---------------------------------------------------------------------------

module ddm_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // One level of 3:2 counters per instance, modulo 2^WIDTH
  localparam int GROUPS = ROWS / 3;
  localparam int NEXT   = ROWS - GROUPS;

  if (ROWS == 2) begin : g_done
    assign sum   = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] reduced;

    for (genvar g = 0; g < GROUPS; g++) begin : g_counter
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a              = rows[3*g];
      assign b              = rows[3*g+1];
      assign c              = rows[3*g+2];
      assign majority       = (a[WIDTH-2:0] & b[WIDTH-2:0]) |
                              (a[WIDTH-2:0] & c[WIDTH-2:0]) |
                              (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign reduced[2*g]   = a ^ b ^ c;
      assign reduced[2*g+1] = {majority, 1'b0};
    end

    for (genvar p = 0; p < ROWS % 3; p++) begin : g_pass
      assign reduced[2*GROUPS+p] = rows[3*GROUPS+p];
    end

    ddm_csa_tree #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (reduced),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
