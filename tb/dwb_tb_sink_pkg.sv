// Output stream monitor and checker
package dwb_tb_sink_pkg;
  import dwb_tb_pkg::*;

  // Loops carry a pragma that keeps one simulator from unrolling them,
  // since the unrolled scoreboard and test programs exhausted its memory.

  class dwb_tb_sink;

    typedef struct packed {
      beat_t data;
      logic user;
      logic last;
      logic check_data;
      int job;
      int index;
    } expect_t;

    virtual dwb_tb_if bus;
    expect_t expected [$];
    int tentative = 0;
    int tentative_seen = 0;
    bit checking = 0;
    bit random_mode = 0;
    int ready_percent = 100;
    int stall_max = 1;
    int stall_left = 0;
    longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;
    longint beats = 0;
    longint job_last_cycle [JOB_LIMIT];
    int job_beats [JOB_LIMIT];

    // Output held while waiting for ready
    bit holding = 0;
    logic [257:0] held = '0;

    function new(virtual dwb_tb_if bus);
      this.bus = bus;
      /* verilator unroll_disable */
      for (int j = 0; j < JOB_LIMIT; j++) begin
        job_beats[j] = 0;
        job_last_cycle[j] = -1;
      end
    endfunction

    // Beats of a doorbell still in flight are tentative
    function void expect_beat(beat_t data, bit user, bit last, int job, int index, bit pending,
                              bit check_data = 1);
      expect_t entry;
      entry.check_data = check_data;
      entry.data = data;
      entry.user = user;
      entry.last = last;
      entry.job = job;
      entry.index = index;
      expected.push_back(entry);
      if (pending)
        tentative++;
    endfunction

    function void confirm();
      tentative = 0;
      tentative_seen = 0;
    endfunction

    // A refused doorbell takes back its beats and tells how many were seen
    function int withdraw();
      int seen;
      seen = tentative_seen;
      repeat (tentative)
        void'(expected.pop_back());
      confirm();
      return seen;
    endfunction

    function void flush();
      expected = {};
      confirm();
      holding = 0;
    endfunction

    function bit idle();
      return expected.size() == 0;
    endfunction

    function void set_ready(int percent, int longest_stall);
      ready_percent = percent;
      stall_max = longest_stall < 1 ? 1 : longest_stall;
      stall_left = 0;
    endfunction

    function void stall_for(int cycles);
      stall_left = cycles;
    endfunction

    function string values(beat_t data);
      string text;
      text = "";
      /* verilator unroll_disable */
      for (int j = 7; j >= 0; j--)
        text = {text, $sformatf("%08h%s", data[32*j +: 32], j > 0 ? " " : "")};
      return text;
    endfunction

    task run();
      bit ready;
      bus.request_m_axis_tready = 1;
      -> pins_changed;
      forever begin

        @(posedge bus.clk);

        // Unknown control after reset
        if (checking && $isunknown(bus.m_axis_tvalid))
          fail("m_axis_tvalid is unknown");

        // Stability while not ready
        if (checking && holding) begin
          if (!bus.m_axis_tvalid)
            fail($sformatf("m_axis_tvalid fell without a transfer in cycle %0d", bus.core_cycle));
          else if ({bus.m_axis_tdata, bus.m_axis_tuser, bus.m_axis_tlast} != held)
            fail($sformatf("m_axis payload changed while waiting for tready in cycle %0d", bus.core_cycle));
        end
        holding = checking && bus.m_axis_tvalid && !bus.m_axis_tready;
        held = {bus.m_axis_tdata, bus.m_axis_tuser, bus.m_axis_tlast};

        // Transfer
        if (checking && bus.m_axis_tvalid && bus.m_axis_tready)
          check_beat();

        // Ready for the next edge, driven on the falling edge
        if (random_mode)
          ready = 1'($urandom);
        else if (stall_left > 0) begin
          stall_left--;
          ready = 0;
        end
        else if (ready_percent < 100 && int'(random_next(random_state) % 100) >= ready_percent) begin
          stall_left = int'(random_next(random_state) % 32'(stall_max));
          ready = 0;
        end
        else
          ready = 1;
        @(negedge bus.clk);
        bus.request_m_axis_tready = ready;
        -> pins_changed;
      end
    endtask

    function void check_beat();
      expect_t entry;
      beats++;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected output beat in cycle %0d: tuser %0d tlast %0d data %s",
                       bus.core_cycle, bus.m_axis_tuser, bus.m_axis_tlast, values(bus.m_axis_tdata)));
        return;
      end
      entry = expected.pop_front();
      if (tentative > expected.size()) begin
        tentative--;
        tentative_seen++;
      end
      if (entry.job >= 0 && entry.job < JOB_LIMIT) begin
        job_beats[entry.job]++;
        job_last_cycle[entry.job] = bus.core_cycle;
      end
      if ((entry.check_data && bus.m_axis_tdata !== entry.data) || bus.m_axis_tuser !== entry.user
          || bus.m_axis_tlast !== entry.last) begin
        $display("mismatch: job %0d beat %0d in cycle %0d", entry.job, entry.index, bus.core_cycle);
        $display("  expected tuser %0d tlast %0d data %s", entry.user, entry.last, values(entry.data));
        $display("  got      tuser %0d tlast %0d data %s", bus.m_axis_tuser, bus.m_axis_tlast,
                 values(bus.m_axis_tdata));
        fail($sformatf("output mismatch in job %0d beat %0d", entry.job, entry.index));
      end
    endfunction

  endclass

endpackage
