// ============================================================================
// gemm_tile_drain.sv -- drain register and insertion schedule
// ============================================================================

module gemm_tile_drain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [1:0]       tile_row,

  input  logic             capture,
  input  logic [3:0][63:0] words,

  input  logic [63:0]      drain_in_data,
  input  logic             drain_in_valid,
  output logic [63:0]      drain_out_data,
  output logic             drain_out_valid
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Loaded with 2r + 4 as the block-0 shadows load, so that the own words
  // go out 2r + 1 to 2r + 4 cycles later, behind the words of the rows
  // further south and ahead of those of the next pair.
  logic [3:0] countdown;
  logic       insert;
  logic [1:0] word_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      countdown <= 4'd0;
    else if (capture)
      countdown <= {1'b0, tile_row, 1'b0} + 4'd4;
    else if (countdown != 4'd0)
      countdown <= countdown - 4'd1;
  end

  assign insert     = countdown != 4'd0 && countdown <= 4'd4;
  assign word_index = 2'(4'd4 - countdown);

  // ==========================================================================
  // Drain register
  // ==========================================================================

  logic drain_clk;

  gemm_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (insert || drain_in_valid),
    .test_mode (test_mode),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_out_valid <= 1'b0;
    else
      drain_out_valid <= insert || drain_in_valid;
  end

  always_ff @(posedge drain_clk)
    drain_out_data <= insert ? words[word_index] : drain_in_data;

endmodule
