// ============================================================================
// gemm_out_amax.sv -- partial maxima per job and completion report
// ============================================================================

module gemm_out_amax
  import gemm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [3:0]       peak_valid,
  input  logic [3:0][1:0]  peak_ctx,
  input  logic [3:0][30:0] peak_value,

  input  logic             merge_start,
  input  logic [1:0]       merge_ctx,
  output logic             merge_idle,

  output logic             job_done_valid,
  input  logic             job_done_ready,
  output logic [1:0]       job_done_ctx,
  output logic [31:0]      job_done_amax
);

  // --------------------------------------------------------------------------
  // Partial maxima
  // --------------------------------------------------------------------------

  // One maximum per column pair and context. Column pairs can carry two jobs
  // in one cycle at a job boundary, so they are only merged at the job's end.
  logic [3:0][CONTEXTS-1:0][30:0] partial;
  logic                           job_accept;

  logic                           report_valid;

  assign job_accept = job_done_valid && job_done_ready;

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [30:0] current;
    logic        raise;

    assign current = partial[column][peak_ctx[column]];
    assign raise   = peak_valid[column] && (peak_value[column] > current);

    for (genvar ctx = 0; ctx < CONTEXTS; ctx++) begin : g_ctx
      logic partial_clk;

      gemm_clock_gate u_gate (
        .clk       (clk),
        .enable    (!rst_n || (job_accept && job_done_ctx == ctx) || (raise && peak_ctx[column] == ctx)),
        .test_mode (test_mode),
        .gated_clk (partial_clk)
      );

      always_ff @(posedge partial_clk) begin
        if (!rst_n)
          partial[column][ctx] <= 31'd0;
        else if (job_accept && (job_done_ctx == ctx))
          partial[column][ctx] <= 31'd0;
        else if (raise && (peak_ctx[column] == ctx))
          partial[column][ctx] <= peak_value[column];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------

  logic [30:0] low_pick;
  logic [30:0] high_pick;
  logic        merge_valid;
  logic [1:0]  merge_ctx_held;
  logic [30:0] low_max;
  logic [30:0] high_max;
  logic        merge_clk;

  assign low_pick  = (partial[1][merge_ctx] > partial[0][merge_ctx]) ? partial[1][merge_ctx] : partial[0][merge_ctx];
  assign high_pick = (partial[3][merge_ctx] > partial[2][merge_ctx]) ? partial[3][merge_ctx] : partial[2][merge_ctx];

  assign merge_idle = !merge_valid && !report_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_valid <= 1'b0;
    else
      merge_valid <= merge_start;
  end

  gemm_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (merge_start),
    .test_mode (test_mode),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (merge_start) begin
      merge_ctx_held <= merge_ctx;
      low_max        <= low_pick;
      high_max       <= high_pick;
    end
  end

  // --------------------------------------------------------------------------
  // Completion report
  // --------------------------------------------------------------------------

  logic report_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      report_valid <= 1'b0;
    else if (merge_valid)
      report_valid <= 1'b1;
    else if (job_done_ready)
      report_valid <= 1'b0;
  end

  assign job_done_valid = rst_n && report_valid;

  gemm_clock_gate u_report_gate (
    .clk       (clk),
    .enable    (merge_valid),
    .test_mode (test_mode),
    .gated_clk (report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (merge_valid) begin
      job_done_ctx  <= merge_ctx_held;
      job_done_amax <= {1'b0, (high_max > low_max) ? high_max : low_max};
    end
  end

  no_merge_overrun : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (merge_start |-> merge_idle));

endmodule
