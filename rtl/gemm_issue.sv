// ============================================================================
// gemm_issue.sv -- job table, slice issue and pair descriptors
// ============================================================================

module gemm_issue
  import gemm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // Started jobs
  input  logic                   job_valid,
  input  job_t                   job,
  output logic                   job_ready,

  // Beat acceptance
  input  logic                   a_beat_taken,
  input  logic                   b_beat_taken,
  output logic                   a_accept_open,
  output logic                   b_accept_open,

  // Beat buffers
  input  logic                   a_holds_one,
  input  logic                   a_holds_two,
  input  logic                   b_holds_one,
  input  logic                   b_holds_two,
  output logic                   beat_pop,
  output logic [SLICES_BEAT-1:0] slice_select,
  output logic [CTRL_W-1:0]      slice_ctrl,

  // Output path
  input  logic                   room_ok,
  output logic                   room_take,
  output logic                   pair_push,
  output pair_desc_t             pair_desc
);

  typedef struct packed {
    logic [1:0]        ctx;
    logic [11:0]       step_last;
    logic [15:0]       pair_last;
    logic [12:0]       beat_last;
    logic              a_fmt;
    logic              b_fmt;
    logic              out_fmt;
    logic signed [8:0] scale_sum;
    logic signed [7:0] so;
    logic [11:0]       row_base;
    logic [11:0]       row_stride;
    logic [11:0]       col_base;
    logic [11:0]       col_stride;
  } job_entry_t;

  // ---------------------------------------------------------------------------
  // Job table
  // ---------------------------------------------------------------------------

  logic [2:0]       write_ptr;
  logic [2:0]       issue_ptr;
  job_entry_t       table_q [4];
  logic             table_write;
  logic [13:0]      beats_pair;
  job_entry_t       entry_in;
  logic [3:0][12:0] beat_last;
  logic [3:0][15:0] pair_last;

  assign job_ready   = !((write_ptr[1:0] == issue_ptr[1:0]) & (write_ptr[2] != issue_ptr[2]));
  assign table_write = job_valid & job_ready;

  // A pair takes ceil(2n / SLICES_BEAT) beats
  assign beats_pair = ({1'b0, job.steps, 1'b0} + 14'(SLICES_BEAT - 1)) / 14'(SLICES_BEAT);

  always_comb begin
    entry_in.ctx        = job.ctx;
    entry_in.step_last  = job.steps - 12'd1;
    entry_in.pair_last  = job.pairs - 16'd1;
    entry_in.beat_last  = 13'(beats_pair - 14'd1);
    entry_in.a_fmt      = job.a_fmt;
    entry_in.b_fmt      = job.b_fmt;
    entry_in.out_fmt    = job.out_fmt;
    entry_in.scale_sum  = job.scale_sum;
    entry_in.so         = job.so;
    entry_in.row_base   = job.row_base;
    entry_in.row_stride = job.row_stride;
    entry_in.col_base   = job.col_base;
    entry_in.col_stride = job.col_stride;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_ptr <= 3'd0;
    else if (table_write)
      write_ptr <= write_ptr + 3'd1;
  end

  // Each entry is a register of its own block, so that the four gated
  // clocks never meet on one array.
  for (genvar index = 0; index < 4; index++) begin : g_table
    logic       entry_clk;
    job_entry_t entry_q;

    gemm_clock_gate u_gate (
      .clk       (clk),
      .enable    (table_write && write_ptr[1:0] == 2'(index)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (table_write && (write_ptr[1:0] == 2'(index)))
        entry_q <= entry_in;
    end

    assign table_q[index] = entry_q;
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      beat_last[index] = table_q[index].beat_last;
      pair_last[index] = table_q[index].pair_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat acceptance, one count per stream
  // ---------------------------------------------------------------------------

  gemm_feed_accept u_accept_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .job_write_ptr (write_ptr),
    .beat_last     (beat_last),
    .pair_last     (pair_last),
    .beat_taken    (a_beat_taken),
    .accept_open   (a_accept_open)
  );

  gemm_feed_accept u_accept_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .job_write_ptr (write_ptr),
    .beat_last     (beat_last),
    .pair_last     (pair_last),
    .beat_taken    (b_beat_taken),
    .accept_open   (b_accept_open)
  );

  // ---------------------------------------------------------------------------
  // Issue decision
  // ---------------------------------------------------------------------------

  job_entry_t             current;
  logic                   have_job;
  logic [11:0]            step;
  logic                   block;
  logic [15:0]            pair;
  logic [SLICES_BEAT-1:0] select;
  logic [3:0]             gap;
  logic                   step_last;
  logic                   pair_last_now;
  logic                   operands;
  logic                   final_slice;
  logic                   close_slice;
  logic                   next_held;
  logic                   close_ok;
  logic                   issue;
  logic                   pair_final;

  assign current       = table_q[issue_ptr[1:0]];
  assign have_job      = (issue_ptr != write_ptr);
  assign step_last     = (step == current.step_last);
  assign pair_last_now = (pair == current.pair_last);
  assign operands      = a_holds_one & b_holds_one;
  assign final_slice   = block & step_last;
  assign close_slice   = !block & step_last;

  // Block 1's last slice follows in the next cycle without a check, so block
  // 0's last waits until both are held, the banks have room and the previous
  // pair's last slice is at least 16 cycles back.
  assign next_held = select[SLICES_BEAT-1] ? (a_holds_two & b_holds_two) : operands;
  assign close_ok  = next_held & room_ok & (gap == 4'd15);
  assign issue     = have_job & (final_slice | (operands & (!close_slice | close_ok)));

  assign room_take    = issue & close_slice;
  assign pair_final   = issue & final_slice;
  assign beat_pop     = issue & (select[SLICES_BEAT-1] | final_slice);
  assign slice_select = select;

  // Control bits are zero without a slice
  always_comb begin
    slice_ctrl             = '0;
    slice_ctrl[CTRL_VALID] = issue;
    slice_ctrl[CTRL_BLOCK] = issue & block;
    slice_ctrl[CTRL_FIRST] = issue & (step == 12'd0);
    slice_ctrl[CTRL_LAST]  = issue & step_last;
    slice_ctrl[CTRL_AFMT]  = issue & current.a_fmt;
    slice_ctrl[CTRL_BFMT]  = issue & current.b_fmt;
  end

  // ---------------------------------------------------------------------------
  // Slice, pair and job sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ptr <= 3'd0;
      step      <= '0;
      block     <= 1'b0;
      pair      <= '0;
      select    <= SLICES_BEAT'(1);
    end else begin
      if (issue) begin
        block <= !block;
        if (final_slice)
          select <= SLICES_BEAT'(1);
        else
          select <= (select << 1) | (select >> (SLICES_BEAT - 1));
      end

      if (issue & block) begin
        if (step_last)
          step <= '0;
        else
          step <= step + 12'd1;
      end

      if (pair_final) begin
        if (pair_last_now)
          pair <= '0;
        else
          pair <= pair + 16'd1;
      end

      if (pair_final & pair_last_now)
        issue_ptr <= issue_ptr + 3'd1;
    end
  end

  // Cycles since the last pair's final slice, held at 15 once reached
  always_ff @(posedge clk) begin
    if (!rst_n)
      gap <= 4'd15;
    else if (pair_final)
      gap <= 4'd1;
    else if (gap != 4'd15)
      gap <= gap + 4'd1;
  end

  // ---------------------------------------------------------------------------
  // Pair descriptor
  // ---------------------------------------------------------------------------

  logic        first_pair;
  logic [11:0] row_first;
  logic [11:0] col_first;
  logic [11:0] row_pair_q;
  logic [11:0] col_pair_q;
  pair_desc_t  desc_next;

  // First pair of a job, kept as a flag. Decoding the pair count instead
  // would put a 16-bit compare ahead of the address adders.
  always_ff @(posedge clk) begin
    if (!rst_n)
      first_pair <= 1'b1;
    else if (pair_final)
      first_pair <= pair_last_now;
  end

  // Block 0 of pair p sits at base + 2p strides
  assign row_first = first_pair ? current.row_base : row_pair_q;
  assign col_first = first_pair ? current.col_base : col_pair_q;

  always_ff @(posedge clk) begin
    if (pair_final) begin
      row_pair_q <= row_first + {current.row_stride[10:0], 1'b0};
      col_pair_q <= col_first + {current.col_stride[10:0], 1'b0};
    end
  end

  always_comb begin
    desc_next             = '0;
    desc_next.ctx         = current.ctx;
    desc_next.last_pair   = pair_last_now;
    desc_next.out_fmt     = current.out_fmt;
    desc_next.scale_sum   = current.scale_sum;
    desc_next.so          = current.so;
    desc_next.row_addr[0] = row_first;
    desc_next.row_addr[1] = row_first + current.row_stride;
    desc_next.col_addr[0] = col_first;
    desc_next.col_addr[1] = col_first + current.col_stride;
  end

  // The push is registered and leaves a cycle after the final slice issues,
  // so the output path's logic does not follow the issue decision. The pair's
  // first drain word arrives many cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_push <= 1'b0;
    else
      pair_push <= pair_final;
  end

  always_ff @(posedge clk)
    pair_desc <= desc_next;

endmodule
