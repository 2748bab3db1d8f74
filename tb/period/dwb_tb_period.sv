// Back-to-back dX tile periods of dwb, by tile width, halos and lane count
//
// Generator of the period table in Leven-DWB specification, section
// Input-gradient tiles (dX). The shapes are 32 rows at widths 1 to 12 and 16
// with each of the 16 halo sets, three of 8 rows and two of full size. For
// each shape five dX tiles of that shape run back to back on kernel slot 0,
// with the input offered at once, no input stall, m_axis_tready always 1,
// and each doorbell rung again until the queue takes it. The period is the
// distance in clk cycles between the last output beats of consecutive
// tiles. One line a shape:
//
//   PERIOD lanes L tile HxW halos TBLR issue N periods P1 P2 P3 P4
//
// where halos gives top, bottom, left and right (1 = halo) and N is the
// issue count H x W x 16 / L. Results are checked by the bench's
// scoreboard as in every bench run. The run passes when every result
// matches and the last line is BENCH PASS; the periods themselves are
// printed, not judged.
//
// It runs on the frozen bench, and with PERIOD_BENCH_1_1 defined on the
// patched bench of release 1.1 and later, whose port watchers it then starts
// as that bench's own run does.
module dwb_tb_period;
  import dwb_tb_pkg::*;
  import dwb_tb_env_pkg::*;

  parameter int LANES = 4;

  dwb_tb_if bus ();

  dwb #(.LANES(LANES)) dut (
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

  class dwb_tb_period_env extends dwb_tb_env;

    localparam int TILES = 5;

    function new(virtual dwb_tb_if bus);
      super.new(bus);
    endfunction

    task measure(input int height, input int width, input logic [3:0] halos);
      int jobs[$];
      int job;
      beat_t beats[$];
      logic [31:0] value;
      string line;

      value = descriptor(KIND_DX, 0, height, width, halos);
      /* verilator unroll_disable */
      repeat (TILES) begin
        make_beats(input_beats(value), beats);
        submit(value, beats, 1, job);
        jobs.push_back(job);
      end
      wait_idle();
      line = $sformatf("PERIOD lanes %0d tile %0dx%0d halos %b%b%b%b issue %0d periods", lane_count,
                       height, width, halos[0], halos[1], halos[2], halos[3],
                       height * width * 16 / lane_count);
      /* verilator unroll_disable */
      for (int k = 1; k < TILES; k++)
        line = $sformatf("%s %0d", line, sink.job_last_cycle[jobs[k]] - sink.job_last_cycle[jobs[k - 1]]);
      $display("%s", line);
    endtask

    task run_periods();
      int watchdog_us;
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("watchdog_us=%d", watchdog_us))
        watchdog_us = 20000;
      test = "dx_period";
      failure_limit = 1;
      random_seed(seed);
      sink.random_state = 64'h2545_F491_4F6C_DD1D ^ 64'(seed);

      fork
        watch_core_reset();
        watch_idle_ready();
        watch_apb();
`ifdef PERIOD_BENCH_1_1
        spans.run();
        irq_watch.run();
`endif
        apb.run();
        source.run();
        sink.run();
        watchdog(watchdog_us);
      join_none

      power_up(0);
      read_id();
      wait_idle();
      knobs.no_stalls();
      load_kernel(0);

      // 32 rows at widths 1 to 12 and 16, with each of the 16 halo sets
      /* verilator unroll_disable */
      for (int set = 0; set < 16; set++) begin
        logic [3:0] halos;
        halos = set[3:0];
        /* verilator unroll_disable */
        for (int width = 1; width <= 16; width++)
          if (width <= 12 || width == 16)
            measure(32, width, halos);
      end
      // 8 rows, for the share of each row in the period
      measure(8, 1, 4'b0000);
      measure(8, 4, 4'b0000);
      measure(8, 32, 4'b0000);
      // full size
      measure(32, 32, 4'b0000);
      measure(32, 30, 4'b1111);
      finish_run();
    endtask

  endclass

  dwb_tb_period_env env;

  initial begin
    env = new(bus);
    env.run_periods();
  end

endmodule
