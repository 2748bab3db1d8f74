// Port signals of dwb as the testbench drives and observes them
interface dwb_tb_if;
  import dwb_tb_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Input values requested by the testbench classes
  logic         request_rst_n = 0;
  logic         request_presetn = 0;
  logic [255:0] request_s_axis_tdata = '0;
  logic         request_s_axis_tvalid = 0;
  logic         request_s_axis_tlast = 0;
  logic         request_m_axis_tready = 1;
  logic [11:0]  request_apb_paddr = '0;
  logic         request_apb_psel = 0;
  logic         request_apb_penable = 0;
  logic         request_apb_pwrite = 0;
  logic [31:0]  request_apb_pwdata = '0;

  // Core clock cycles, counted on the falling edge so that every reader
  // at a rising edge sees one value
  longint core_cycle = 0;
  real period_ns = 0.909;

  // The classes never write the pins themselves. A simulator may not wake
  // the design on a write made through a virtual interface, so the pins
  // are driven here, from the requests, each time the classes raise
  // pins_changed.
  initial begin
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    apply();
  end

  always @(pins_changed)
    apply();

  function automatic void apply();
    rst_n = request_rst_n;
    presetn = request_presetn;
    s_axis_tdata = request_s_axis_tdata;
    s_axis_tvalid = request_s_axis_tvalid;
    s_axis_tlast = request_s_axis_tlast;
    m_axis_tready = request_m_axis_tready;
    apb_paddr = request_apb_paddr;
    apb_psel = request_apb_psel;
    apb_penable = request_apb_penable;
    apb_pwrite = request_apb_pwrite;
    apb_pwdata = request_apb_pwdata;
  endfunction

  // Core clock
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk = 0;
    forever begin
      #(period_ns - high_ns);
      clk = 1;
      #(high_ns);
      clk = 0;
    end
  end

  // The APB clock starts at an odd phase so its edges wander against clk
  initial begin
    pclk = 0;
    #3.217;
    forever begin
      pclk = 1;
      #5.0;
      pclk = 0;
      #5.0;
    end
  end

  always @(negedge clk)
    core_cycle <= core_cycle + 1;

endinterface
