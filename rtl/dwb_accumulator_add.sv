// Accumulator stage A2: the add that forms the unnormalized sum S, and its register.
// The first operand is S itself when the update chains to the previous one,
// else the bank value. Magnitudes are 32 bits with the sign apart, the smaller
// operand is shifted right with truncation, and a carry out of bit 31 is taken
// by a one-bit right shift. The path from the S register back to itself is the
// one-cycle forwarding loop, so every exponent decision arrives precomputed.
module dwb_accumulator_add (
  input  logic        clk,
  input  logic        chain,
  input  logic        bank_negative,
  input  logic [7:0]  bank_exponent,
  input  logic [23:0] bank_significand,
  input  logic        bank_zero,
  input  logic        bank_nan,
  input  logic        bank_infinity,
  input  logic        lane_negative,
  input  logic [7:0]  lane_exponent,
  input  logic [23:0] lane_significand,
  input  logic        lane_zero,
  input  logic        lane_nan,
  input  logic        lane_infinity,
  input  logic        first_larger,
  input  logic [5:0]  shift,
  input  logic [9:0]  larger_exponent,
  output logic [9:0]  next_base_exponent,
  output logic        next_carry,
  output logic        sum_nan,
  output logic        sum_infinity,
  output logic        sum_negative,
  output logic [9:0]  sum_exponent,
  output logic [31:0] sum_magnitude
);

  // First operand: S or the bank value
  logic        first_negative;
  logic [9:0]  first_exponent;
  logic [31:0] first_magnitude;
  logic        first_zero;
  logic        first_nan;
  logic        first_infinity;
  logic [31:0] second_magnitude;

  assign first_negative = chain ? sum_negative : bank_negative;
  assign first_exponent = chain ? sum_exponent : {2'd0, bank_exponent};
  assign first_magnitude = chain ? sum_magnitude : {bank_significand, 8'd0};
  assign first_zero = chain ? sum_magnitude == 32'd0 : bank_zero;
  assign first_nan = chain ? sum_nan : bank_nan;
  assign first_infinity = chain ? sum_infinity : bank_infinity;
  assign second_magnitude = {lane_significand, 8'd0};

  // Align the smaller operand
  logic [31:0] larger_magnitude;
  logic [31:0] smaller_magnitude;
  logic [31:0] aligned;
  logic        larger_negative;

  assign larger_magnitude = first_larger ? first_magnitude : second_magnitude;
  assign smaller_magnitude = first_larger ? second_magnitude : first_magnitude;
  assign aligned = smaller_magnitude >> shift;
  assign larger_negative = first_larger ? first_negative : lane_negative;

  // Add or subtract magnitudes
  // The reverse difference serves when the aligned operand is the larger magnitude, which an unnormalized S allows.
  logic        subtract;
  logic [32:0] addend;
  logic [32:0] primary;
  logic [31:0] reverse;
  logic        add_carry;
  logic        reversed;
  logic [31:0] result_magnitude;

  assign subtract = first_negative ^ lane_negative;
  assign addend = subtract ? ~{1'b0, aligned} : {1'b0, aligned};
  assign primary = {1'b0, larger_magnitude} + addend + {32'd0, subtract};
  assign reverse = aligned - larger_magnitude;
  assign add_carry = ~subtract & primary[32];
  assign reversed = subtract & primary[32];

  always_comb begin
    if (add_carry) begin
      result_magnitude = primary[32:1];
    end else if (reversed) begin
      result_magnitude = reverse;
    end else begin
      result_magnitude = primary[31:0];
    end
  end

  // Zero operands pass the other one through unchanged
  logic [9:0] larger_exponent_plus_one;

  assign larger_exponent_plus_one = larger_exponent + 10'd1;
  assign next_carry = ~first_zero & ~lane_zero & add_carry;

  always_comb begin
    if (first_zero) begin
      next_base_exponent = {2'd0, lane_exponent};
    end else if (lane_zero) begin
      next_base_exponent = first_exponent;
    end else begin
      next_base_exponent = larger_exponent;
    end
  end

  // S register
  logic        next_nan;
  logic        next_infinity;
  logic        next_negative;
  logic [9:0]  next_exponent;
  logic [31:0] next_magnitude;

  assign next_nan = first_nan | lane_nan | (first_infinity & lane_infinity & subtract);
  assign next_infinity = first_infinity | lane_infinity;
  assign next_exponent = next_carry ? larger_exponent_plus_one : next_base_exponent;

  always_comb begin
    if (first_infinity) begin
      next_negative = first_negative;
    end else if (lane_infinity) begin
      next_negative = lane_negative;
    end else if (first_zero) begin
      next_negative = lane_negative;
    end else if (lane_zero) begin
      next_negative = first_negative;
    end else begin
      next_negative = larger_negative ^ reversed;
    end
  end

  always_comb begin
    if (first_zero) begin
      next_magnitude = second_magnitude;
    end else if (lane_zero) begin
      next_magnitude = first_magnitude;
    end else begin
      next_magnitude = result_magnitude;
    end
  end

  always_ff @(posedge clk) begin
    sum_nan <= next_nan;
    sum_infinity <= next_infinity;
    sum_negative <= next_negative;
    sum_exponent <= next_exponent;
    sum_magnitude <= next_magnitude;
  end

endmodule
