// Scan shift through every chain of the dwb netlist
`timescale 1ns/1ps

module dwb_scan_tb;

  // Chain table of the netlist under test: SCAN_CHAINS, CHAIN_LENGTH,
  // CHAIN_INVERTED and check_flops(), generated from the chain record
  `include "scan_chains.svh"

  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int EXTRA_SHIFTS = 256;
  localparam int FLOP_CHECKS = 32;
  localparam int GATED_SHIFTS = 128;
  localparam int REPORTS_PER_CHAIN = 3;

  logic         clk = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Both clocks come from one tester clock in shift
  always #(SHIFT_PERIOD / 2) clk = ~clk;

  dwb u_dwb (
    .clk            (clk),
    .rst_n          (1'b1),
    .pclk           (clk),
    .presetn        (1'b1),
    .s_axis_tdata   ('0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axis_tlast   (1'b0),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (),
    .m_axis_tuser   (),
    .apb_paddr      ('0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .irq            (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bits applied at scan_in, by chain and shift (the first shift is 1)
  bit history [SCAN_CHAINS][];
  int errors [SCAN_CHAINS];
  int flop_errors [SCAN_CHAINS];

  function automatic bit applied(int chain, int shift);
    return shift >= 1 ? history[chain][shift] : 1'b0;
  endfunction

  // A flop at a position holds what entered its chain that many shifts
  // earlier, inverted once for every inverter and QN on the way.
  function automatic void check_flop(int shift, int chain, int position, bit inverted,
                                     logic qn, string name);
    logic expected_qn;
    expected_qn = ~(applied(chain, shift - position) ^ inverted);
    if (qn !== expected_qn) begin
      if (flop_errors[chain] < REPORTS_PER_CHAIN)
        $display("SCAN FAIL chain %0d position %0d flop %s: QN %b after shift %0d, expected %b",
                 chain, position, name, qn, shift, expected_qn);
      flop_errors[chain]++;
    end
  endfunction

  function automatic logic expected_out(int chain, int shift);
    return applied(chain, shift - CHAIN_LENGTH[chain] + 1) ^ CHAIN_INVERTED[chain];
  endfunction

  int longest;
  int shifts;
  int seed;
  int compared [SCAN_CHAINS];
  int gated_ones [SCAN_CHAINS];
  bit passed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    longest = 0;
    for (int c = 0; c < SCAN_CHAINS; c++)
      longest = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
    shifts = longest + EXTRA_SHIFTS;
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      history[c] = new[shifts + GATED_SHIFTS + 1];
      for (int s = 1; s <= shifts + GATED_SHIFTS; s++)
        history[c][s] = 1'($urandom);
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shifts, seed %0d",
             SCAN_CHAINS, longest, shifts, seed);

    // Shift mode: every chain must return its input, delayed by its
    // length and inverted by its parity
    for (int s = 1; s <= shifts; s++) begin
      for (int c = 0; c < SCAN_CHAINS; c++)
        scan_in[c] = history[c][s];
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < SCAN_CHAINS; c++) begin
        if (s < CHAIN_LENGTH[c])
          continue;
        compared[c]++;
        if (scan_out[c] !== expected_out(c, s)) begin
          if (errors[c] < REPORTS_PER_CHAIN)
            $display("SCAN FAIL chain %0d scan_out %b after shift %0d, expected %b",
                     c, scan_out[c], s, expected_out(c, s));
          errors[c]++;
        end
      end
      if (s > shifts - FLOP_CHECKS)
        check_flops(s);
    end

    // Functional mode: scan_out stays 0 while the chains go on shifting
    test_mode = 1'b0;
    for (int s = shifts + 1; s <= shifts + GATED_SHIFTS; s++) begin
      for (int c = 0; c < SCAN_CHAINS; c++)
        scan_in[c] = history[c][s];
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < SCAN_CHAINS; c++) begin
        gated_ones[c] += expected_out(c, s);
        if (scan_out[c] !== 1'b0) begin
          if (errors[c] < REPORTS_PER_CHAIN)
            $display("SCAN FAIL chain %0d scan_out %b with test_mode 0 after shift %0d",
                     c, scan_out[c], s);
          errors[c]++;
        end
      end
    end

    // Results
    passed = 1'b1;
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      if (gated_ones[c] == 0) begin
        $display("SCAN FAIL chain %0d never carried a 1 while test_mode was 0", c);
        passed = 1'b0;
      end
      if (errors[c] != 0 || flop_errors[c] != 0)
        passed = 1'b0;
      $display("chain %2d: %4d flops, %s, scan_out %0d of %0d bits wrong, %0d flop states wrong",
               c, CHAIN_LENGTH[c], CHAIN_INVERTED[c] ? "inverting" : "non-inverting",
               errors[c], compared[c] + GATED_SHIFTS, flop_errors[c]);
    end
    if (passed) begin
      $display("SCAN PASS");
    end else begin
      $error("scan shift failed");
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
