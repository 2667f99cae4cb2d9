// ============================================================================
// gemm_lane_compress.sv -- carry-save tree down to two rows
// ============================================================================

module gemm_lane_compress #(
  parameter int ROWS  = 6,
  parameter int WIDTH = 30
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int REST   = ROWS - 3 * GROUPS;
  localparam int NEXT   = 2 * GROUPS + REST;

  if (ROWS <= 2) begin : gen_done
    assign sum   = rows[0];
    assign carry = ROWS == 2 ? rows[ROWS-1] : '0;
  end else begin : gen_level
    logic [NEXT-1:0][WIDTH-1:0] next_rows;

    // Full adders on every group of three rows, top carries dropped
    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-1:0] majority;

      assign x        = rows[3*g];
      assign y        = rows[3*g+1];
      assign z        = rows[3*g+2];
      assign majority = (x & y) | (x & z) | (y & z);

      assign next_rows[2*g]   = x ^ y ^ z;
      assign next_rows[2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 0; r < REST; r++) begin : gen_rest
      assign next_rows[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    gemm_lane_compress #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
