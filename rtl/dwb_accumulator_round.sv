// Accumulator stage A3: normalize and round S to FP32 for the bank write
module dwb_accumulator_round (
  input  logic        clk,
  input  logic        sum_nan,
  input  logic        sum_infinity,
  input  logic        sum_negative,
  input  logic [9:0]  sum_exponent,
  input  logic [31:0] sum_magnitude,
  output logic [31:0] result
);

  // Normalize in five steps that also give the leading-zero count
  logic [31:0] step16;
  logic [31:0] step8;
  logic [31:0] step4;
  logic [31:0] step2;
  logic [31:0] normalized;
  logic [4:0]  leading_zeros;

  assign leading_zeros[4] = sum_magnitude[31:16] == 16'd0;
  assign step16 = leading_zeros[4] ? {sum_magnitude[15:0], 16'd0} : sum_magnitude;
  assign leading_zeros[3] = step16[31:24] == 8'd0;
  assign step8 = leading_zeros[3] ? {step16[23:0], 8'd0} : step16;
  assign leading_zeros[2] = step8[31:28] == 4'd0;
  assign step4 = leading_zeros[2] ? {step8[27:0], 4'd0} : step8;
  assign leading_zeros[1] = step4[31:30] == 2'd0;
  assign step2 = leading_zeros[1] ? {step4[29:0], 2'd0} : step4;
  assign leading_zeros[0] = ~step2[31];
  assign normalized = leading_zeros[0] ? {step2[30:0], 1'b0} : step2;

  // Round to nearest even
  logic        round_up;
  logic [23:0] rounded;

  assign round_up = normalized[7] & ((normalized[6:0] != 7'd0) | normalized[8]);
  assign rounded = {1'b0, normalized[30:8]} + {23'd0, round_up};

  // Exponent without and with the rounding carry
  logic signed [10:0] exponent;
  logic signed [10:0] exponent_carried;
  logic               overflow;
  logic               underflow;
  logic               overflow_carried;
  logic               underflow_carried;

  assign exponent = {1'b0, sum_exponent} - {6'd0, leading_zeros};
  assign exponent_carried = {1'b0, sum_exponent} - {6'd0, leading_zeros} + 11'sd1;
  assign overflow = exponent >= 11'sd255;
  assign underflow = exponent <= 11'sd0;
  assign overflow_carried = exponent_carried >= 11'sd255;
  assign underflow_carried = exponent_carried <= 11'sd0;

  // Result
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
    if (sum_nan) begin
      result_next = dwb_pkg::FP32_QNAN;
    end else if (sum_infinity) begin
      result_next = {sum_negative, dwb_pkg::FP32_INF[30:0]};
    end else if (!normalized[31] || result_underflow) begin
      result_next = 32'd0;
    end else if (result_overflow) begin
      result_next = {sum_negative, dwb_pkg::FP32_INF[30:0]};
    end else begin
      result_next = {sum_negative, result_exponent, rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    result <= result_next;
  end

endmodule
