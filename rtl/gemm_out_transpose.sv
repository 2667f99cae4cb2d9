// ============================================================================
// gemm_out_transpose.sv -- 8x8-byte transpose buffers of both blocks
// ============================================================================

module gemm_out_transpose (
  input  logic            clk,
  input  logic            test_mode,

  input  logic            row_valid,
  input  logic [2:0]      row_index,
  input  logic            row_block,
  input  logic [63:0]     row_bytes,

  output logic [7:0][63:0] column_words
);

  // --------------------------------------------------------------------------
  // Stored rows
  // --------------------------------------------------------------------------

  // Rows 0 to 6 of each block are kept. Row 7 completes the block and is
  // taken straight from the input, so the buffer is free again next cycle.
  logic [1:0][6:0]        row_load;
  logic [1:0][6:0]        row_clk;
  logic [1:0][6:0][63:0]  stored;

  for (genvar block = 0; block < 2; block++) begin : g_block
    for (genvar row = 0; row < 7; row++) begin : g_row
      assign row_load[block][row] = row_valid && (row_block == block) && (row_index == row);

      gemm_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (row_load[block][row]),
        .test_mode (test_mode),
        .gated_clk (row_clk[block][row])
      );

      logic [63:0] row_held;

      always_ff @(posedge row_clk[block][row]) begin
        row_held <= row_bytes;
      end

      assign stored[block][row] = row_held;
    end
  end

  // --------------------------------------------------------------------------
  // Column words
  // --------------------------------------------------------------------------

  // Byte i of column word j is element (i, j)
  for (genvar column = 0; column < 8; column++) begin : g_column
    for (genvar row = 0; row < 7; row++) begin : g_byte
      assign column_words[column][8*row +: 8] = stored[row_block][row][8*column +: 8];
    end
    assign column_words[column][63:56] = row_bytes[8*column +: 8];
  end

endmodule
