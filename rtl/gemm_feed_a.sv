// ============================================================================
// gemm_feed_a.sv -- A operand feeder and row skew, west arm
// ============================================================================

module gemm_feed_a
  import gemm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // A stream
  input  logic                      a_valid,
  input  logic [511:0]              a_data,
  output logic                      a_ready,

  // Issue
  input  logic                      accept_open,
  input  logic                      array_ready,
  output logic                      beat_taken,
  output logic                      holds_one,
  output logic                      holds_two,
  input  logic                      beat_pop,
  input  logic [SLICES_BEAT-1:0]    slice_select,
  input  logic [CTRL_W-1:0]         slice_ctrl,

  // Tile rows
  input  logic                      array_rst_n,
  output logic [3:0][LANE_OP_W-1:0] row_data,
  output logic [3:0][CTRL_W-1:0]    row_ctrl,
  output logic [3:0]                row_rst_n
);

  logic [SLICE_W-1:0] slice_q;

  gemm_feed_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .in_valid     (a_valid),
    .in_data      (a_data),
    .in_ready     (a_ready),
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
  // Control and reset skew
  // ---------------------------------------------------------------------------

  // Stage r feeds tile row r. The array reset takes the same stages, so tile
  // row r leaves reset r cycles after row 0, in step with its operands.
  logic [3:0][CTRL_W-1:0] ctrl_stage;
  logic [3:0]             rst_stage;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ctrl_stage <= '0;
    else
      ctrl_stage <= {ctrl_stage[2:0], slice_ctrl};
  end

  always_ff @(posedge clk)
    rst_stage <= {rst_stage[2:0], array_rst_n};

  assign row_ctrl  = ctrl_stage;
  assign row_rst_n = rst_stage;

  // ---------------------------------------------------------------------------
  // Data skew
  // ---------------------------------------------------------------------------

  // Row r carries slice rows 2r and 2r+1 and is delayed r cycles
  assign row_data[0] = slice_q[0 +: LANE_OP_W];

  for (genvar row = 1; row < 4; row++) begin : g_row
    logic [row-1:0][LANE_OP_W-1:0] delay_q;

    if (row == 1) begin : g_one
      always_ff @(posedge clk)
        delay_q <= slice_q[row*LANE_OP_W +: LANE_OP_W];
    end else begin : g_more
      always_ff @(posedge clk)
        delay_q <= {delay_q[row-2:0], slice_q[row*LANE_OP_W +: LANE_OP_W]};
    end

    assign row_data[row] = delay_q[row-1];
  end

endmodule
