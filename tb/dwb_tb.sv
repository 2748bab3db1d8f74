// Top-level testbench of dwb
module dwb_tb;
  import dwb_tb_env_pkg::*;

  dwb_tb_if bus ();

  dwb dut (
    .clk           (bus.clk),
    .rst_n         (bus.rst_n),
    .pclk          (bus.pclk),
    .presetn       (bus.presetn),
    .s_axis_tdata  (bus.s_axis_tdata),
    .s_axis_tvalid (bus.s_axis_tvalid),
    .s_axis_tready (bus.s_axis_tready),
    .s_axis_tlast  (bus.s_axis_tlast),
    .m_axis_tdata  (bus.m_axis_tdata),
    .m_axis_tvalid (bus.m_axis_tvalid),
    .m_axis_tready (bus.m_axis_tready),
    .m_axis_tlast  (bus.m_axis_tlast),
    .m_axis_tuser  (bus.m_axis_tuser),
    .apb_paddr     (bus.apb_paddr),
    .apb_psel      (bus.apb_psel),
    .apb_penable   (bus.apb_penable),
    .apb_pwrite    (bus.apb_pwrite),
    .apb_pwdata    (bus.apb_pwdata),
    .apb_prdata    (bus.apb_prdata),
    .apb_pready    (bus.apb_pready),
    .apb_pslverr   (bus.apb_pslverr),
    .irq           (bus.irq),
    .test_mode     (bus.test_mode),
    .scan_en       (bus.scan_en),
    .scan_in       (bus.scan_in),
    .scan_out      (bus.scan_out)
  );

  dwb_tb_env env;

  initial begin
    env = new(bus);
    env.run();
  end

endmodule
