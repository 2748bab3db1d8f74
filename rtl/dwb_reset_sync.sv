// Reset synchronizer with a test-mode bypass
module dwb_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n
);

  // Both edges of the reset are sampled, so the domain enters and leaves
  // reset on a clock edge. The flops have no reset of their own.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  // Scan drives the reset straight from the port
  assign reset_n = test_mode ? reset_in_n : second_stage;

endmodule
