// ============================================================================
// gemm_engine.sv -- FP8 GEMM engine, control top
// ============================================================================

module gemm_engine
  import gemm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Command and responses
  input  logic         cmd_valid,
  input  logic [63:0]  cmd_data,
  output logic         cmd_ready,
  output logic         rsp_valid,
  output logic [63:0]  rsp_data,
  input  logic         rsp_ready,

  // Operand streams
  input  logic         a_valid,
  input  logic [511:0] a_data,
  output logic         a_ready,
  input  logic         b_valid,
  input  logic [511:0] b_data,
  output logic         b_ready,

  // Bank writes
  output logic [7:0]   wr_valid,
  output logic [95:0]  wr_addr,
  output logic [511:0] wr_data,
  input  logic [7:0]   wr_ready,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic        port_rst_n;
  logic        engine_rst_n;
  logic        array_rst_n;
  logic        array_ready;
  logic        job_valid;
  logic        job_ready;
  job_t        job;
  logic        job_done_valid;
  logic        job_done_ready;
  logic [1:0]  job_done_ctx;
  logic [31:0] job_done_amax;

  gemm_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_ready      (rsp_ready),
    .port_rst_n     (port_rst_n),
    .engine_rst_n   (engine_rst_n),
    .array_rst_n    (array_rst_n),
    .array_ready    (array_ready),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job            (job),
    .job_done_valid (job_done_valid),
    .job_done_ready (job_done_ready),
    .job_done_ctx   (job_done_ctx),
    .job_done_amax  (job_done_amax)
  );

  // ---------------------------------------------------------------------------
  // Issue and feeders
  // ---------------------------------------------------------------------------

  // The reset port register closes every port in the cycle after rst_n is
  // first sampled low, two cycles before the stretched reset reaches the
  // units, so that no transfer is taken by logic that is about to reset.
  logic stream_open;

  assign stream_open = array_ready && port_rst_n;

  logic                      a_beat_taken;
  logic                      b_beat_taken;
  logic                      a_accept_open;
  logic                      b_accept_open;
  logic                      a_holds_one;
  logic                      a_holds_two;
  logic                      b_holds_one;
  logic                      b_holds_two;
  logic                      beat_pop;
  logic [SLICES_BEAT-1:0]    slice_select;
  logic [CTRL_W-1:0]         slice_ctrl;
  logic                      room_ok;
  logic                      room_take;
  logic                      pair_push;
  pair_desc_t                pair_desc;
  logic [3:0][LANE_OP_W-1:0] feed_row_data;
  logic [3:0][CTRL_W-1:0]    feed_row_ctrl;
  logic [3:0]                feed_row_rst_n;
  logic [3:0][LANE_OP_W-1:0] feed_column_data;

  gemm_issue u_issue (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .test_mode     (test_mode),
    .job_valid     (job_valid),
    .job           (job),
    .job_ready     (job_ready),
    .a_beat_taken  (a_beat_taken),
    .b_beat_taken  (b_beat_taken),
    .a_accept_open (a_accept_open),
    .b_accept_open (b_accept_open),
    .a_holds_one   (a_holds_one),
    .a_holds_two   (a_holds_two),
    .b_holds_one   (b_holds_one),
    .b_holds_two   (b_holds_two),
    .beat_pop      (beat_pop),
    .slice_select  (slice_select),
    .slice_ctrl    (slice_ctrl),
    .room_ok       (room_ok),
    .room_take     (room_take),
    .pair_push     (pair_push),
    .pair_desc     (pair_desc)
  );

  gemm_feed_a u_feed_a (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .test_mode    (test_mode),
    .a_valid      (a_valid),
    .a_data       (a_data),
    .a_ready      (a_ready),
    .accept_open  (a_accept_open),
    .array_ready  (stream_open),
    .beat_taken   (a_beat_taken),
    .holds_one    (a_holds_one),
    .holds_two    (a_holds_two),
    .beat_pop     (beat_pop),
    .slice_select (slice_select),
    .slice_ctrl   (slice_ctrl),
    .array_rst_n  (array_rst_n),
    .row_data     (feed_row_data),
    .row_ctrl     (feed_row_ctrl),
    .row_rst_n    (feed_row_rst_n)
  );

  gemm_feed_b u_feed_b (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .test_mode    (test_mode),
    .b_valid      (b_valid),
    .b_data       (b_data),
    .b_ready      (b_ready),
    .accept_open  (b_accept_open),
    .array_ready  (stream_open),
    .beat_taken   (b_beat_taken),
    .holds_one    (b_holds_one),
    .holds_two    (b_holds_two),
    .beat_pop     (beat_pop),
    .slice_select (slice_select),
    .column_data  (feed_column_data)
  );

  // ---------------------------------------------------------------------------
  // Output path
  // ---------------------------------------------------------------------------

  logic [3:0]   drain_valid;
  logic [255:0] drain_data;
  logic [7:0]   bank_valid;
  logic [7:0]   bank_ready;

  assign wr_valid   = bank_valid & {8{port_rst_n}};
  assign bank_ready = wr_ready & {8{port_rst_n}};

  gemm_output u_output (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .test_mode      (test_mode),
    .drain_enable   (array_ready),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .pair_push      (pair_push),
    .pair_desc      (pair_desc),
    .room_ok        (room_ok),
    .room_take      (room_take),
    .job_done_valid (job_done_valid),
    .job_done_ready (job_done_ready),
    .job_done_ctx   (job_done_ctx),
    .job_done_amax  (job_done_amax),
    .wr_valid       (bank_valid),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_ready       (bank_ready)
  );

  // ---------------------------------------------------------------------------
  // Array hops
  // ---------------------------------------------------------------------------

  // Entering tile (r, c): A from the west, B from the north
  logic [LANE_OP_W-1:0] a_hop_data      [4][4];
  logic [CTRL_W-1:0]    a_hop_ctrl      [4][4];
  logic                 rst_hop_n       [4][4];
  logic [LANE_OP_W-1:0] b_hop_data      [4][4];

  // Leaving tile (r, c) to the north
  logic [63:0]          drain_hop_data  [4][4];
  logic                 drain_hop_valid [4][4];
  logic [3:0]           scan_hop        [4][4];

  for (genvar row = 0; row < 4; row++) begin : g_west
    assign a_hop_data[row][0] = feed_row_data[row];
    assign a_hop_ctrl[row][0] = feed_row_ctrl[row];
    assign rst_hop_n[row][0]  = feed_row_rst_n[row];
  end

  for (genvar column = 0; column < 4; column++) begin : g_edges
    assign b_hop_data[0][column]       = feed_column_data[column];
    assign drain_valid[column]         = drain_hop_valid[0][column];
    assign drain_data[64*column +: 64] = drain_hop_data[0][column];
    assign scan_out[4*column +: 4]     = scan_hop[3][column];
  end

  // The top's own chains are stitched in the layout
  assign scan_out[19:16] = 4'd0;

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------

  // East and south edge outputs open, south drain inputs tied low
  gemm_tile u_tile_0_0 (
    .clk             (clk),
    .rst_in_n        (rst_hop_n[0][0]),
    .rst_out_n       (rst_hop_n[0][1]),
    .a_in_data       (a_hop_data[0][0]),
    .a_in_ctrl       (a_hop_ctrl[0][0]),
    .a_out_data      (a_hop_data[0][1]),
    .a_out_ctrl      (a_hop_ctrl[0][1]),
    .b_in_data       (b_hop_data[0][0]),
    .b_out_data      (b_hop_data[1][0]),
    .drain_in_data   (drain_hop_data[1][0]),
    .drain_in_valid  (drain_hop_valid[1][0]),
    .drain_out_data  (drain_hop_data[0][0]),
    .drain_out_valid (drain_hop_valid[0][0]),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_hop[0][0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .tile_row        (2'd0)
  );

  gemm_tile u_tile_0_1 (
    .clk             (clk),
    .rst_in_n        (rst_hop_n[0][1]),
    .rst_out_n       (rst_hop_n[0][2]),
    .a_in_data       (a_hop_data[0][1]),
    .a_in_ctrl       (a_hop_ctrl[0][1]),
    .a_out_data      (a_hop_data[0][2]),
    .a_out_ctrl      (a_hop_ctrl[0][2]),
    .b_in_data       (b_hop_data[0][1]),
    .b_out_data      (b_hop_data[1][1]),
    .drain_in_data   (drain_hop_data[1][1]),
    .drain_in_valid  (drain_hop_valid[1][1]),
    .drain_out_data  (drain_hop_data[0][1]),
    .drain_out_valid (drain_hop_valid[0][1]),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_hop[0][1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .tile_row        (2'd0)
  );

  gemm_tile u_tile_0_2 (
    .clk             (clk),
    .rst_in_n        (rst_hop_n[0][2]),
    .rst_out_n       (rst_hop_n[0][3]),
    .a_in_data       (a_hop_data[0][2]),
    .a_in_ctrl       (a_hop_ctrl[0][2]),
    .a_out_data      (a_hop_data[0][3]),
    .a_out_ctrl      (a_hop_ctrl[0][3]),
    .b_in_data       (b_hop_data[0][2]),
    .b_out_data      (b_hop_data[1][2]),
    .drain_in_data   (drain_hop_data[1][2]),
    .drain_in_valid  (drain_hop_valid[1][2]),
    .drain_out_data  (drain_hop_data[0][2]),
    .drain_out_valid (drain_hop_valid[0][2]),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_hop[0][2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .tile_row        (2'd0)
  );

  gemm_tile u_tile_0_3 (
    .clk             (clk),
    .rst_in_n        (rst_hop_n[0][3]),
    .rst_out_n       (),
    .a_in_data       (a_hop_data[0][3]),
    .a_in_ctrl       (a_hop_ctrl[0][3]),
    .a_out_data      (),
    .a_out_ctrl      (),
    .b_in_data       (b_hop_data[0][3]),
    .b_out_data      (b_hop_data[1][3]),
    .drain_in_data   (drain_hop_data[1][3]),
    .drain_in_valid  (drain_hop_valid[1][3]),
    .drain_out_data  (drain_hop_data[0][3]),
    .drain_out_valid (drain_hop_valid[0][3]),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_hop[0][3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .tile_row        (2'd0)
  );

  gemm_tile u_tile_1_0 (
    .clk             (clk),
    .rst_in_n        (rst_hop_n[1][0]),
    .rst_out_n       (rst_hop_n[1][1]),
    .a_in_data       (a_hop_data[1][0]),
    .a_in_ctrl       (a_hop_ctrl[1][0]),
    .a_out_data      (a_hop_data[1][1]),
    .a_out_ctrl      (a_hop_ctrl[1][1]),
    .b_in_data       (b_hop_data[1][0]),
    .b_out_data      (b_hop_data[2][0]),
    .drain_in_data   (drain_hop_data[2][0]),
    .drain_in_valid  (drain_hop_valid[2][0]),
    .drain_out_data  (drain_hop_data[1][0]),
    .drain_out_valid (drain_hop_valid[1][0]),
    .scan_in         (scan_hop[0][0]),
    .scan_out        (scan_hop[1][0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .tile_row        (2'd1)
  );

  gemm_tile u_tile_1_1 (
    .clk             (clk),
    .rst_in_n        (rst_hop_n[1][1]),
    .rst_out_n       (rst_hop_n[1][2]),
    .a_in_data       (a_hop_data[1][1]),
    .a_in_ctrl       (a_hop_ctrl[1][1]),
    .a_out_data      (a_hop_data[1][2]),
    .a_out_ctrl      (a_hop_ctrl[1][2]),
    .b_in_data       (b_hop_data[1][1]),
    .b_out_data      (b_hop_data[2][1]),
    .drain_in_data   (drain_hop_data[2][1]),
    .drain_in_valid  (drain_hop_valid[2][1]),
    .drain_out_data  (drain_hop_data[1][1]),
    .drain_out_valid (drain_hop_valid[1][1]),
    .scan_in         (scan_hop[0][1]),
    .scan_out        (scan_hop[1][1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .tile_row        (2'd1)
  );

  gemm_tile u_tile_1_2 (
    .clk             (clk),
    .rst_in_n        (rst_hop_n[1][2]),
    .rst_out_n       (rst_hop_n[1][3]),
    .a_in_data       (a_hop_data[1][2]),
    .a_in_ctrl       (a_hop_ctrl[1][2]),
    .a_out_data      (a_hop_data[1][3]),
    .a_out_ctrl      (a_hop_ctrl[1][3]),
    .b_in_data       (b_hop_data[1][2]),
    .b_out_data      (b_hop_data[2][2]),
    .drain_in_data   (drain_hop_data[2][2]),
    .drain_in_valid  (drain_hop_valid[2][2]),
    .drain_out_data  (drain_hop_data[1][2]),
    .drain_out_valid (drain_hop_valid[1][2]),
    .scan_in         (scan_hop[0][2]),
    .scan_out        (scan_hop[1][2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .tile_row        (2'd1)
  );

  gemm_tile u_tile_1_3 (
    .clk             (clk),
    .rst_in_n        (rst_hop_n[1][3]),
    .rst_out_n       (),
    .a_in_data       (a_hop_data[1][3]),
    .a_in_ctrl       (a_hop_ctrl[1][3]),
    .a_out_data      (),
    .a_out_ctrl      (),
    .b_in_data       (b_hop_data[1][3]),
    .b_out_data      (b_hop_data[2][3]),
    .drain_in_data   (drain_hop_data[2][3]),
    .drain_in_valid  (drain_hop_valid[2][3]),
    .drain_out_data  (drain_hop_data[1][3]),
    .drain_out_valid (drain_hop_valid[1][3]),
    .scan_in         (scan_hop[0][3]),
    .scan_out        (scan_hop[1][3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .tile_row        (2'd1)
  );

  gemm_tile u_tile_2_0 (
    .clk             (clk),
    .rst_in_n        (rst_hop_n[2][0]),
    .rst_out_n       (rst_hop_n[2][1]),
    .a_in_data       (a_hop_data[2][0]),
    .a_in_ctrl       (a_hop_ctrl[2][0]),
    .a_out_data      (a_hop_data[2][1]),
    .a_out_ctrl      (a_hop_ctrl[2][1]),
    .b_in_data       (b_hop_data[2][0]),
    .b_out_data      (b_hop_data[3][0]),
    .drain_in_data   (drain_hop_data[3][0]),
    .drain_in_valid  (drain_hop_valid[3][0]),
    .drain_out_data  (drain_hop_data[2][0]),
    .drain_out_valid (drain_hop_valid[2][0]),
    .scan_in         (scan_hop[1][0]),
    .scan_out        (scan_hop[2][0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .tile_row        (2'd2)
  );

  gemm_tile u_tile_2_1 (
    .clk             (clk),
    .rst_in_n        (rst_hop_n[2][1]),
    .rst_out_n       (rst_hop_n[2][2]),
    .a_in_data       (a_hop_data[2][1]),
    .a_in_ctrl       (a_hop_ctrl[2][1]),
    .a_out_data      (a_hop_data[2][2]),
    .a_out_ctrl      (a_hop_ctrl[2][2]),
    .b_in_data       (b_hop_data[2][1]),
    .b_out_data      (b_hop_data[3][1]),
    .drain_in_data   (drain_hop_data[3][1]),
    .drain_in_valid  (drain_hop_valid[3][1]),
    .drain_out_data  (drain_hop_data[2][1]),
    .drain_out_valid (drain_hop_valid[2][1]),
    .scan_in         (scan_hop[1][1]),
    .scan_out        (scan_hop[2][1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .tile_row        (2'd2)
  );

  gemm_tile u_tile_2_2 (
    .clk             (clk),
    .rst_in_n        (rst_hop_n[2][2]),
    .rst_out_n       (rst_hop_n[2][3]),
    .a_in_data       (a_hop_data[2][2]),
    .a_in_ctrl       (a_hop_ctrl[2][2]),
    .a_out_data      (a_hop_data[2][3]),
    .a_out_ctrl      (a_hop_ctrl[2][3]),
    .b_in_data       (b_hop_data[2][2]),
    .b_out_data      (b_hop_data[3][2]),
    .drain_in_data   (drain_hop_data[3][2]),
    .drain_in_valid  (drain_hop_valid[3][2]),
    .drain_out_data  (drain_hop_data[2][2]),
    .drain_out_valid (drain_hop_valid[2][2]),
    .scan_in         (scan_hop[1][2]),
    .scan_out        (scan_hop[2][2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .tile_row        (2'd2)
  );

  gemm_tile u_tile_2_3 (
    .clk             (clk),
    .rst_in_n        (rst_hop_n[2][3]),
    .rst_out_n       (),
    .a_in_data       (a_hop_data[2][3]),
    .a_in_ctrl       (a_hop_ctrl[2][3]),
    .a_out_data      (),
    .a_out_ctrl      (),
    .b_in_data       (b_hop_data[2][3]),
    .b_out_data      (b_hop_data[3][3]),
    .drain_in_data   (drain_hop_data[3][3]),
    .drain_in_valid  (drain_hop_valid[3][3]),
    .drain_out_data  (drain_hop_data[2][3]),
    .drain_out_valid (drain_hop_valid[2][3]),
    .scan_in         (scan_hop[1][3]),
    .scan_out        (scan_hop[2][3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .tile_row        (2'd2)
  );

  gemm_tile u_tile_3_0 (
    .clk             (clk),
    .rst_in_n        (rst_hop_n[3][0]),
    .rst_out_n       (rst_hop_n[3][1]),
    .a_in_data       (a_hop_data[3][0]),
    .a_in_ctrl       (a_hop_ctrl[3][0]),
    .a_out_data      (a_hop_data[3][1]),
    .a_out_ctrl      (a_hop_ctrl[3][1]),
    .b_in_data       (b_hop_data[3][0]),
    .b_out_data      (),
    .drain_in_data   (64'd0),
    .drain_in_valid  (1'b0),
    .drain_out_data  (drain_hop_data[3][0]),
    .drain_out_valid (drain_hop_valid[3][0]),
    .scan_in         (scan_hop[2][0]),
    .scan_out        (scan_hop[3][0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .tile_row        (2'd3)
  );

  gemm_tile u_tile_3_1 (
    .clk             (clk),
    .rst_in_n        (rst_hop_n[3][1]),
    .rst_out_n       (rst_hop_n[3][2]),
    .a_in_data       (a_hop_data[3][1]),
    .a_in_ctrl       (a_hop_ctrl[3][1]),
    .a_out_data      (a_hop_data[3][2]),
    .a_out_ctrl      (a_hop_ctrl[3][2]),
    .b_in_data       (b_hop_data[3][1]),
    .b_out_data      (),
    .drain_in_data   (64'd0),
    .drain_in_valid  (1'b0),
    .drain_out_data  (drain_hop_data[3][1]),
    .drain_out_valid (drain_hop_valid[3][1]),
    .scan_in         (scan_hop[2][1]),
    .scan_out        (scan_hop[3][1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .tile_row        (2'd3)
  );

  gemm_tile u_tile_3_2 (
    .clk             (clk),
    .rst_in_n        (rst_hop_n[3][2]),
    .rst_out_n       (rst_hop_n[3][3]),
    .a_in_data       (a_hop_data[3][2]),
    .a_in_ctrl       (a_hop_ctrl[3][2]),
    .a_out_data      (a_hop_data[3][3]),
    .a_out_ctrl      (a_hop_ctrl[3][3]),
    .b_in_data       (b_hop_data[3][2]),
    .b_out_data      (),
    .drain_in_data   (64'd0),
    .drain_in_valid  (1'b0),
    .drain_out_data  (drain_hop_data[3][2]),
    .drain_out_valid (drain_hop_valid[3][2]),
    .scan_in         (scan_hop[2][2]),
    .scan_out        (scan_hop[3][2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .tile_row        (2'd3)
  );

  gemm_tile u_tile_3_3 (
    .clk             (clk),
    .rst_in_n        (rst_hop_n[3][3]),
    .rst_out_n       (),
    .a_in_data       (a_hop_data[3][3]),
    .a_in_ctrl       (a_hop_ctrl[3][3]),
    .a_out_data      (),
    .a_out_ctrl      (),
    .b_in_data       (b_hop_data[3][3]),
    .b_out_data      (),
    .drain_in_data   (64'd0),
    .drain_in_valid  (1'b0),
    .drain_out_data  (drain_hop_data[3][3]),
    .drain_out_valid (drain_hop_valid[3][3]),
    .scan_in         (scan_hop[2][3]),
    .scan_out        (scan_hop[3][3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .tile_row        (2'd3)
  );

endmodule
