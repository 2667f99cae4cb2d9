// ============================================================================
// gemm_out_column.sv -- dequantization and cast of one column pair
// ============================================================================

module gemm_out_column #(
  parameter bit INPUT_REGISTER = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             drain_valid,
  input  logic [63:0]      drain_data,

  input  logic [3:0][1:0]  slot_ctx,
  input  logic [3:0]       slot_format,
  input  logic [3:0][8:0]  slot_scale_sum,
  input  logic [3:0][10:0] slot_cast_offset,

  output logic             cast_valid,
  output logic [15:0]      cast_bytes,

  output logic             peak_valid,
  output logic [1:0]       peak_ctx,
  output logic [30:0]      peak_value
);

  // --------------------------------------------------------------------------
  // Drain position
  // --------------------------------------------------------------------------

  // Sixteen words a pair, then the next descriptor slot
  logic [3:0] word_count;
  logic [1:0] read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 4'd0;
      read_slot  <= 2'd0;
    end else if (drain_valid) begin
      word_count <= word_count + 4'd1;
      if (word_count == 4'd15)
        read_slot <= read_slot + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        input_valid;
  logic [63:0] input_data;
  logic [1:0]  input_slot;

  if (INPUT_REGISTER) begin : g_input_register
    always_ff @(posedge clk) begin
      if (!rst_n)
        input_valid <= 1'b0;
      else
        input_valid <= drain_valid;
    end

    always_ff @(posedge clk) begin
      input_data <= drain_data;
      input_slot <= read_slot;
    end
  end else begin : g_input_wire
    assign input_valid = drain_valid;
    assign input_data  = drain_data;
    assign input_slot  = read_slot;
  end

  // --------------------------------------------------------------------------
  // Dequantization
  // --------------------------------------------------------------------------

  logic        [1:0][31:0] dequant_result;
  logic signed [1:0][10:0] dequant_exponent;

  for (genvar lane = 0; lane < 2; lane++) begin : g_dequant
    gemm_out_dequant u_dequant (
      .value         (input_data[32*lane +: 32]),
      .scale_sum     (slot_scale_sum[input_slot]),
      .cast_offset   (slot_cast_offset[input_slot]),
      .result        (dequant_result[lane]),
      .cast_exponent (dequant_exponent[lane])
    );
  end

  logic                    scaled_valid;
  logic        [1:0][31:0] scaled_value;
  logic signed [1:0][10:0] scaled_exponent;
  logic                    scaled_format;
  logic        [1:0]       scaled_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n)
      scaled_valid <= 1'b0;
    else
      scaled_valid <= input_valid;
  end

  always_ff @(posedge clk) begin
    scaled_value    <= dequant_result;
    scaled_exponent <= dequant_exponent;
    scaled_format   <= slot_format[input_slot];
    scaled_ctx      <= slot_ctx[input_slot];
  end

  // --------------------------------------------------------------------------
  // Cast
  // --------------------------------------------------------------------------

  logic [15:0] cast_code;

  for (genvar lane = 0; lane < 2; lane++) begin : g_cast
    gemm_out_cast u_cast (
      .value    (scaled_value[lane]),
      .exponent (scaled_exponent[lane]),
      .format   (scaled_format),
      .code     (cast_code[8*lane +: 8])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cast_valid <= 1'b0;
    else
      cast_valid <= scaled_valid;
  end

  always_ff @(posedge clk) begin
    cast_bytes <= cast_code;
  end

  // --------------------------------------------------------------------------
  // Pair maximum
  // --------------------------------------------------------------------------

  // Infinities and NaN count as zero
  logic [1:0][30:0] magnitude;
  logic [30:0]      larger;

  for (genvar lane = 0; lane < 2; lane++) begin : g_magnitude
    assign magnitude[lane] = (scaled_value[lane][30:23] == 8'hFF) ? 31'd0 : scaled_value[lane][30:0];
  end

  assign larger = (magnitude[1] > magnitude[0]) ? magnitude[1] : magnitude[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      peak_valid <= 1'b0;
    else
      peak_valid <= scaled_valid;
  end

  always_ff @(posedge clk) begin
    peak_ctx   <= scaled_ctx;
    peak_value <= larger;
  end

endmodule
