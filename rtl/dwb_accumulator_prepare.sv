// Accumulator stage A1: unpack both operands and align their exponents ahead of the add.
// The exponent of the first operand is the bank value's, or, when the update
// chains, that of the sum S. If S is being formed in A2 in this same cycle,
// both outcomes of its carry shift are prepared and the carry picks one just
// before the register, which keeps the exponent compare out of the A2 loop.
module dwb_accumulator_prepare (
  input  logic        clk,
  input  logic        chain,
  input  logic        adjacent,
  input  logic [31:0] bank_value,
  input  logic [31:0] lane_value,
  input  logic [9:0]  sum_exponent,
  input  logic [9:0]  next_base_exponent,
  input  logic        next_carry,
  output logic        operand_chain,
  output logic        bank_negative,
  output logic [7:0]  bank_exponent,
  output logic [23:0] bank_significand,
  output logic        bank_zero,
  output logic        bank_nan,
  output logic        bank_infinity,
  output logic        lane_negative,
  output logic [7:0]  lane_exponent,
  output logic [23:0] lane_significand,
  output logic        lane_zero,
  output logic        lane_nan,
  output logic        lane_infinity,
  output logic        first_larger,
  output logic [5:0]  shift,
  output logic [9:0]  larger_exponent
);

  // Unpack, with subnormals read as zero
  logic       bank_zero_next;
  logic       bank_top;
  logic       lane_zero_next;
  logic       lane_top;

  assign bank_zero_next = bank_value[30:23] == 8'd0;
  assign bank_top = bank_value[30:23] == 8'hFF;
  assign lane_zero_next = lane_value[30:23] == 8'd0;
  assign lane_top = lane_value[30:23] == 8'hFF;

  // Exponent of the first operand, before the carry of an adjacent chained sum
  logic [9:0] base_exponent;
  logic [9:0] second_exponent;

  always_comb begin
    if (!chain) begin
      base_exponent = {2'd0, bank_value[30:23]};
    end else if (adjacent) begin
      base_exponent = next_base_exponent;
    end else begin
      base_exponent = sum_exponent;
    end
  end

  assign second_exponent = {2'd0, lane_value[30:23]};

  // Alignment for both values of the carry
  logic [1:0]      larger_option;
  logic [1:0][5:0] shift_option;
  logic [1:0][9:0] larger_exponent_option;

  for (genvar carry = 0; carry < 2; carry++) begin : g_option
    logic [9:0] first_exponent;
    logic [9:0] forward;
    logic [9:0] backward;
    logic [9:0] distance;

    assign first_exponent = base_exponent + 10'(carry);
    assign larger_option[carry] = first_exponent >= second_exponent;
    assign forward = first_exponent - second_exponent;
    assign backward = second_exponent - first_exponent;
    assign distance = larger_option[carry] ? forward : backward;
    assign shift_option[carry] = distance >= 10'd32 ? 6'd32 : distance[5:0];
    assign larger_exponent_option[carry] = larger_option[carry] ? first_exponent : second_exponent;
  end

  logic carry_select;

  assign carry_select = chain & adjacent & next_carry;

  always_ff @(posedge clk) begin
    operand_chain <= chain;
    bank_negative <= bank_value[31];
    bank_exponent <= bank_value[30:23];
    bank_significand <= {1'b1, bank_value[22:0]};
    bank_zero <= bank_zero_next;
    bank_nan <= bank_top & (bank_value[22:0] != 23'd0);
    bank_infinity <= bank_top & (bank_value[22:0] == 23'd0);
    lane_negative <= lane_value[31];
    lane_exponent <= lane_value[30:23];
    lane_significand <= lane_zero_next ? 24'd0 : {1'b1, lane_value[22:0]};
    lane_zero <= lane_zero_next;
    lane_nan <= lane_top & (lane_value[22:0] != 23'd0);
    lane_infinity <= lane_top & (lane_value[22:0] == 23'd0);
    first_larger <= larger_option[carry_select];
    shift <= shift_option[carry_select];
    larger_exponent <= larger_exponent_option[carry_select];
  end

endmodule
