// ============================================================================
// gemm_lane_decode.sv -- field decode of one FP8 operand
// ============================================================================

module gemm_lane_decode (
  input  logic       format,
  input  logic [7:0] value,
  output logic       sign,
  output logic [3:0] significand,
  output logic [4:0] exponent,
  output logic       zero,
  output logic       nan,
  output logic       inf
);

  import gemm_pkg::*;

  logic [3:0] e4m3_field;
  logic [4:0] e5m2_field;
  logic       e4m3_normal;
  logic       e5m2_normal;

  assign e4m3_field  = value[6:3];
  assign e5m2_field  = value[6:2];
  assign e4m3_normal = e4m3_field != 4'd0;
  assign e5m2_normal = e5m2_field != 5'd0;

  assign sign = value[7];

  // The significand carries three fraction bits in both formats, and the
  // exponent is the unbiased one plus 14, so that it is never negative.
  always_comb begin
    if (format == FMT_E4M3) begin
      significand = {e4m3_normal, value[2:0]};
      exponent    = 5'(e4m3_normal ? e4m3_field : 4'd1) + 5'd7;
      zero        = value[6:0] == 7'd0;
      nan         = value[6:0] == 7'h7F;
      inf         = 1'b0;
    end else begin
      significand = {e5m2_normal, value[1:0], 1'b0};
      exponent    = (e5m2_normal ? e5m2_field : 5'd1) - 5'd1;
      zero        = value[6:0] == 7'd0;
      nan         = e5m2_field == 5'h1F && value[1:0] != 2'd0;
      inf         = e5m2_field == 5'h1F && value[1:0] == 2'd0;
    end
  end

endmodule
