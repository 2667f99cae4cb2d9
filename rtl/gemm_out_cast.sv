// ============================================================================
// gemm_out_cast.sv -- FP32 to E4M3 or E5M2, round to nearest even
// ============================================================================

module gemm_out_cast (
  input  logic        [31:0] value,
  input  logic signed [10:0] exponent,
  input  logic               format,
  output logic        [7:0]  code
);

  logic               sign;
  logic               is_nan;
  logic               is_inf;
  logic               is_zero;

  logic signed [10:0] min_exponent;
  logic signed [10:0] max_exponent;
  logic        [4:0]  bias;
  logic        [6:0]  max_code;
  logic        [7:0]  nan_code;

  logic               subnormal;
  logic               too_large;
  logic               deep;
  logic signed [10:0] depth;
  logic        [2:0]  subnormal_shift;
  logic        [2:0]  shift;
  logic        [5:0]  window;
  logic        [11:0] aligned;
  logic        [3:0]  kept;
  logic               round_bit;
  logic               sticky;
  logic        [4:0]  field;
  logic        [6:0]  packed_code;
  logic               increment;
  logic        [7:0]  rounded;
  logic               saturate;

  assign sign    = value[31];
  assign is_nan  = (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
  assign is_inf  = (value[30:23] == 8'hFF) && (value[22:0] == 23'd0);
  assign is_zero = (value[30:23] == 8'h00);

  // Format constants
  assign min_exponent = format ? -11'sd14 : -11'sd6;
  assign max_exponent = format ? 11'sd15 : 11'sd8;
  assign bias         = format ? 5'd15 : 5'd7;
  assign max_code     = format ? 7'h7B : 7'h7E;
  assign nan_code     = format ? 8'h7E : 8'h7F;

  // Range
  assign subnormal = (exponent < min_exponent);
  assign too_large = (exponent > max_exponent);
  assign depth     = min_exponent - exponent;
  assign deep      = (depth > 11'sd5);

  // Alignment
  // The window holds the hidden bit, three mantissa bits, the round bit and
  // a sticky bit. E5M2 keeps one mantissa bit less, so its window is shifted
  // one place further, and the kept field is read at the same position.
  assign subnormal_shift = !subnormal ? 3'd0 : (deep ? 3'd6 : depth[2:0]);
  assign shift           = subnormal_shift + {2'b00, format};
  assign window          = {1'b1, value[22:19], |value[18:0]};
  assign aligned         = {window, 6'd0} >> shift;
  assign kept            = aligned[11:8];
  assign round_bit       = aligned[7];
  assign sticky          = |aligned[6:0];

  // Rounding
  // A carry out of the mantissa moves into the exponent field, which also
  // turns the largest subnormal into the smallest normal.
  assign field       = subnormal ? 5'd0 : 5'(exponent + $signed({6'd0, bias}));
  assign packed_code = format ? {field[4:0], kept[1:0]} : {field[3:0], kept[2:0]};
  assign increment   = round_bit && (sticky || kept[0]);
  assign rounded     = {1'b0, packed_code} + {7'd0, increment};
  assign saturate    = too_large || (rounded > {1'b0, max_code});

  always_comb begin
    if (is_nan)
      code = nan_code;
    else if (is_inf || (!is_zero && saturate))
      code = {sign, max_code};
    else if (is_zero)
      code = {sign, 7'd0};
    else
      code = {sign, rounded[6:0]};
  end

endmodule
