// ============================================================================
// gemm_lane_product.sv -- exact product of one FP8 pair
// ============================================================================

module gemm_lane_product (
  input  logic       a_format,
  input  logic       b_format,
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic       sign,
  output logic [7:0] significand,
  output logic [5:0] exponent,
  output logic       nonzero,
  output logic       nan,
  output logic       inf
);

  logic       a_sign;
  logic [3:0] a_significand;
  logic [4:0] a_exponent;
  logic       a_zero;
  logic       a_nan;
  logic       a_inf;
  logic       b_sign;
  logic [3:0] b_significand;
  logic [4:0] b_exponent;
  logic       b_zero;
  logic       b_nan;
  logic       b_inf;

  gemm_lane_decode u_decode_a (
    .format      (a_format),
    .value       (a),
    .sign        (a_sign),
    .significand (a_significand),
    .exponent    (a_exponent),
    .zero        (a_zero),
    .nan         (a_nan),
    .inf         (a_inf)
  );

  gemm_lane_decode u_decode_b (
    .format      (b_format),
    .value       (b),
    .sign        (b_sign),
    .significand (b_significand),
    .exponent    (b_exponent),
    .zero        (b_zero),
    .nan         (b_nan),
    .inf         (b_inf)
  );

  // Product value is significand * 2^(exponent - 28 - 6)
  assign sign        = a_sign ^ b_sign;
  assign significand = a_significand * b_significand;
  assign exponent    = 6'(a_exponent) + 6'(b_exponent);
  assign nonzero     = !a_zero && !b_zero;

  // Special operands
  assign nan = a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero);
  assign inf = (a_inf || b_inf) && !nan;

endmodule
