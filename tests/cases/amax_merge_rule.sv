// ============================================================================
// amax_merge_rule.sv -- amax unit under the output path's merge rule
// ============================================================================

// The output path retires a job's last pair, and so starts its merge, only
// while the amax unit is idle. Every other input of the unit is free here,
// so what holds for this module holds inside the output path.
module amax_merge_rule
  import gemm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [3:0]       peak_valid,
  input  logic [3:0][1:0]  peak_ctx,
  input  logic [3:0][30:0] peak_value,

  input  logic             merge_request,
  input  logic [1:0]       merge_ctx,
  output logic             merge_idle,

  output logic             job_done_valid,
  input  logic             job_done_ready,
  output logic [1:0]       job_done_ctx,
  output logic [31:0]      job_done_amax
);

  gemm_out_amax u_amax (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .peak_valid     (peak_valid),
    .peak_ctx       (peak_ctx),
    .peak_value     (peak_value),
    .merge_start    (merge_request && merge_idle),
    .merge_ctx      (merge_ctx),
    .merge_idle     (merge_idle),
    .job_done_valid (job_done_valid),
    .job_done_ready (job_done_ready),
    .job_done_ctx   (job_done_ctx),
    .job_done_amax  (job_done_amax)
  );

endmodule
