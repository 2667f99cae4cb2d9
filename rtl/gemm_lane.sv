// ============================================================================
// gemm_lane.sv -- one output lane with two interleaved accumulators
// ============================================================================

module gemm_lane
  import gemm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              valid,
  input  logic              block,
  input  logic              first,
  input  logic              last,
  input  logic              a_format,
  input  logic              b_format,
  input  logic [8*K-1:0]    a_data,
  input  logic [8*K-1:0]    b_data,

  output logic              capture,
  output logic [1:0][31:0]  shadow
);

  logic        advance;
  logic [31:0] acc;
  logic [31:0] result;
  logic        result_fresh;
  logic        result_block;
  logic        result_last;

  gemm_lane_core u_core (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .valid        (valid),
    .block        (block),
    .first        (first),
    .last         (last),
    .a_format     (a_format),
    .b_format     (b_format),
    .a_data       (a_data),
    .b_data       (b_data),
    .advance      (advance),
    .acc          (acc),
    .result       (result),
    .result_fresh (result_fresh),
    .result_block (result_block),
    .result_last  (result_last)
  );

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  // The loop register and this one hold the two blocks between them. Both
  // move only with a step, so the blocks stay paired across gaps in the
  // stream, and the accumulator always holds the block whose step is next.
  logic acc_clk;

  gemm_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk)
    acc <= result;

  // ==========================================================================
  // Shadows
  // ==========================================================================

  // Loaded once, in the cycle after the last step of a block leaves loop
  // stage 1. The result stays in the loop register until the next step.
  logic [1:0]  shadow_load;
  logic [1:0]  shadow_clk;

  assign shadow_load[0] = result_fresh && result_last && !result_block;
  assign shadow_load[1] = result_fresh && result_last && result_block;
  assign capture        = shadow_load[0];

  for (genvar b = 0; b < 2; b++) begin : gen_shadow
    logic [31:0] value;

    gemm_clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (shadow_load[b]),
      .test_mode (test_mode),
      .gated_clk (shadow_clk[b])
    );

    always_ff @(posedge shadow_clk[b])
      value <= result;

    assign shadow[b] = value;
  end

endmodule
