// Lane stages L9 and L10: normalize and round the sum to FP32.
// L9 shifts the magnitude left until its leading one reaches bit 39, in six
// steps of 32 to 1 bits whose decisions form the leading-zero count. L10
// rounds to nearest even, forms the exponent for both outcomes of the rounding
// carry, applies overflow to infinity and the flush to zero, and picks the
// specials.
module dwb_lane_round (
  input  logic        l9_clk,
  input  logic        l10_clk,
  input  logic        total_negative,
  input  logic [39:0] total_magnitude,
  input  logic [8:0]  largest_key,
  input  logic        special_nan,
  input  logic        special_infinity,
  input  logic        special_negative,
  output logic [31:0] result
);

  // L9: normalize
  logic [39:0] step32;
  logic [39:0] step16;
  logic [39:0] step8;
  logic [39:0] step4;
  logic [39:0] step2;
  logic [39:0] normalized;
  logic [5:0]  leading_zeros;

  assign leading_zeros[5] = total_magnitude[39:8] == 32'd0;
  assign step32 = leading_zeros[5] ? {total_magnitude[7:0], 32'd0} : total_magnitude;
  assign leading_zeros[4] = step32[39:24] == 16'd0;
  assign step16 = leading_zeros[4] ? {step32[23:0], 16'd0} : step32;
  assign leading_zeros[3] = step16[39:32] == 8'd0;
  assign step8 = leading_zeros[3] ? {step16[31:0], 8'd0} : step16;
  assign leading_zeros[2] = step8[39:36] == 4'd0;
  assign step4 = leading_zeros[2] ? {step8[35:0], 4'd0} : step8;
  assign leading_zeros[1] = step4[39:38] == 2'd0;
  assign step2 = leading_zeros[1] ? {step4[37:0], 2'd0} : step4;
  assign leading_zeros[0] = ~step2[39];
  assign normalized = leading_zeros[0] ? {step2[38:0], 1'b0} : step2;

  // L9 registers
  logic              l9_negative;
  logic [39:0]       l9_normalized;
  logic [5:0]        l9_leading_zeros;
  logic signed [9:0] l9_exponent_base;
  logic              l9_special_nan;
  logic              l9_special_infinity;
  logic              l9_special_negative;

  always_ff @(posedge l9_clk) begin
    l9_negative <= total_negative;
    l9_normalized <= normalized;
    l9_leading_zeros <= leading_zeros;
    l9_exponent_base <= {1'b0, largest_key} - 10'd122;
    l9_special_nan <= special_nan;
    l9_special_infinity <= special_infinity;
    l9_special_negative <= special_negative;
  end

  // L10: round to nearest even
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;

  assign sticky = l9_normalized[14:0] != 15'd0;
  assign round_up = l9_normalized[15] & (sticky | l9_normalized[16]);
  assign rounded = {1'b0, l9_normalized[38:16]} + {23'd0, round_up};

  // L10: exponent Emax + n - 161 (n = 39 - leading zeros), without and with the rounding carry
  logic signed [9:0] exponent;
  logic signed [9:0] exponent_carried;
  logic              overflow;
  logic              underflow;
  logic              overflow_carried;
  logic              underflow_carried;

  assign exponent = l9_exponent_base - {4'd0, l9_leading_zeros};
  assign exponent_carried = l9_exponent_base - {4'd0, l9_leading_zeros} + 10'sd1;
  assign overflow = exponent >= 10'sd255;
  assign underflow = exponent <= 10'sd0;
  assign overflow_carried = exponent_carried >= 10'sd255;
  assign underflow_carried = exponent_carried <= 10'sd0;

  // L10: result
  // A carry out of the fraction gives a significand of 2.0, which is 1.0 at the next exponent.
  logic        carry;
  logic [7:0]  result_exponent;
  logic        result_overflow;
  logic        result_underflow;
  logic [31:0] result_next;

  assign carry = rounded[23];
  assign result_exponent = carry ? exponent_carried[7:0] : exponent[7:0];
  assign result_overflow = carry ? overflow_carried : overflow;
  assign result_underflow = carry ? underflow_carried : underflow;

  always_comb begin
    if (l9_special_nan) begin
      result_next = dwb_pkg::FP32_QNAN;
    end else if (l9_special_infinity) begin
      result_next = {l9_special_negative, dwb_pkg::FP32_INF[30:0]};
    end else if (!l9_normalized[39] || result_underflow) begin
      result_next = 32'd0;
    end else if (result_overflow) begin
      result_next = {l9_negative, dwb_pkg::FP32_INF[30:0]};
    end else begin
      result_next = {l9_negative, result_exponent, rounded[22:0]};
    end
  end

  always_ff @(posedge l10_clk) begin
    result <= result_next;
  end

endmodule
