// Lane stage L4: nine BF16 products, exponent keys and special flags
module dwb_lane_multiply (
  input  logic             clk,
  input  logic [8:0][15:0] in_a,
  input  logic [8:0][15:0] in_b,
  output logic [8:0][15:0] product,
  output logic [8:0][8:0]  key,
  output logic [8:0]       negative,
  output logic             special_nan,
  output logic             special_infinity,
  output logic             special_negative
);

  logic [8:0][15:0] product_next;
  logic [8:0][8:0]  key_next;
  logic [8:0]       negative_next;
  logic [8:0]       product_nan;
  logic [8:0]       product_infinity;

  for (genvar i = 0; i < 9; i++) begin : g_pair
    logic [7:0] a_exponent;
    logic [7:0] b_exponent;
    logic [6:0] a_fraction;
    logic [6:0] b_fraction;
    logic       a_zero;
    logic       b_zero;
    logic       a_top;
    logic       b_top;
    logic       a_infinity;
    logic       b_infinity;
    logic       a_nan;
    logic       b_nan;
    logic       live;

    assign a_exponent = in_a[i][14:7];
    assign b_exponent = in_b[i][14:7];
    assign a_fraction = in_a[i][6:0];
    assign b_fraction = in_b[i][6:0];

    // Operand classes, with subnormals read as zero
    assign a_zero = a_exponent == 8'd0;
    assign b_zero = b_exponent == 8'd0;
    assign a_top = a_exponent == 8'hFF;
    assign b_top = b_exponent == 8'hFF;
    assign a_infinity = a_top & (a_fraction == 7'd0);
    assign b_infinity = b_top & (b_fraction == 7'd0);
    assign a_nan = a_top & (a_fraction != 7'd0);
    assign b_nan = b_top & (b_fraction != 7'd0);

    // Product classes
    assign product_nan[i] = a_nan | b_nan | (a_infinity & b_zero) | (a_zero & b_infinity);
    assign product_infinity[i] = ~product_nan[i] & (a_infinity | b_infinity);
    assign live = ~(a_zero | b_zero | a_top | b_top);

    // A zero or special product keeps its raw significand product and takes key 0.
    // It reaches the window only when every key is below 36, and such a sum always flushes to zero.
    assign product_next[i] = {1'b1, a_fraction} * {1'b1, b_fraction};
    assign key_next[i] = live ? {1'b0, a_exponent} + {1'b0, b_exponent} : 9'd0;
    assign negative_next[i] = in_a[i][15] ^ in_b[i][15];
  end

  // Specials of the sum
  logic any_nan;
  logic any_positive_infinity;
  logic any_negative_infinity;

  assign any_nan = |product_nan;
  assign any_positive_infinity = |(product_infinity & ~negative_next);
  assign any_negative_infinity = |(product_infinity & negative_next);

  always_ff @(posedge clk) begin
    product <= product_next;
    key <= key_next;
    negative <= negative_next;
    special_nan <= any_nan | (any_positive_infinity & any_negative_infinity);
    special_infinity <= any_positive_infinity | any_negative_infinity;
    special_negative <= any_negative_infinity;
  end

endmodule
