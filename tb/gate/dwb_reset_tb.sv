// Control outputs of dwb after a minimum-length reset from an unknown start
`timescale 1ns/1ps

module dwb_reset_tb;

  localparam realtime CORE_PERIOD = 0.909;
  localparam realtime APB_PERIOD = 10.0;
  localparam realtime APB_PHASE = 2.3;
  localparam realtime CORE_RESET = 5 * APB_PERIOD;
  localparam realtime APB_RESET = 3 * APB_PERIOD;
  localparam int CHECK_APB_CYCLES = 400;
  localparam int REPORTS_PER_OUTPUT = 3;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;

  logic          s_axis_tready;
  logic [255:0]  m_axis_tdata;
  logic          m_axis_tvalid;
  logic          m_axis_tlast;
  logic          m_axis_tuser;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          irq;
  logic [15:0]   scan_out;

  // Free-running clocks, asynchronous to each other
  always #(CORE_PERIOD / 2) clk = ~clk;
  initial begin
    #APB_PHASE;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  // Every input at its idle value
  dwb u_dwb (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .s_axis_tdata   ('0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .apb_paddr      ('0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_pwdata     ('0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Control outputs by domain, each checked from the end of its own reset
  localparam int CORE_OUTPUTS = 4;
  localparam int APB_OUTPUTS = 3;
  localparam int SCAN_OUTPUTS = 16;
  localparam int OUTPUTS = CORE_OUTPUTS + APB_OUTPUTS + SCAN_OUTPUTS;

  logic [OUTPUTS-1:0] control;
  assign control = {scan_out, irq, apb_pslverr, apb_pready,
                    m_axis_tuser, m_axis_tlast, m_axis_tvalid, s_axis_tready};

  function automatic string output_name(int index);
    string names [CORE_OUTPUTS + APB_OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast",
        "m_axis_tuser", "apb_pready", "apb_pslverr", "irq"};
    if (index < CORE_OUTPUTS + APB_OUTPUTS)
      return names[index];
    return $sformatf("scan_out[%0d]", index - CORE_OUTPUTS - APB_OUTPUTS);
  endfunction

  function automatic bit in_apb_domain(int index);
    return index >= CORE_OUTPUTS && index < CORE_OUTPUTS + APB_OUTPUTS;
  endfunction

  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  int unknown [OUTPUTS];
  int samples [OUTPUTS];
  bit [1:0] values_seen [OUTPUTS];
  bit stop = 1'b0;

  // Sampled between the edges of both clocks
  always @(negedge clk) begin
    if (!stop) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (!(in_apb_domain(i) ? apb_checked : core_checked))
          continue;
        samples[i]++;
        if ($isunknown(control[i])) begin
          if (unknown[i] < REPORTS_PER_OUTPUT)
            $display("RESETX FAIL %s is %b at %0.3f ns", output_name(i), control[i], $realtime);
          unknown[i]++;
        end else begin
          values_seen[i][control[i]] = 1'b1;
        end
      end
    end
  end

  bit passed;

  initial begin
    // The negative test holds both resets released from the start
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      presetn = 1'b1;
      $display("reset never asserted");
    end

    fork
      begin
        #APB_RESET;
        presetn = 1'b1;
        apb_checked = 1'b1;
      end
      begin
        #CORE_RESET;
        rst_n = 1'b1;
        core_checked = 1'b1;
      end
    join
    $display("resets released: presetn at %0.1f ns, rst_n at %0.1f ns", APB_RESET, CORE_RESET);

    repeat (CHECK_APB_CYCLES) @(posedge pclk);
    @(negedge pclk);
    stop = 1'b1;

    // Results
    passed = 1'b1;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (samples[i] == 0 || unknown[i] != 0)
        passed = 1'b0;
      $display("%s: %0d samples, %0d unknown, seen%s%s", output_name(i), samples[i], unknown[i],
               values_seen[i][0] ? " 0" : "", values_seen[i][1] ? " 1" : "");
    end
    $display("data outputs at the end: m_axis_tdata %0d, apb_prdata %0d bits unknown",
             $countbits(m_axis_tdata, 'x, 'z), $countbits(apb_prdata, 'x, 'z));
    if (passed) begin
      $display("RESETX PASS");
    end else begin
      $error("control outputs unknown after reset");
      $display("RESETX FAIL");
    end
    $finish;
  end

endmodule
