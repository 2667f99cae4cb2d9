// ============================================================================
// gemm_lane_round.sv -- normalize and round the exact sum to FP32
// ============================================================================

module gemm_lane_round #(
  parameter int SUM_W = 30
) (
  input  logic [SUM_W-1:0] sum,
  input  logic [SUM_W-1:0] carry,
  input  logic [8:0]       exponent_base,
  input  logic             nan,
  input  logic             inf,
  input  logic             inf_sign,
  output logic [31:0]      result
);

  // Sums below 2^24 on the grid are exact and only move left. Larger ones
  // move right by a few places and round, so no path has both a long shift
  // and the rounding carry.
  localparam int MAG_W = SUM_W - 1;
  localparam int FAR_W = MAG_W - 24;
  localparam int LZ_W  = $clog2(MAG_W);

  logic [SUM_W-1:0]  total;
  logic [SUM_W-1:0]  negated;
  logic              negative;
  logic [MAG_W-1:0]  magnitude;
  logic              far;

  // Both signs at once, so the magnitude needs no increment after the sum
  assign total     = sum + carry;
  assign negated   = ~sum + ~carry + SUM_W'(2);
  assign negative  = total[SUM_W-1];
  assign magnitude = negative ? negated[MAG_W-1:0] : total[MAG_W-1:0];
  assign far       = |magnitude[MAG_W-1:24];

  // ==========================================================================
  // Far path: short shift and rounding
  // ==========================================================================

  logic [LZ_W-1:0]   far_zeros;
  logic [MAG_W-1:0]  far_normalized;
  logic [23:0]       far_significand;
  logic              guard;
  logic              sticky;
  logic              round_up;
  logic [24:0]       rounded;
  logic [9:0]        far_exponent;
  logic [9:0]        far_exponent_up;
  logic [9:0]        far_exponent_final;

  always_comb begin
    far_zeros = LZ_W'(FAR_W - 1);
    for (int i = 24; i < MAG_W; i++)
      if (magnitude[i])
        far_zeros = LZ_W'(MAG_W - 1 - i);
  end

  assign far_normalized  = magnitude << far_zeros;
  assign far_significand = far_normalized[MAG_W-1 -: 24];
  assign guard           = far_normalized[MAG_W-25];
  assign sticky          = |far_normalized[MAG_W-26:0];
  assign round_up        = guard && (sticky || far_significand[0]);
  assign rounded         = {1'b0, far_significand} + 25'(round_up);

  assign far_exponent       = 10'(exponent_base) - 10'(far_zeros);
  assign far_exponent_up    = far_exponent + 10'd1;
  assign far_exponent_final = rounded[24] ? far_exponent_up : far_exponent;

  // ==========================================================================
  // Close path: exact, long shift
  // ==========================================================================

  logic [4:0]        close_zeros;
  logic [23:0]       close_significand;
  logic signed [9:0] close_exponent;

  always_comb begin
    close_zeros = 5'd23;
    for (int i = 0; i < 24; i++)
      if (magnitude[i])
        close_zeros = 5'(23 - i);
  end

  assign close_significand = magnitude[23:0] << close_zeros;
  assign close_exponent    = 10'(exponent_base) - 10'(FAR_W) - 10'(close_zeros);

  // ==========================================================================
  // Pack
  // ==========================================================================

  // The far path lies at least 2^24 grid steps above the grid exponent, so
  // it cannot flush, and the close path lies below it, so it cannot overflow.
  always_comb begin
    if (nan)
      result = 32'h7FC0_0000;
    else if (inf)
      result = {inf_sign, 8'hFF, 23'd0};
    else if (far && far_exponent_final >= 10'd255)
      result = {negative, 8'hFF, 23'd0};
    else if (far)
      result = {negative, far_exponent_final[7:0], rounded[22:0]};
    else if (!close_significand[23])
      result = 32'h0000_0000;
    else if (close_exponent <= 0)
      result = {negative, 31'd0};
    else
      result = {negative, close_exponent[7:0], close_significand[22:0]};
  end

endmodule
