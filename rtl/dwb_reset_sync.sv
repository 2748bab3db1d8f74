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
  // The bypass is built from kit cells so that synthesis keeps it as one
  // select, where test_mode = 0 cuts the raw reset off the domain. Merged
  // into other gates, the raw reset reached every register in the timing
  // and crossing checks.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_bypass_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass_select (
    .A1 (test_mode),
    .A2 (reset_in_n),
    .B1 (test_mode_n),
    .B2 (second_stage),
    .Y  (reset_n)
  );

endmodule
