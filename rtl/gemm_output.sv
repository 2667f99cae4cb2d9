// ============================================================================
// gemm_output.sv -- output path from the drain to the bank ports
// ============================================================================

module gemm_output
  import gemm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  input  logic                         drain_enable,
  input  logic [3:0]                   drain_valid,
  input  logic [255:0]                 drain_data,

  input  logic                         pair_push,
  input  pair_desc_t                   pair_desc,
  output logic                         room_ok,
  input  logic                         room_take,

  output logic                         job_done_valid,
  input  logic                         job_done_ready,
  output logic [1:0]                   job_done_ctx,
  output logic [31:0]                  job_done_amax,

  output logic [BANKS-1:0]             wr_valid,
  output logic [BANKS*BANK_ADDR_W-1:0] wr_addr,
  output logic [BANKS*64-1:0]          wr_data,
  input  logic [BANKS-1:0]             wr_ready
);

  localparam int SLOTS = 4;

  // --------------------------------------------------------------------------
  // Descriptor slots
  // --------------------------------------------------------------------------

  // A slot is held from room_take until its pair is retired, so a push never
  // lands on a slot that a column pair or a bank queue still reads.
  logic [1:0]                      push_slot;
  logic [SLOTS-1:0]                slot_load;
  logic [SLOTS-1:0]                slot_clk;
  logic [SLOTS-1:0][1:0]           slot_ctx;
  logic [SLOTS-1:0]                slot_last;
  logic [SLOTS-1:0]                slot_format;
  logic [SLOTS-1:0][8:0]           slot_scale_sum;
  logic [SLOTS-1:0][10:0]          slot_cast_offset;
  logic [SLOTS-1:0][1:0][11:0]     slot_row_addr;
  logic [SLOTS-1:0][1:0][11:0]     slot_col_addr;
  logic signed [10:0]              push_cast_offset;

  // Cast exponent offset so - (sa + sb) - 127
  assign push_cast_offset = $signed({{3{pair_desc.so[7]}}, pair_desc.so})
                          - $signed({{2{pair_desc.scale_sum[8]}}, pair_desc.scale_sum})
                          - 11'sd127;

  always_ff @(posedge clk) begin
    if (!rst_n)
      push_slot <= 2'd0;
    else if (pair_push)
      push_slot <= push_slot + 2'd1;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign slot_load[slot] = pair_push && (push_slot == slot);

    gemm_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_load[slot]),
      .test_mode (test_mode),
      .gated_clk (slot_clk[slot])
    );

    logic [1:0]       ctx_held;
    logic             last_held;
    logic             format_held;
    logic [8:0]       scale_sum_held;
    logic [10:0]      offset_held;
    logic [1:0][11:0] row_addr_held;
    logic [1:0][11:0] col_addr_held;

    always_ff @(posedge slot_clk[slot]) begin
      ctx_held       <= pair_desc.ctx;
      last_held      <= pair_desc.last_pair;
      format_held    <= pair_desc.out_fmt;
      scale_sum_held <= pair_desc.scale_sum;
      offset_held    <= push_cast_offset;
      row_addr_held  <= pair_desc.row_addr;
      col_addr_held  <= pair_desc.col_addr;
    end

    assign slot_ctx[slot]         = ctx_held;
    assign slot_last[slot]        = last_held;
    assign slot_format[slot]      = format_held;
    assign slot_scale_sum[slot]   = scale_sum_held;
    assign slot_cast_offset[slot] = offset_held;
    assign slot_row_addr[slot]    = row_addr_held;
    assign slot_col_addr[slot]    = col_addr_held;
  end

  // --------------------------------------------------------------------------
  // Column pairs
  // --------------------------------------------------------------------------

  logic [3:0]        cast_valid;
  logic [3:0][15:0]  cast_bytes;
  logic [3:0]        peak_valid;
  logic [3:0][1:0]   peak_ctx;
  logic [3:0][30:0]  peak_value;

  // Column pair 3 lies nearest the bank ports and sets the latency of every
  // row word, so it alone skips the input register.
  for (genvar column = 0; column < 4; column++) begin : g_column
    gemm_out_column #(
      .INPUT_REGISTER (column != 3)
    ) u_column (
      .clk              (clk),
      .rst_n            (rst_n),
      .drain_valid      (drain_valid[column] && drain_enable),
      .drain_data       (drain_data[64*column +: 64]),
      .slot_ctx         (slot_ctx),
      .slot_format      (slot_format),
      .slot_scale_sum   (slot_scale_sum),
      .slot_cast_offset (slot_cast_offset),
      .cast_valid       (cast_valid[column]),
      .cast_bytes       (cast_bytes[column]),
      .peak_valid       (peak_valid[column]),
      .peak_ctx         (peak_ctx[column]),
      .peak_value       (peak_value[column])
    );
  end

  // --------------------------------------------------------------------------
  // Deskew
  // --------------------------------------------------------------------------

  // Column pair c arrives c cycles after column pair 0. Pairs 0 to 2 are
  // delayed 2-c cycles here, and one more in their input register.
  logic [3:0]       aligned_valid;
  logic [3:0][15:0] aligned_bytes;

  for (genvar column = 0; column < 4; column++) begin : g_deskew
    gemm_out_delay #(
      .STAGES ((column == 3) ? 0 : 2 - column),
      .WIDTH  (16)
    ) u_deskew (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (cast_valid[column]),
      .in_data   (cast_bytes[column]),
      .out_valid (aligned_valid[column]),
      .out_data  (aligned_bytes[column])
    );
  end

  // --------------------------------------------------------------------------
  // Row and column words
  // --------------------------------------------------------------------------

  logic                row_valid;
  logic [3:0]          row_count;
  logic [2:0]          row_index;
  logic                row_block;
  logic [1:0]          row_slot;
  logic [63:0]         row_bytes;
  logic [11:0]         row_addr;
  logic [11:0]         column_addr;
  logic                column_push;
  logic [7:0][63:0]    column_words;

  assign row_valid = aligned_valid[3];
  assign row_bytes = aligned_bytes;

  // Row position, sixteen rows a pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= 4'd0;
      row_slot  <= 2'd0;
    end else if (row_valid) begin
      row_count <= row_count + 4'd1;
      if (row_count == 4'd15)
        row_slot <= row_slot + 2'd1;
    end
  end

  assign row_index   = row_count[3:1];
  assign row_block   = row_count[0];
  assign row_addr    = slot_row_addr[row_slot][row_block];
  assign column_addr = slot_col_addr[row_slot][row_block];
  assign column_push = row_valid && (row_index == 3'd7);

  gemm_out_transpose u_transpose (
    .clk          (clk),
    .test_mode    (test_mode),
    .row_valid    (row_valid),
    .row_index    (row_index),
    .row_block    (row_block),
    .row_bytes    (row_bytes),
    .column_words (column_words)
  );

  // --------------------------------------------------------------------------
  // Bank queues
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] bank_room;
  logic [BANKS-1:0] bank_written;
  logic             retire;

  // Column word j goes to bank (j + 4) mod 8. Row 7 and column word 3 both
  // land on bank 7 in one cycle, so only that queue takes two words at once.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    gemm_out_queue #(
      .TWO_WRITES (bank == 7)
    ) u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .row_push     (row_valid && (row_index == bank)),
      .row_addr     (row_addr),
      .row_data     (row_bytes),
      .column_push  (column_push),
      .column_addr  (column_addr),
      .column_data  (column_words[(bank + 4) % 8]),
      .room_take    (room_take),
      .has_room     (bank_room[bank]),
      .retire       (retire),
      .pair_written (bank_written[bank]),
      .wr_valid     (wr_valid[bank]),
      .wr_addr      (wr_addr[BANK_ADDR_W*bank +: BANK_ADDR_W]),
      .wr_data      (wr_data[64*bank +: 64]),
      .wr_ready     (wr_ready[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Retirement and room
  // --------------------------------------------------------------------------

  // Pairs retire in push order once every bank has written all four of the
  // pair's words. A job's last pair also waits for the completion report to
  // be free, and holds its slot meanwhile.
  logic [1:0] retire_slot;
  logic [2:0] slots_held;
  logic       merge_idle;

  assign retire = (&bank_written) && (!slot_last[retire_slot] || merge_idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_slot <= 2'd0;
      slots_held  <= 3'd0;
    end else begin
      retire_slot <= retire_slot + 2'(retire);
      slots_held  <= slots_held + 3'(room_take) - 3'(retire);
    end
  end

  assign room_ok = rst_n && (&bank_room) && (slots_held < 3'(SLOTS));

  // --------------------------------------------------------------------------
  // Amax and completion
  // --------------------------------------------------------------------------

  gemm_out_amax u_amax (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .peak_valid     (peak_valid),
    .peak_ctx       (peak_ctx),
    .peak_value     (peak_value),
    .merge_start    (retire && slot_last[retire_slot]),
    .merge_ctx      (slot_ctx[retire_slot]),
    .merge_idle     (merge_idle),
    .job_done_valid (job_done_valid),
    .job_done_ready (job_done_ready),
    .job_done_ctx   (job_done_ctx),
    .job_done_amax  (job_done_amax)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  take_with_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (room_take |-> room_ok));

  deskew_aligned : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (aligned_valid == {4{row_valid}}));

endmodule
