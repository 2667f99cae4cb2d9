// ============================================================================
// gemm_lane_core.sv -- lane arithmetic from FP8 operands to FP32 sum
// ============================================================================

module gemm_lane_core
  import gemm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              valid,
  input  logic              block,
  input  logic              first,
  input  logic              last,
  input  logic              a_format,
  input  logic              b_format,
  input  logic [8*K-1:0]    a_data,
  input  logic [8*K-1:0]    b_data,

  output logic              advance,
  input  logic [31:0]       acc,
  output logic [31:0]       result,
  output logic              result_fresh,
  output logic              result_block,
  output logic              result_last
);

  // Pre-aligned products are 26 bits wide, because an 8-bit product moved up
  // by 18 places lies on the 2^(Pmax-24) grid. The loop sum also holds the
  // accumulator (25 bits), the carries of K products and a sign.
  localparam int ALIGN_W = 26;
  localparam int MAG_W   = ALIGN_W + $clog2(K) + 1;
  localparam int SUM_W   = MAG_W + 1;

  // ==========================================================================
  // Products
  // ==========================================================================

  logic [K-1:0]      product_sign;
  logic [7:0]        product_significand [K];
  logic [5:0]        product_exponent    [K];
  logic [K-1:0]      product_nonzero;
  logic [K-1:0]      product_nan;
  logic [K-1:0]      product_inf;

  for (genvar k = 0; k < K; k++) begin : gen_product
    gemm_lane_product u_product (
      .a_format    (a_format),
      .b_format    (b_format),
      .a           (a_data[8*k +: 8]),
      .b           (b_data[8*k +: 8]),
      .sign        (product_sign[k]),
      .significand (product_significand[k]),
      .exponent    (product_exponent[k]),
      .nonzero     (product_nonzero[k]),
      .nan         (product_nan[k]),
      .inf         (product_inf[k])
    );
  end

  logic              p1_clk;
  logic              p1_valid;
  logic              p1_block;
  logic              p1_first;
  logic              p1_last;
  logic [K-1:0]      p1_sign;
  logic [7:0]        p1_significand [K];
  logic [5:0]        p1_exponent    [K];
  logic              p1_any_product;
  logic              p1_nan;
  logic              p1_pos_inf;
  logic              p1_neg_inf;

  gemm_clock_gate u_p1_gate (
    .clk       (clk),
    .enable    (valid),
    .test_mode (test_mode),
    .gated_clk (p1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      p1_valid <= 1'b0;
    else
      p1_valid <= valid;
  end

  // A zero product takes exponent 0, so it never sets the largest exponent
  always_ff @(posedge p1_clk) begin
    p1_block       <= block;
    p1_first       <= first;
    p1_last        <= last;
    p1_sign        <= product_sign;
    p1_any_product <= |product_nonzero;
    p1_nan         <= |product_nan;
    p1_pos_inf     <= |(product_inf & ~product_sign);
    p1_neg_inf     <= |(product_inf & product_sign);
    for (int k = 0; k < K; k++) begin
      p1_significand[k] <= product_significand[k];
      p1_exponent[k]    <= product_nonzero[k] ? product_exponent[k] : 6'd0;
    end
  end

  // ==========================================================================
  // Alignment to the largest product exponent
  // ==========================================================================

  logic [5:0]         candidate [K];
  logic [5:0]         largest_exponent;
  logic [5:0]         distance  [K];
  logic [ALIGN_W-1:0] aligned   [K];

  always_comb begin
    for (int k = 0; k < K; k++)
      candidate[k] = p1_exponent[k];
    for (int width = K / 2; width >= 1; width = width / 2)
      for (int k = 0; k < width; k++)
        candidate[k] = candidate[2*k] > candidate[2*k+1] ? candidate[2*k] : candidate[2*k+1];
    largest_exponent = candidate[0];
  end

  always_comb begin
    for (int k = 0; k < K; k++) begin
      distance[k] = largest_exponent - p1_exponent[k];
      aligned[k]  = {p1_significand[k], 18'd0} >> distance[k];
    end
  end

  logic               p2_clk;
  logic               p2_valid;
  logic               p2_block;
  logic               p2_first;
  logic               p2_last;
  logic [K-1:0]       p2_sign;
  logic [ALIGN_W-1:0] p2_aligned [K];
  logic [7:0]         p2_largest_exponent;
  logic               p2_any_product;
  logic               p2_nan;
  logic               p2_pos_inf;
  logic               p2_neg_inf;

  gemm_clock_gate u_p2_gate (
    .clk       (clk),
    .enable    (p1_valid),
    .test_mode (test_mode),
    .gated_clk (p2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      p2_valid <= 1'b0;
    else
      p2_valid <= p1_valid;
  end

  // The largest exponent is kept with the FP32 bias (28 + 99 = 127)
  always_ff @(posedge p2_clk) begin
    p2_block            <= p1_block;
    p2_first            <= p1_first;
    p2_last             <= p1_last;
    p2_sign             <= p1_sign;
    p2_largest_exponent <= 8'(largest_exponent) + 8'd99;
    p2_any_product      <= p1_any_product;
    p2_nan              <= p1_nan;
    p2_pos_inf          <= p1_pos_inf;
    p2_neg_inf          <= p1_neg_inf;
    for (int k = 0; k < K; k++)
      p2_aligned[k] <= aligned[k];
  end

  assign advance = p2_valid;

  // ==========================================================================
  // Loop stage 1: truncation and exact sum
  // ==========================================================================

  logic               acc_zero;
  logic               acc_negative;
  logic               acc_nan;
  logic               acc_inf;
  logic [7:0]         acc_exponent;
  logic [23:0]        acc_significand;
  logic signed [9:0]  acc_lead;
  logic signed [9:0]  product_lead;
  logic               acc_larger;
  logic [4:0]         product_shift;
  logic [4:0]         acc_shift;
  logic [24:0]        acc_term;
  logic [ALIGN_W-1:0] product_term [K];
  logic [8:0]         grid_exponent;
  logic [3:0]         negations;
  logic               pos_inf;
  logic               neg_inf;

  // On a first step the accumulator is +0 whatever the register holds
  assign acc_zero        = p2_first || acc[30:0] == 31'd0;
  assign acc_negative    = !p2_first && acc[31];
  assign acc_nan         = !p2_first && acc[30:23] == 8'hFF && acc[22:0] != 23'd0;
  assign acc_inf         = !p2_first && acc[30:23] == 8'hFF && acc[22:0] == 23'd0;
  assign acc_exponent    = acc[30:23] == 8'd0 ? 8'd1 : acc[30:23];
  assign acc_significand = {acc[30:23] != 8'd0, acc[22:0]};

  // Exponent differences in both directions, each saturated to 31
  assign acc_lead     = 10'(acc_exponent) - 10'(p2_largest_exponent);
  assign product_lead = 10'(p2_largest_exponent) - 10'(acc_exponent);
  assign acc_larger   = !acc_zero && (!p2_any_product || acc_lead > 0);

  always_comb begin
    if (!acc_larger)
      product_shift = 5'd0;
    else if (acc_lead > 31)
      product_shift = 5'd31;
    else
      product_shift = acc_lead[4:0];
  end

  always_comb begin
    if (acc_larger)
      acc_shift = 5'd0;
    else if (product_lead > 31)
      acc_shift = 5'd31;
    else
      acc_shift = product_lead[4:0];
  end

  // Each addend is truncated on the grid 2^(E-24) by its own shift
  assign acc_term      = acc_zero ? 25'd0 : {acc_significand, 1'b0} >> acc_shift;
  assign grid_exponent = acc_larger ? 9'(acc_exponent) : 9'(p2_largest_exponent);

  always_comb begin
    for (int k = 0; k < K; k++)
      product_term[k] = p2_aligned[k] >> product_shift;
  end

  // Negative addends enter as ones' complement, their carries as one more
  // row. The sum stays in carry-save form across the loop register, whose
  // carry row has no bit 0.
  localparam int ROWS = K + 2;

  logic [ROWS-1:0][SUM_W-1:0] rows;
  logic [SUM_W-1:0]           partial_sum;
  logic [SUM_W-1:0]           partial_carry;

  always_comb begin
    negations = 4'(acc_negative);
    for (int k = 0; k < K; k++)
      negations = negations + 4'(p2_sign[k]);
  end

  always_comb begin
    rows[0] = {SUM_W{acc_negative}} ^ SUM_W'(acc_term);
    for (int k = 0; k < K; k++)
      rows[k+1] = {SUM_W{p2_sign[k]}} ^ SUM_W'(product_term[k]);
    rows[K+1] = SUM_W'(negations);
  end

  gemm_lane_compress #(
    .ROWS  (ROWS),
    .WIDTH (SUM_W)
  ) u_compress (
    .rows  (rows),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  // Special values
  assign pos_inf = p2_pos_inf || (acc_inf && !acc[31]);
  assign neg_inf = p2_neg_inf || (acc_inf && acc[31]);

  logic              r1_clk;
  logic [SUM_W-1:0]  r1_sum;
  logic [SUM_W-1:1]  r1_carry;
  logic [8:0]        r1_exponent_base;
  logic              r1_nan;
  logic              r1_inf;
  logic              r1_inf_sign;
  logic              r1_block;
  logic              r1_last;

  gemm_clock_gate u_r1_gate (
    .clk       (clk),
    .enable    (p2_valid),
    .test_mode (test_mode),
    .gated_clk (r1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_fresh <= 1'b0;
    else
      result_fresh <= p2_valid;
  end

  // The rounding stage subtracts its leading-zero count from this base
  always_ff @(posedge r1_clk) begin
    r1_sum           <= partial_sum;
    r1_carry         <= partial_carry[SUM_W-1:1];
    r1_exponent_base <= grid_exponent + 9'(MAG_W - 25);
    r1_nan           <= p2_nan || acc_nan || (pos_inf && neg_inf);
    r1_inf           <= pos_inf || neg_inf;
    r1_inf_sign      <= neg_inf;
    r1_block         <= p2_block;
    r1_last          <= p2_last;
  end

  // ==========================================================================
  // Loop stage 2: normalization and rounding
  // ==========================================================================

  gemm_lane_round #(
    .SUM_W (SUM_W)
  ) u_round (
    .sum           (r1_sum),
    .carry         ({r1_carry, 1'b0}),
    .exponent_base (r1_exponent_base),
    .nan           (r1_nan),
    .inf           (r1_inf),
    .inf_sign      (r1_inf_sign),
    .result        (result)
  );

  assign result_block = r1_block;
  assign result_last  = r1_last;

endmodule
