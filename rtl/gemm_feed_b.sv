// ============================================================================
// gemm_feed_b.sv -- B operand feeder and column skew, north arm
// ============================================================================

module gemm_feed_b
  import gemm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // B stream
  input  logic                      b_valid,
  input  logic [511:0]              b_data,
  output logic                      b_ready,

  // Issue
  input  logic                      accept_open,
  input  logic                      array_ready,
  output logic                      beat_taken,
  output logic                      holds_one,
  output logic                      holds_two,
  input  logic                      beat_pop,
  input  logic [SLICES_BEAT-1:0]    slice_select,

  // Tile columns
  output logic [3:0][LANE_OP_W-1:0] column_data
);

  logic [SLICE_W-1:0] slice_q;

  gemm_feed_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .in_valid     (b_valid),
    .in_data      (b_data),
    .in_ready     (b_ready),
    .accept_open  (accept_open),
    .array_ready  (array_ready),
    .beat_taken   (beat_taken),
    .holds_one    (holds_one),
    .holds_two    (holds_two),
    .beat_pop     (beat_pop),
    .slice_select (slice_select),
    .slice_q      (slice_q)
  );

  // ---------------------------------------------------------------------------
  // Column skew
  // ---------------------------------------------------------------------------

  // Column c carries slice columns 2c and 2c+1 and is delayed c cycles
  assign column_data[0] = slice_q[0 +: LANE_OP_W];

  for (genvar column = 1; column < 4; column++) begin : g_column
    logic [column-1:0][LANE_OP_W-1:0] delay_q;

    if (column == 1) begin : g_one
      always_ff @(posedge clk)
        delay_q <= slice_q[column*LANE_OP_W +: LANE_OP_W];
    end else begin : g_more
      always_ff @(posedge clk)
        delay_q <= {delay_q[column-2:0], slice_q[column*LANE_OP_W +: LANE_OP_W]};
    end

    assign column_data[column] = delay_q[column-1];
  end

endmodule
