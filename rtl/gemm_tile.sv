// ============================================================================
// gemm_tile.sv -- 2x2 lane tile with pin registers and drain
// ============================================================================

module gemm_tile
  import gemm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_in_n,
  output logic                 rst_out_n,

  input  logic [LANE_OP_W-1:0] a_in_data,
  input  logic [CTRL_W-1:0]    a_in_ctrl,
  output logic [LANE_OP_W-1:0] a_out_data,
  output logic [CTRL_W-1:0]    a_out_ctrl,

  input  logic [LANE_OP_W-1:0] b_in_data,
  output logic [LANE_OP_W-1:0] b_out_data,

  input  logic [63:0]          drain_in_data,
  input  logic                 drain_in_valid,
  output logic [63:0]          drain_out_data,
  output logic                 drain_out_valid,

  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [1:0]           tile_row
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // The registered reset resets this tile and goes on to the east neighbour
  logic rst_n;

  always_ff @(posedge clk)
    rst_n <= rst_in_n;

  assign rst_out_n = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      a_out_ctrl <= '0;
    else
      a_out_ctrl <= a_in_ctrl;
  end

  // B belongs to the slice whose A control arrives in the same cycle, so
  // both operands load on the valid bit at the west pins.
  logic operand_clk;

  gemm_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (a_in_ctrl[CTRL_VALID]),
    .test_mode (test_mode),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_out_data <= a_in_data;
    b_out_data <= b_in_data;
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [1:0][1:0]       capture;
  logic [1:0][1:0][1:0][31:0] shadow;

  for (genvar row = 0; row < 2; row++) begin : gen_row
    for (genvar column = 0; column < 2; column++) begin : gen_column
      gemm_lane u_lane (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .valid     (a_out_ctrl[CTRL_VALID]),
        .block     (a_out_ctrl[CTRL_BLOCK]),
        .first     (a_out_ctrl[CTRL_FIRST]),
        .last      (a_out_ctrl[CTRL_LAST]),
        .a_format  (a_out_ctrl[CTRL_AFMT]),
        .b_format  (a_out_ctrl[CTRL_BFMT]),
        .a_data    (a_out_data[row*8*K +: 8*K]),
        .b_data    (b_out_data[column*8*K +: 8*K]),
        .capture   (capture[row][column]),
        .shadow    (shadow[row][column])
      );
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  // Words in row order, block 0 first, lane column 0 in the low half
  logic [3:0][63:0] drain_words;

  for (genvar row = 0; row < 2; row++) begin : gen_word
    for (genvar b = 0; b < 2; b++) begin : gen_block
      assign drain_words[2*row + b] = {shadow[row][1][b], shadow[row][0][b]};
    end
  end

  // Every lane captures in the same cycle, so lane (0, 0) starts the schedule
  gemm_tile_drain u_drain (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .tile_row        (tile_row),
    .capture         (capture[0][0]),
    .words           (drain_words),
    .drain_in_data   (drain_in_data),
    .drain_in_valid  (drain_in_valid),
    .drain_out_data  (drain_out_data),
    .drain_out_valid (drain_out_valid)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the layout, where every flop becomes a scan flop
  assign scan_out = '0;

endmodule
