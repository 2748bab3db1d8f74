// Lane stages L7 and L8: sum of the nine aligned terms.
// L7 reduces the nine sign-extended terms and the count of negative terms to
// a sum and a carry vector in five levels of 3:2 compressors. L8 adds them in
// 41 bits and takes the magnitude, which is below 2^40 for any nine terms.
module dwb_lane_reduce (
  input  logic             l7_clk,
  input  logic             l8_clk,
  input  logic [8:0][35:0] term,
  input  logic [8:0]       term_negative,
  input  logic [8:0]       largest_key,
  input  logic             special_nan,
  input  logic             special_infinity,
  input  logic             special_negative,
  output logic             total_negative,
  output logic [39:0]      total_magnitude,
  output logic [8:0]       total_largest_key,
  output logic             total_special_nan,
  output logic             total_special_infinity,
  output logic             total_special_negative
);

  function automatic logic [81:0] compress(input logic [40:0] first, input logic [40:0] second, input logic [40:0] third);
    logic [40:0] sum;
    logic [39:0] carry;
    sum = first ^ second ^ third;
    carry = (first[39:0] & second[39:0]) | (first[39:0] & third[39:0]) | (second[39:0] & third[39:0]);
    return {carry, 1'b0, sum};
  endfunction

  // L7: operands of the tree
  logic [40:0] operand [10];
  logic [3:0]  negative_count;

  for (genvar i = 0; i < 9; i++) begin : g_extend
    assign operand[i] = {{5{term_negative[i]}}, term[i]};
  end

  always_comb begin
    negative_count = 4'd0;
    for (int i = 0; i < 9; i++) begin
      negative_count = negative_count + {3'd0, term_negative[i]};
    end
  end

  assign operand[9] = {37'd0, negative_count};

  // L7: carry-save tree, ten operands to two
  logic [81:0] level1 [3];
  logic [81:0] level2 [2];
  logic [81:0] level3;
  logic [81:0] level4;
  logic [81:0] level5;

  assign level1[0] = compress(operand[0], operand[1], operand[2]);
  assign level1[1] = compress(operand[3], operand[4], operand[5]);
  assign level1[2] = compress(operand[6], operand[7], operand[8]);

  assign level2[0] = compress(level1[0][40:0], level1[0][81:41], level1[1][40:0]);
  assign level2[1] = compress(level1[1][81:41], level1[2][40:0], level1[2][81:41]);

  assign level3 = compress(level2[0][40:0], level2[0][81:41], level2[1][40:0]);
  assign level4 = compress(level3[40:0], level3[81:41], level2[1][81:41]);
  assign level5 = compress(level4[40:0], level4[81:41], operand[9]);

  logic [40:0] l7_sum;
  logic [40:0] l7_carry;
  logic [8:0]  l7_largest_key;
  logic        l7_special_nan;
  logic        l7_special_infinity;
  logic        l7_special_negative;

  always_ff @(posedge l7_clk) begin
    l7_sum <= level5[40:0];
    l7_carry <= level5[81:41];
    l7_largest_key <= largest_key;
    l7_special_nan <= special_nan;
    l7_special_infinity <= special_infinity;
    l7_special_negative <= special_negative;
  end

  // L8: carry-propagate add and magnitude
  // The negated sum is formed beside the sum, so the magnitude costs a select and not a second carry chain.
  logic [40:0] total;
  logic [39:0] negated_total;
  logic [39:0] magnitude;

  assign total = l7_sum + l7_carry;
  assign negated_total = ~l7_sum[39:0] + ~l7_carry[39:0] + 40'd2;
  assign magnitude = total[40] ? negated_total : total[39:0];

  always_ff @(posedge l8_clk) begin
    total_negative <= total[40];
    total_magnitude <= magnitude;
    total_largest_key <= l7_largest_key;
    total_special_nan <= l7_special_nan;
    total_special_infinity <= l7_special_infinity;
    total_special_negative <= l7_special_negative;
  end

endmodule
