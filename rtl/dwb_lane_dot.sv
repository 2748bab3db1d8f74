// Nine-product BF16 dot product of one lane, from the L3 registers to L10.
// Each of the seven stages has its own valid bit and a clock gate that opens
// its data registers only for a valid operation, so a bubble costs no data
// toggles. The tag rides along with the data and leaves with the result.
module dwb_lane_dot #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,
  input  logic                 in_valid,
  input  logic [8:0][15:0]     in_a,
  input  logic [8:0][15:0]     in_b,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_sum,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Valid bits and stage clocks, L4 to L10
  logic [10:3]          stage_valid;
  logic [10:4]          stage_clk;
  logic [TAG_WIDTH-1:0] stage_tag [10:3];

  assign stage_valid[3] = in_valid;
  assign stage_tag[3] = in_tag;

  for (genvar stage = 4; stage <= 10; stage++) begin : g_stage
    dwb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_valid[stage-1] | ~reset_n),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[stage])
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        stage_valid[stage] <= 1'b0;
      end else begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end

    logic [TAG_WIDTH-1:0] tag;

    always_ff @(posedge stage_clk[stage]) begin
      tag <= stage_tag[stage-1];
    end

    assign stage_tag[stage] = tag;
  end

  assign out_valid = stage_valid[10];
  assign out_tag = stage_tag[10];

  // L4 products
  logic [8:0][15:0] product;
  logic [8:0][8:0]  key;
  logic [8:0]       product_negative;
  logic             product_special_nan;
  logic             product_special_infinity;
  logic             product_special_negative;

  dwb_lane_multiply u_multiply (
    .clk              (stage_clk[4]),
    .in_a             (in_a),
    .in_b             (in_b),
    .product          (product),
    .key              (key),
    .negative         (product_negative),
    .special_nan      (product_special_nan),
    .special_infinity (product_special_infinity),
    .special_negative (product_special_negative)
  );

  // L5, L6 alignment
  logic [8:0][35:0] term;
  logic [8:0]       term_negative;
  logic [8:0]       term_largest_key;
  logic             term_special_nan;
  logic             term_special_infinity;
  logic             term_special_negative;

  dwb_lane_align u_align (
    .l5_clk                (stage_clk[5]),
    .l6_clk                (stage_clk[6]),
    .product               (product),
    .key                   (key),
    .negative              (product_negative),
    .special_nan           (product_special_nan),
    .special_infinity      (product_special_infinity),
    .special_negative      (product_special_negative),
    .term                  (term),
    .term_negative         (term_negative),
    .term_largest_key      (term_largest_key),
    .term_special_nan      (term_special_nan),
    .term_special_infinity (term_special_infinity),
    .term_special_negative (term_special_negative)
  );

  // L7, L8 reduction
  logic        total_negative;
  logic [39:0] total_magnitude;
  logic [8:0]  total_largest_key;
  logic        total_special_nan;
  logic        total_special_infinity;
  logic        total_special_negative;

  dwb_lane_reduce u_reduce (
    .l7_clk                 (stage_clk[7]),
    .l8_clk                 (stage_clk[8]),
    .term                   (term),
    .term_negative          (term_negative),
    .largest_key            (term_largest_key),
    .special_nan            (term_special_nan),
    .special_infinity       (term_special_infinity),
    .special_negative       (term_special_negative),
    .total_negative         (total_negative),
    .total_magnitude        (total_magnitude),
    .total_largest_key      (total_largest_key),
    .total_special_nan      (total_special_nan),
    .total_special_infinity (total_special_infinity),
    .total_special_negative (total_special_negative)
  );

  // L9, L10 normalize and round
  dwb_lane_round u_round (
    .l9_clk           (stage_clk[9]),
    .l10_clk          (stage_clk[10]),
    .total_negative   (total_negative),
    .total_magnitude  (total_magnitude),
    .largest_key      (total_largest_key),
    .special_nan      (total_special_nan),
    .special_infinity (total_special_infinity),
    .special_negative (total_special_negative),
    .result           (out_sum)
  );

endmodule
