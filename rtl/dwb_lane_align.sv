// Lane stages L5 and L6: largest exponent, then alignment into the 36-bit window.
// L5 finds the largest key in two rounds of three-way compares and turns each
// key into a right shift, saturated at 36 where the product leaves the window.
// L6 shifts each product, placed at bit 20 of the window, and inverts the
// negative ones. The +1 that completes their two's complement is added in the
// reduction tree as a count of negative terms.
module dwb_lane_align (
  input  logic             l5_clk,
  input  logic             l6_clk,
  input  logic [8:0][15:0] product,
  input  logic [8:0][8:0]  key,
  input  logic [8:0]       negative,
  input  logic             special_nan,
  input  logic             special_infinity,
  input  logic             special_negative,
  output logic [8:0][35:0] term,
  output logic [8:0]       term_negative,
  output logic [8:0]       term_largest_key,
  output logic             term_special_nan,
  output logic             term_special_infinity,
  output logic             term_special_negative
);

  function automatic logic [8:0] largest_of_three(input logic [8:0] first, input logic [8:0] second, input logic [8:0] third);
    logic first_over_second;
    logic first_over_third;
    logic second_over_third;
    first_over_second = first >= second;
    first_over_third = first >= third;
    second_over_third = second >= third;
    if (first_over_second && first_over_third) begin
      return first;
    end
    if (!first_over_second && second_over_third) begin
      return second;
    end
    return third;
  endfunction

  // L5: largest key
  logic [8:0] group_largest [3];
  logic [8:0] largest;

  assign group_largest[0] = largest_of_three(key[0], key[1], key[2]);
  assign group_largest[1] = largest_of_three(key[3], key[4], key[5]);
  assign group_largest[2] = largest_of_three(key[6], key[7], key[8]);
  assign largest = largest_of_three(group_largest[0], group_largest[1], group_largest[2]);

  // L5: shift amounts
  logic [8:0][5:0] shift_next;

  for (genvar i = 0; i < 9; i++) begin : g_shift
    logic [8:0] distance;
    assign distance = largest - key[i];
    assign shift_next[i] = distance >= 9'd36 ? 6'd36 : distance[5:0];
  end

  logic [8:0][15:0] l5_product;
  logic [8:0][5:0]  l5_shift;
  logic [8:0]       l5_negative;
  logic             l5_special_nan;
  logic             l5_special_infinity;
  logic             l5_special_negative;
  logic [8:0]       l5_largest_key;

  always_ff @(posedge l5_clk) begin
    l5_product <= product;
    l5_shift <= shift_next;
    l5_negative <= negative;
    l5_largest_key <= largest;
    l5_special_nan <= special_nan;
    l5_special_infinity <= special_infinity;
    l5_special_negative <= special_negative;
  end

  // L6: align and invert
  logic [8:0][35:0] term_next;

  for (genvar i = 0; i < 9; i++) begin : g_align
    logic [35:0] aligned;
    assign aligned = {l5_product[i], 20'd0} >> l5_shift[i];
    assign term_next[i] = aligned ^ {36{l5_negative[i]}};
  end

  always_ff @(posedge l6_clk) begin
    term <= term_next;
    term_negative <= l5_negative;
    term_largest_key <= l5_largest_key;
    term_special_nan <= l5_special_nan;
    term_special_infinity <= l5_special_infinity;
    term_special_negative <= l5_special_negative;
  end

endmodule
