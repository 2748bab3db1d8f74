// Two-flop synchronizer for levels
module dwb_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Every bit is synchronized on its own, so a bus passed through one
  // instance must be a level that changes one bit at a time (Gray code).
  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_stage <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      first_stage <= data_in;
      data_out <= first_stage;
    end
  end

endmodule
