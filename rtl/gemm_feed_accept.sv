// ============================================================================
// gemm_feed_accept.sv -- beat count of started jobs, one stream
// ============================================================================

module gemm_feed_accept (
  input  logic              clk,
  input  logic              rst_n,

  // Job table
  input  logic [2:0]        job_write_ptr,
  input  logic [3:0][12:0]  beat_last,
  input  logic [3:0][15:0]  pair_last,

  // Stream
  input  logic              beat_taken,
  output logic              accept_open
);

  logic [2:0]  job_ptr;
  logic [12:0] beat;
  logic [15:0] pair;
  logic        pair_done;
  logic        job_done;

  // A beat is open while this stream's job pointer trails the table's writes
  assign accept_open = (job_ptr != job_write_ptr);
  assign pair_done   = (beat == beat_last[job_ptr[1:0]]);
  assign job_done    = pair_done & (pair == pair_last[job_ptr[1:0]]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_ptr <= 3'd0;
      beat    <= '0;
      pair    <= '0;
    end else if (beat_taken) begin
      if (!pair_done)
        beat <= beat + 13'd1;
      else
        beat <= '0;

      if (job_done)
        pair <= '0;
      else if (pair_done)
        pair <= pair + 16'd1;

      if (job_done)
        job_ptr <= job_ptr + 3'd1;
    end
  end

endmodule
