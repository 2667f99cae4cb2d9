// ============================================================================
// gemm_control.sv -- control unit of the engine
// ============================================================================

module gemm_control
  import gemm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        cmd_valid,
  input  logic [63:0] cmd_data,
  output logic        cmd_ready,
  output logic        rsp_valid,
  output logic [63:0] rsp_data,
  input  logic        rsp_ready,

  output logic        port_rst_n,
  output logic        engine_rst_n,
  output logic        array_rst_n,
  output logic        array_ready,

  output logic        job_valid,
  input  logic        job_ready,
  output job_t        job,

  input  logic        job_done_valid,
  output logic        job_done_ready,
  input  logic [1:0]  job_done_ctx,
  input  logic [31:0] job_done_amax
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic engine_rst_next_n;
  logic array_ready_next;

  gemm_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .engine_rst_n      (engine_rst_n),
    .engine_rst_next_n (engine_rst_next_n),
    .array_rst_n       (array_rst_n),
    .array_ready       (array_ready),
    .array_ready_next  (array_ready_next)
  );

  // ---------------------------------------------------------------------------
  // Command decoder
  // ---------------------------------------------------------------------------

  logic        run_valid;
  logic        run_ready;
  job_t        run_job;
  logic [3:0]  run_tensor;
  logic [7:0]  run_tag;
  logic        jobs_idle;
  logic        done_valid;
  logic [7:0]  done_so;
  logic [3:0]  done_tensor;
  logic [7:0]  done_tag;
  logic [31:0] done_amax;
  logic        done_taken;
  logic [3:0]  state_tensor;
  logic        state_write;
  logic [31:0] state_data;
  logic [31:0] state_value;
  logic        entry_read;
  logic        entry_write;
  logic [7:0]  entry_address;
  logic [31:0] entry_data;
  logic [31:0] entry_value;
  logic        history_idle;
  logic [7:0]  window_key;
  logic        window_stale;
  logic        commit_valid;
  logic [3:0]  commit_tensor;
  logic [31:0] commit_amax;
  logic        commit_ready;

  gemm_command u_command (
    .clk               (clk),
    .rst_n             (engine_rst_n),
    .port_rst_n        (port_rst_n),
    .engine_rst_next_n (engine_rst_next_n),
    .array_ready_next  (array_ready_next),
    .test_mode         (test_mode),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_ready         (cmd_ready),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .rsp_ready         (rsp_ready),
    .run_valid         (run_valid),
    .run_ready         (run_ready),
    .run_job           (run_job),
    .run_tensor        (run_tensor),
    .run_tag           (run_tag),
    .jobs_idle         (jobs_idle),
    .done_valid        (done_valid),
    .done_so           (done_so),
    .done_tensor       (done_tensor),
    .done_tag          (done_tag),
    .done_amax         (done_amax),
    .done_taken        (done_taken),
    .state_tensor      (state_tensor),
    .state_write       (state_write),
    .state_data        (state_data),
    .state_value       (state_value),
    .entry_read        (entry_read),
    .entry_write       (entry_write),
    .entry_address     (entry_address),
    .entry_data        (entry_data),
    .entry_value       (entry_value),
    .history_idle      (history_idle)
  );

  // ---------------------------------------------------------------------------
  // Job contexts
  // ---------------------------------------------------------------------------

  gemm_jobs u_jobs (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .test_mode      (test_mode),
    .run_valid      (run_valid),
    .run_ready      (run_ready),
    .run_job        (run_job),
    .run_tensor     (run_tensor),
    .run_tag        (run_tag),
    .window_key     (window_key),
    .window_stale   (window_stale),
    .idle           (jobs_idle),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job            (job),
    .job_done_valid (job_done_valid),
    .job_done_ready (job_done_ready),
    .job_done_ctx   (job_done_ctx),
    .job_done_amax  (job_done_amax),
    .commit_valid   (commit_valid),
    .commit_tensor  (commit_tensor),
    .commit_amax    (commit_amax),
    .commit_ready   (commit_ready),
    .done_valid     (done_valid),
    .done_so        (done_so),
    .done_tensor    (done_tensor),
    .done_tag       (done_tag),
    .done_amax      (done_amax),
    .done_taken     (done_taken)
  );

  // ---------------------------------------------------------------------------
  // History
  // ---------------------------------------------------------------------------

  gemm_history u_history (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .test_mode     (test_mode),
    .commit_valid  (commit_valid),
    .commit_tensor (commit_tensor),
    .commit_amax   (commit_amax),
    .commit_ready  (commit_ready),
    .state_tensor  (state_tensor),
    .state_write   (state_write),
    .state_data    (state_data),
    .state_value   (state_value),
    .entry_read    (entry_read),
    .entry_write   (entry_write),
    .entry_address (entry_address),
    .entry_data    (entry_data),
    .entry_value   (entry_value),
    .idle          (history_idle),
    .window_tensor (run_tensor),
    .window_key    (window_key),
    .window_stale  (window_stale)
  );

endmodule
