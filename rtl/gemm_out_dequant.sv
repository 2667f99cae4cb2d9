// ============================================================================
// gemm_out_dequant.sv -- power-of-two dequantization of one FP32 value
// ============================================================================

module gemm_out_dequant (
  input  logic        [31:0] value,
  input  logic signed [8:0]  scale_sum,
  input  logic signed [10:0] cast_offset,
  output logic        [31:0] result,
  output logic signed [10:0] cast_exponent
);

  logic               sign;
  logic        [7:0]  exponent;
  logic        [22:0] mantissa;
  logic               is_nan;
  logic               is_inf;
  logic               is_zero;
  logic signed [10:0] shifted;
  logic               underflow;
  logic               overflow;

  assign sign     = value[31];
  assign exponent = value[30:23];
  assign mantissa = value[22:0];

  // Field decode
  // An exponent field of 0 reads as zero. The array flushes its own results,
  // so a subnormal never arrives here.
  assign is_nan  = (exponent == 8'hFF) && (mantissa != 23'd0);
  assign is_inf  = (exponent == 8'hFF) && (mantissa == 23'd0);
  assign is_zero = (exponent == 8'h00);

  // Scaled exponent
  assign shifted   = $signed({3'b000, exponent}) - $signed({{2{scale_sum[8]}}, scale_sum});
  assign underflow = (shifted < 11'sd1);
  assign overflow  = (shifted > 11'sd254);

  always_comb begin
    if (is_nan)
      result = 32'h7FC0_0000;
    else if (is_inf || (!is_zero && overflow))
      result = {sign, 8'hFF, 23'd0};
    else if (is_zero || underflow)
      result = {sign, 31'd0};
    else
      result = {sign, shifted[7:0], mantissa};
  end

  // Unbiased exponent after the output scale
  assign cast_exponent = $signed({3'b000, exponent}) + cast_offset;

endmodule
