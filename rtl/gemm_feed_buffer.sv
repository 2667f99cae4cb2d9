// ============================================================================
// gemm_feed_buffer.sv -- operand beat buffer and slice select
// ============================================================================

module gemm_feed_buffer
  import gemm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // Operand stream
  input  logic                   in_valid,
  input  logic [511:0]           in_data,
  output logic                   in_ready,

  // Acceptance
  input  logic                   accept_open,
  input  logic                   array_ready,
  output logic                   beat_taken,

  // Issue
  output logic                   holds_one,
  output logic                   holds_two,
  input  logic                   beat_pop,
  input  logic [SLICES_BEAT-1:0] slice_select,
  output logic [SLICE_W-1:0]     slice_q
);

  // A third entry is needed only with one slice a beat, where a pair's last two
  // slices sit in two beats and must both be held before block 0's last issues.
  localparam int DEPTH = (SLICES_BEAT == 1) ? 3 : 2;

  logic [DEPTH-1:0]   write_sel;
  logic [DEPTH-1:0]   read_sel;
  logic [1:0]         count;
  logic               push;
  logic [DEPTH-1:0]   entry_clk;
  logic [511:0]       entry_q [DEPTH];
  logic [SLICE_W-1:0] slice_next;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  assign in_ready   = accept_open & array_ready & (count != 2'(DEPTH));
  assign push       = in_valid & in_ready;
  assign beat_taken = push;
  assign holds_one  = (count != 2'd0);
  assign holds_two  = count[1];

  // ---------------------------------------------------------------------------
  // Pointers and fill level
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sel <= DEPTH'(1);
      read_sel  <= DEPTH'(1);
      count     <= 2'd0;
    end else begin
      if (push)
        write_sel <= {write_sel[DEPTH-2:0], write_sel[DEPTH-1]};
      if (beat_pop)
        read_sel <= {read_sel[DEPTH-2:0], read_sel[DEPTH-1]};
      if (push & !beat_pop)
        count <= count + 2'd1;
      else if (!push & beat_pop)
        count <= count - 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat entries
  // ---------------------------------------------------------------------------

  // Each entry is loaded through its own clock gate, so the wide registers
  // carry no hold multiplexer behind the stream's late input.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    gemm_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & write_sel[entry]),
      .test_mode (test_mode),
      .gated_clk (entry_clk[entry])
    );

    logic [511:0] beat_q;

    always_ff @(posedge entry_clk[entry])
      beat_q <= in_data;

    assign entry_q[entry] = beat_q;
  end

  // ---------------------------------------------------------------------------
  // Slice select
  // ---------------------------------------------------------------------------

  // One-hot entry and slice selects, so the read is a flat AND-OR
  always_comb begin
    slice_next = '0;
    for (int entry = 0; entry < DEPTH; entry++)
      for (int slice = 0; slice < SLICES_BEAT; slice++)
        if (read_sel[entry] & slice_select[slice])
          slice_next = slice_next | entry_q[entry][slice*SLICE_W +: SLICE_W];
  end

  // The slice register loads every cycle. The array ignores it without a
  // valid control bit, and it is quiet while the buffer does not move.
  always_ff @(posedge clk)
    slice_q <= slice_next;

endmodule
