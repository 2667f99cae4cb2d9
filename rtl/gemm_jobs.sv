// ============================================================================
// gemm_jobs.sv -- job contexts, start and completion
// ============================================================================

module gemm_jobs
  import gemm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        run_valid,
  output logic        run_ready,
  input  job_t        run_job,
  input  logic [3:0]  run_tensor,
  input  logic [7:0]  run_tag,
  input  logic [7:0]  window_key,
  input  logic        window_stale,
  output logic        idle,

  output logic        job_valid,
  input  logic        job_ready,
  output job_t        job,

  input  logic        job_done_valid,
  output logic        job_done_ready,
  input  logic [1:0]  job_done_ctx,
  input  logic [31:0] job_done_amax,

  output logic        commit_valid,
  output logic [3:0]  commit_tensor,
  output logic [31:0] commit_amax,
  input  logic        commit_ready,

  output logic        done_valid,
  output logic [7:0]  done_so,
  output logic [3:0]  done_tensor,
  output logic [7:0]  done_tag,
  output logic [31:0] done_amax,
  input  logic        done_taken
);

  logic [CONTEXTS-1:0] context_busy;
  logic [7:0]          context_tag    [CONTEXTS];
  logic [3:0]          context_tensor [CONTEXTS];
  logic [7:0]          context_so     [CONTEXTS];

  // ---------------------------------------------------------------------------
  // Start conditions
  // ---------------------------------------------------------------------------

  logic       any_free;
  logic [1:0] free_context;
  logic       tensor_busy;
  logic       start;
  logic       finish_start;
  logic       job_pending;

  always_comb begin
    any_free     = 1'b0;
    free_context = 2'd0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (!context_busy[c]) begin
        any_free     = 1'b1;
        free_context = 2'(c);
      end
    end
  end

  always_comb begin
    tensor_busy = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (context_busy[c] && context_tensor[c] == run_tensor)
        tensor_busy = 1'b1;
    end
  end

  // The job register must be empty as well, so that a RUN never waits on the
  // feed side's ready within the cycle. A start takes two cycles, and the
  // context's tensor is written in the second, so no RUN starts in between.
  assign run_ready = any_free && !tensor_busy && !window_stale && !job_pending && !finish_start;
  assign start     = run_valid && run_ready;
  assign idle      = !(|context_busy);

  // ---------------------------------------------------------------------------
  // Output scale
  // ---------------------------------------------------------------------------

  // so = emax + 127 - key. The key is at least 1, so the difference never
  // falls below -120 and only the upper clamp can act.
  localparam logic signed [9:0] OFFSET_E4M3 = 10'sd135;
  localparam logic signed [9:0] OFFSET_E5M2 = 10'sd142;

  logic        [7:0] start_key;
  logic signed [9:0] scale_offset;
  logic signed [9:0] scale_difference;
  logic        [7:0] start_so;

  // The key is registered with the rest of the job, and so follows a cycle
  // later, which keeps the tensor select and the subtraction apart.
  always_ff @(posedge clk) begin
    if (start)
      start_key <= window_key;
  end

  assign scale_offset     = job.out_fmt ? OFFSET_E5M2 : OFFSET_E4M3;
  assign scale_difference = scale_offset - $signed({2'b00, start_key});

  always_comb begin
    if (start_key == 8'd0)
      start_so = 8'd0;
    else if (scale_difference > 10'sd127)
      start_so = 8'd127;
    else
      start_so = scale_difference[7:0];
  end

  // ---------------------------------------------------------------------------
  // Job register
  // ---------------------------------------------------------------------------

  logic        job_clk;
  logic [7:0]  start_tag;
  logic [3:0]  start_tensor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_start <= 1'b0;
      job_pending  <= 1'b0;
    end else begin
      finish_start <= start;
      if (finish_start)
        job_pending <= 1'b1;
      else if (job_ready)
        job_pending <= 1'b0;
    end
  end

  // Low from the first cycle of a reset, before the register clears
  assign job_valid = rst_n && job_pending;

  gemm_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (start || finish_start),
    .test_mode (test_mode),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (start) begin
      job          <= run_job;
      job.ctx      <= free_context;
      start_tag    <= run_tag;
      start_tensor <= run_tensor;
    end else begin
      job.so <= start_so;
    end
  end

  // ---------------------------------------------------------------------------
  // Context table
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic        context_clk;
    logic [7:0]  tag_q;
    logic [3:0]  tensor_q;
    logic [7:0]  so_q;

    gemm_clock_gate u_gate (
      .clk       (clk),
      .enable    (finish_start && job.ctx == 2'(c)),
      .test_mode (test_mode),
      .gated_clk (context_clk)
    );

    always_ff @(posedge context_clk) begin
      tag_q    <= start_tag;
      tensor_q <= start_tensor;
      so_q     <= start_so;
    end

    assign context_tag[c]    = tag_q;
    assign context_tensor[c] = tensor_q;
    assign context_so[c]     = so_q;
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------

  logic        pending_valid;
  logic [1:0]  pending_context;
  logic [3:0]  pending_tensor;
  logic [31:0] pending_amax;
  logic [1:0]  done_context;
  logic        commit_taken;

  assign job_done_ready = rst_n && !pending_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_valid <= 1'b0;
    else if (job_done_valid && job_done_ready)
      pending_valid <= 1'b1;
    else if (commit_taken)
      pending_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (job_done_valid && job_done_ready) begin
      pending_context <= job_done_ctx;
      pending_tensor  <= context_tensor[job_done_ctx];
      pending_amax    <= job_done_amax;
    end
  end

  // The commit waits for an empty JOB_DONE register, so the response it
  // causes always has a place.
  assign commit_valid  = pending_valid && !done_valid;
  assign commit_tensor = pending_tensor;
  assign commit_amax   = pending_amax;
  assign commit_taken  = commit_valid && commit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      done_valid <= 1'b0;
    else if (commit_taken)
      done_valid <= 1'b1;
    else if (done_taken)
      done_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (commit_taken) begin
      done_context <= pending_context;
      done_amax    <= pending_amax;
    end
  end

  assign done_so     = context_so[done_context];
  assign done_tensor = context_tensor[done_context];
  assign done_tag    = context_tag[done_context];

  // Context busy from RUN until its JOB_DONE enters the response queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_busy <= '0;
    end else begin
      if (done_valid && done_taken)
        context_busy[done_context] <= 1'b0;
      if (start)
        context_busy[free_context] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  done_for_busy_context : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (job_done_valid && job_done_ready) |-> context_busy[job_done_ctx]);

endmodule
