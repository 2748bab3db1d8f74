diff -ruN a/tb/dwb_tb_apb_pkg.sv b/tb/dwb_tb_apb_pkg.sv
--- a/tb/dwb_tb_apb_pkg.sv
+++ b/tb/dwb_tb_apb_pkg.sv
@@ -11,6 +11,10 @@
     bit random_mode = 0;
     int access_cycles = 0;
 
+    // pclk edges of the last transfer's decision and completion
+    longint setup_edge = 0;
+    longint completion_edge = 0;
+
     function new(virtual dwb_tb_if bus);
       this.bus = bus;
     endfunction
@@ -80,6 +84,8 @@
 
       // Access
       @(posedge bus.pclk);
+      setup_edge = bus.apb_cycle;
+      completion_edge = -1;
       if (!bus.presetn)
         aborted = 1;
       else begin
@@ -94,6 +100,7 @@
             break;
           end
           if (bus.apb_pready) begin
+            completion_edge = bus.apb_cycle;
             read_data = bus.apb_prdata;
             error = bus.apb_pslverr;
             break;
diff -ruN a/tb/dwb_tb_env_pkg.sv b/tb/dwb_tb_env_pkg.sv
--- a/tb/dwb_tb_env_pkg.sv
+++ b/tb/dwb_tb_env_pkg.sv
@@ -61,6 +61,16 @@
     int reports_taken = 0;
     int reports_lost = 0;
 
+    // IRQ_STATUS bit 2 as last read after a report. It is unknown after a
+    // write to it, a reset or a report that was not read alone.
+    bit long_stall_known = 1;
+    bit long_stall_bit = 0;
+    int long_stall_checks = 0;
+
+    // Set by a W1C of bit 2, which may have cleared a long stall's bit
+    // before it was read
+    bit long_stall_cleared = 0;
+
     function new(virtual dwb_tb_if bus);
       this.bus = bus;
     endfunction
@@ -261,14 +271,67 @@
         saturated++;
     endfunction
 
+    // Bit 2 must be set after a report with a long stall, and a report below
+    // the threshold must leave it as it was
+    function void check_long_stall(int job, string what, logic [31:0] stalls, logic [31:0] status);
+      if (long_stall(stalls) && !status[IRQ_LONG_STALL] && !long_stall_cleared)
+        fail($sformatf("job %0d %s reported STALLS 0x%08h, but IRQ_STATUS reads 0x%08h", job, what, stalls, status));
+      else if (!long_stall(stalls) && long_stall_known && status[IRQ_LONG_STALL] != long_stall_bit)
+        fail($sformatf("job %0d %s reported STALLS 0x%08h, and IRQ_STATUS bit 2 went from %0d to %0d", job, what,
+                       stalls, long_stall_bit, status[IRQ_LONG_STALL]));
+      long_stall_known = 1;
+      long_stall_bit = status[IRQ_LONG_STALL];
+      long_stall_cleared = 0;
+      long_stall_checks++;
+    endfunction
+
     function void report();
       $display("STALLS: %0d checks exact, %0d within bounds, %0d edges counted in both fields, %0d saturated",
                exact_checks, bounded_checks, both_edges, saturated);
+      $display("IRQ_STATUS bit 2: %0d checks against STALLS", long_stall_checks);
       $display("LAST_CYCLES: %0d checks exact", exact_cycle_checks);
     endfunction
 
   endclass
 
+  // irq as it stands after each pclk edge. The edge at which it rises is
+  // the load edge of a report when the bit that the report sets is enabled.
+  class dwb_tb_irq_watch;
+
+    virtual dwb_tb_if bus;
+    longint rise_edge = -1;
+    longint fall_edge = -1;
+    int rises = 0;
+    int falls = 0;
+
+    // pclk edges from a job's last output beat to its load, and from the
+    // decision of a write to the edge at which it takes effect
+    int load_latency = 4;
+    int write_offset = 1;
+
+    function new(virtual dwb_tb_if bus);
+      this.bus = bus;
+    endfunction
+
+    task run();
+      logic level;
+      level = 1'b0;
+      forever begin
+        @(negedge bus.pclk);
+        if (bus.irq === 1'b1 && level !== 1'b1) begin
+          rise_edge = bus.apb_cycle;
+          rises++;
+        end
+        if (bus.irq !== 1'b1 && level === 1'b1) begin
+          fall_edge = bus.apb_cycle;
+          falls++;
+        end
+        level = bus.irq;
+      end
+    endtask
+
+  endclass
+
   // Resets, job submission and the test programs. Every job goes
   // through submit, which rings the doorbell, gives the input beats to the
   // source and the expected beats to the sink, and replays the job on the
@@ -297,6 +360,7 @@
     dwb_tb_sink sink;
     dwb_tb_knobs knobs;
     dwb_tb_spans spans;
+    dwb_tb_irq_watch irq_watch;
 
     real period_ns = 0.909;
     string test = "workload";
@@ -347,6 +411,7 @@
       sink = new(bus);
       knobs = new;
       spans = new(bus);
+      irq_watch = new(bus);
     endfunction
 
     //--------------------------------------------------------------------------
@@ -446,6 +511,10 @@
     task apb_write(input logic [11:0] address, input logic [31:0] data);
       logic [31:0] unused;
       bit error, aborted;
+      if (address == REG_IRQ_STATUS && data[IRQ_LONG_STALL]) begin
+        spans.long_stall_known = 0;
+        spans.long_stall_cleared = 1;
+      end
       apb.transfer(1, address, data, 0, unused, error, aborted);
       if (error)
         fail($sformatf("write of 0x%08h to 0x%03h ended with pslverr", data, address));
@@ -518,8 +587,10 @@
       if (delta > 32'(pending_done.size()))
         fail($sformatf("JOBS_DONE advanced by %0d with %0d jobs outstanding", delta, pending_done.size()));
       else if (delta > 0) begin
-        logic [31:0] cycles, stalls, again;
+        logic [31:0] cycles, stalls, status, again;
         int job;
+        if (delta > 1)
+          spans.long_stall_known = 0;
         /* verilator unroll_disable */
         repeat (delta) begin
           job = pending_done.pop_front();
@@ -535,11 +606,17 @@
           // A report between the reads would make them describe two jobs.
           // The next poll then takes the new count.
           apb_read(REG_STALLS, stalls);
+          apb_read(REG_IRQ_STATUS, status);
           apb_read(REG_JOBS_DONE, again);
-          if (again == value)
+          if (again == value) begin
             check_span(job, cycles, stalls);
-          else if (spans.exact_wanted[job])
-            fail($sformatf("bench error: job %0d %s was reported with another", job, describe(job_descriptor[job])));
+            spans.check_long_stall(job, describe(job_descriptor[job]), stalls, status);
+          end
+          else begin
+            spans.long_stall_known = 0;
+            if (spans.exact_wanted[job])
+              fail($sformatf("bench error: job %0d %s was reported with another", job, describe(job_descriptor[job])));
+          end
         end
       end
     endtask
@@ -813,7 +890,7 @@
             last = 0;
           if (tlast_fault == TLAST_EARLY && index == early)
             last = 1;
-          source.push(beats[index], last, gap, job);
+          source.push(beats[index], last, gap, job, index == knobs.idle_beat ? knobs.idle_edges : 0);
           index++;
         end
       end
@@ -994,6 +1071,7 @@
       outstanding = {};
       pending_done = {};
       jobs_done_resync = 1;
+      spans.long_stall_known = 0;
       spans.lose_queue();
       forget();
     endfunction
@@ -1040,6 +1118,7 @@
       bus.request_presetn = 0;
       -> pins_changed;
       jobs_done_resync = 1;
+      spans.long_stall_known = 0;
       jobs_done_seen = 0;
       knobs.errors_allowed = 0;
       fork
@@ -1088,7 +1167,7 @@
     task read_id();
       logic [31:0] id;
       apb_read(REG_ID, id);
-      if (id[31:16] != 16'h4457 || id[15:8] != 8'h02)
+      if (id[31:16] != 16'h4457 || id[15:8] != ID_VERSION)
         fail($sformatf("ID reads 0x%08h", id));
       lane_count = int'(id[7:0]);
       if (lane_count != 2 && lane_count != 4)
@@ -1536,7 +1615,7 @@
 
 
     task check_reset_values(input string what);
-      read_expect(REG_ID, {16'h4457, 8'h02, 8'(lane_count)}, what);
+      read_expect(REG_ID, {16'h4457, ID_VERSION, 8'(lane_count)}, what);
       read_expect(REG_JOB, 0, what);
       read_expect(REG_DOORBELL, 0, what);
       read_expect(REG_STATUS, 32'h5, what);
@@ -1877,6 +1956,279 @@
                  done_before, done_after, stalls_before, stalls_first, stalls_after);
     endtask
 
+    // A register read started in the first cycle after a reset ends
+    task first_read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
+      logic [31:0] data;
+      bit error, aborted;
+      apb.transfer(0, address, 32'h0, 1, data, error, aborted);
+      if (error || aborted || data !== expected)
+        fail($sformatf("%s: register 0x%03h reads 0x%08h in the first access after the reset, expected 0x%08h",
+                       what, address, data, expected));
+    endtask
+
+    // IRQ_STATUS and IRQ_ENABLE with bit 2 set and enabled: a core reset
+    // alone keeps both, an APB reset clears both
+    task long_stall_resets();
+      if (!kernel_known[0])
+        load_kernel(0);
+      wait_idle();
+      long_stall_trial(0, LONG_STALL, 32'h7, "long stall before the resets");
+      core_reset(CORE_RESET_NS);
+      first_read_expect(REG_IRQ_STATUS, 32'h5, "core reset with bit 2 set");
+      read_expect(REG_IRQ_ENABLE, 32'h7, "core reset with bit 2 set");
+      expect_irq(1, "irq after a core reset with bit 2 set");
+      core_reset(CORE_RESET_NS);
+      first_read_expect(REG_IRQ_ENABLE, 32'h7, "second core reset with bit 2 set");
+      read_expect(REG_IRQ_STATUS, 32'h5, "second core reset with bit 2 set");
+      wait_ready();
+      apb_reset(APB_RESET_NS);
+      first_read_expect(REG_IRQ_STATUS, 32'h0, "APB reset with bit 2 set");
+      read_expect(REG_IRQ_ENABLE, 32'h0, "APB reset with bit 2 set");
+      expect_irq(0, "irq after an APB reset with bit 2 set");
+      apb_write(REG_IRQ_ENABLE, 32'h7);
+      apb_reset(APB_RESET_NS);
+      first_read_expect(REG_IRQ_ENABLE, 32'h0, "APB reset with bit 2 enabled");
+      wait_idle();
+    endtask
+
+    // A long-stall report loaded just before an APB reset, while the core
+    // still holds its status request, is taken again after the reset. clk
+    // runs at 5 MHz from the job's last output beat, so no clk edge falls
+    // between the load and the end of the reset and the core cannot have
+    // seen the APB side's answer. Only bit 2 is enabled before the reset, so
+    // the rise of irq marks the load edge and shows bit 2 set.
+    task long_stall_second_report();
+      logic [31:0] stalls, cycles;
+      realtime load_ns, clk_rise_ns;
+      longint start;
+      int job, rises;
+      string what;
+      what = "long stall reported just before an APB reset";
+
+      // A kernel load first, so that the long stall is not the first report
+      // since the last APB reset
+      load_kernel(0);
+      wait_idle();
+      clear_irq_status(what);
+      apb_write(REG_IRQ_ENABLE, 32'h4);
+      rises = irq_watch.rises;
+      long_stall_job(0, LONG_STALL + 4, job);
+      stalls = stalls_value(0, LONG_STALL + 4);
+
+      // Core slowed after the last beat, reset half a pclk after the load
+      start = bus.core_cycle;
+      /* verilator unroll_disable */
+      while (sink.job_beats[job] < output_beats(job_descriptor[job]) && bus.core_cycle - start < HANG_CYCLES)
+        @(posedge bus.clk);
+      bus.slow_period_ns = 200.0;
+      start = bus.apb_cycle;
+      /* verilator unroll_disable */
+      while (bus.irq !== 1'b1 && bus.apb_cycle - start < 1000)
+        @(negedge bus.pclk);
+      if (bus.irq !== 1'b1) begin
+        bus.slow_period_ns = 0.0;
+        fail($sformatf("%s: irq did not rise for the report with IRQ_ENABLE 0x4", what));
+        wait_idle();
+        return;
+      end
+      load_ns = $realtime - 5.0;
+      apb_reset(APB_RESET_NS);
+      clk_rise_ns = bus.clk_rise_ns;
+      first_read_expect(REG_IRQ_STATUS, 32'h0, what);
+      if (clk_rise_ns > load_ns - 25.0)
+        fail($sformatf("bench error: %s, clk rose at %0.1f ns, after two pclk periods before the load at %0.1f ns",
+                       what, clk_rise_ns, load_ns));
+      bus.slow_period_ns = 0.0;
+      rises = irq_watch.rises;
+      read_expect(REG_IRQ_ENABLE, 32'h0, what);
+      expect_irq(0, what);
+
+      // The second report, with bit 2 not enabled
+      wait_idle();
+      read_expect(REG_JOBS_DONE, 32'h1, what);
+      read_expect(REG_STALLS, stalls, what);
+      read_expect(REG_IRQ_STATUS, 32'h5, what);
+      apb_read(REG_LAST_CYCLES, cycles);
+      if (cycles < LONG_STALL + 4)
+        fail($sformatf("%s: LAST_CYCLES reads %0d, below the output wait of %0d", what, cycles, LONG_STALL + 4));
+      if (irq_watch.rises != rises || bus.irq !== 1'b0)
+        fail($sformatf("%s: irq rose after the reset with IRQ_ENABLE 0", what));
+      $display("%s: taken again after it, STALLS 0x%08h, LAST_CYCLES %0d", what, stalls, cycles);
+
+      // Bit 2 alone on irq
+      apb_write(REG_IRQ_ENABLE, 32'h4);
+      expect_irq(1, $sformatf("%s, bit 2 enabled", what));
+      apb_write(REG_IRQ_STATUS, 32'h1);
+      read_expect(REG_IRQ_STATUS, 32'h4, what);
+      apb_write(REG_IRQ_ENABLE, 32'h3);
+      expect_irq(0, $sformatf("%s, bit 2 disabled", what));
+      apb_write(REG_IRQ_ENABLE, 32'h0);
+      clear_irq_status(what);
+    endtask
+
+    // Jobs A and B done during an APB reset, behind the report of a job X
+    // that is still crossing when the reset starts and is taken after it.
+    // No transfer starts while X's is in flight, so A and B are reported
+    // together and STALLS and bit 2 must describe B alone. X's output is held
+    // until delay cycles after the decision of B's doorbell, so that the core
+    // finds an entry free for B, and the reset starts when s_axis_tready
+    // rises for B's input. If X's report is lost or B is refused, the trial
+    // proves nothing and taken stays 0.
+    task merged_report(input bit last_long, input int delay, output bit taken);
+      logic [31:0] value, done, stalls, status, cycles, expected;
+      beat_t beats[$];
+      beat_t results[$];
+      int x, a, b, held_a;
+      longint start, reset_end, x_last, a_last, b_last, input_end;
+      string what;
+      int rises;
+      taken = 0;
+      what = "two jobs in one report, the first one long";
+      if (last_long)
+        what = "two jobs in one report, the last one long";
+
+      // irq shows a report of X that lands before the reset
+      clear_irq_status(what);
+      apb_write(REG_IRQ_ENABLE, 32'h1);
+      rises = irq_watch.rises;
+
+      // X and A queued, the output held
+      sink.hold_for(1000000);
+      value = descriptor(KIND_DX, 0, 1, 1);
+      make_beats(input_beats(value), beats);
+      submit(value, beats, 1, x, TLAST_RIGHT, 1);
+      value = descriptor(KIND_DX, 0, 3, 4);
+      make_beats(input_beats(value), beats);
+      submit(value, beats, 1, a, TLAST_RIGHT, 1);
+      start = bus.core_cycle;
+      /* verilator unroll_disable */
+      while ((source.job_accepted[a] < input_beats(value) || bus.m_axis_tvalid !== 1'b1)
+             && bus.core_cycle - start < HANG_CYCLES)
+        @(posedge bus.clk);
+
+      // B's doorbell, its input offered at once
+      value = descriptor(KIND_DX, 1, 3, 4);
+      make_beats(input_beats(value), beats);
+      dx_tile(value, beats, results);
+      b = job_count;
+      apb_write(REG_JOB, value);
+      /* verilator unroll_disable */
+      foreach (results[i])
+        sink.expect_beat(results[i], 0, i == results.size() - 1, b, i, 1);
+      source.doorbell_pending = 1;
+      push_input(b, value, beats, TLAST_RIGHT);
+      source.offer_now();
+      sink.hold_after(last_long ? a : x, LONG_STALL + 4);
+      spans.doorbell_cycle = bus.core_cycle;
+      flag_ring_done = 0;
+      fork
+        begin
+          apb.transfer(1, REG_DOORBELL, 32'h0, 0, ring_data, ring_error, ring_aborted);
+          flag_ring_done = 1;
+        end
+        begin
+          @(negedge bus.pclk);
+          @(posedge bus.pclk);
+          /* verilator unroll_disable */
+          repeat (delay) @(posedge bus.clk);
+          sink.release_hold();
+        end
+      join_none
+
+      // The core takes B, or refuses it while X still holds its entry
+      start = bus.core_cycle;
+      /* verilator unroll_disable */
+      while (bus.s_axis_tready !== 1'b1 && !(flag_ring_done && ring_error) && bus.core_cycle - start < 2000)
+        @(posedge bus.clk);
+      if (bus.s_axis_tready !== 1'b1) begin
+        wait (flag_ring_done);
+        if (!ring_error)
+          fail($sformatf("%s: B was accepted, but s_axis_tready stayed low for its input", what));
+        $display("%s, release %0d cycles after the doorbell: B refused", what, delay);
+        void'(sink.withdraw());
+        sink.hold_after(-1, 0);
+        source.flush();
+        source.doorbell_pending = 0;
+        knobs.errors_allowed[ERROR_FULL] = 1;
+        wait_idle();
+        clear_errors();
+        return;
+      end
+      sink.confirm();
+      accept_job(value, beats);
+      source.doorbell_pending = 0;
+      if (irq_watch.rises != rises)
+        $display("%s, release %0d cycles after the doorbell: the report of X landed before the reset", what, delay);
+      apb_reset((LONG_STALL + 400) * period_ns);
+      reset_end = bus.core_cycle;
+      wait (flag_ring_done);
+      if (!ring_aborted && ring_error)
+        fail($sformatf("%s: B was refused, but s_axis_tready rose for its input", what));
+
+      // Reports after the reset, and B's span from the ports
+      start = bus.core_cycle;
+      /* verilator unroll_disable */
+      while (sink.job_beats[b] < output_beats(value) && bus.core_cycle - start < HANG_CYCLES)
+        @(posedge bus.clk);
+      x_last = sink.job_last_cycle[x];
+      a_last = sink.job_last_cycle[a];
+      b_last = sink.job_last_cycle[b];
+      if (b_last + 2 >= reset_end)
+        fail($sformatf("bench error: %s, B was done in cycle %0d, after the reset ended in %0d", what, b_last + 2,
+                       reset_end));
+      /* verilator unroll_disable */
+      repeat (40) @(posedge bus.pclk);
+      apb_read(REG_JOBS_DONE, done);
+      apb_read(REG_LAST_CYCLES, cycles);
+      apb_read(REG_STALLS, stalls);
+      apb_read(REG_IRQ_STATUS, status);
+      input_end = source.job_last_cycle[b] < b_last + 1 ? source.job_last_cycle[b] : b_last + 1;
+      expected = stalls_value(spans.edges(dwb_tb_spans::INPUT_IDLE, a_last + 3, input_end),
+                              spans.edges(dwb_tb_spans::OUTPUT_HELD, a_last + 3, b_last + 1));
+      held_a = spans.edges(dwb_tb_spans::OUTPUT_HELD, x_last + 3, a_last + 1);
+      if (long_stall(expected) != last_long || (held_a >= LONG_STALL) == last_long)
+        fail($sformatf("bench error: %s, A held %0d edges and B reports 0x%08h", what, held_a, expected));
+      if (done == 2)
+        $display("%s, release %0d cycles after the doorbell: no report of X after the reset", what, delay);
+      else if (done != 3)
+        fail($sformatf("%s: JOBS_DONE reads %0d after the APB reset, with three jobs done", what, done));
+      else begin
+        taken = 1;
+        if (stalls !== expected)
+          fail($sformatf("%s: STALLS reads 0x%08h, expected 0x%08h of the last job", what, stalls, expected));
+        if (cycles !== 32'(b_last - a_last - 1))
+          fail($sformatf("%s: LAST_CYCLES reads %0d, expected %0d of the last job", what, cycles, b_last - a_last - 1));
+        if (status !== (last_long ? 32'h5 : 32'h1))
+          fail($sformatf("%s: IRQ_STATUS reads 0x%08h, STALLS 0x%08h, the first job's output wait %0d", what,
+                         status, stalls, held_a));
+        $display("%s, release %0d cycles after the doorbell: STALLS 0x%08h, IRQ_STATUS 0x%08h", what, delay, stalls,
+                 status);
+      end
+      wait_idle();
+    endtask
+
+    task merged_reports();
+      int delays[$] = '{8, 6, 10, 7, 9, 5, 11};
+      if (!kernel_known[0])
+        load_kernel(0);
+      if (!kernel_known[1])
+        load_kernel(1);
+      wait_idle();
+      /* verilator unroll_disable */
+      for (int last_long = 0; last_long < 2; last_long++) begin
+        bit taken;
+        taken = 0;
+        /* verilator unroll_disable */
+        foreach (delays[i])
+          if (!taken)
+            merged_report(last_long, delays[i], taken);
+        if (!taken && last_long)
+          fail("no two jobs could be reported together with the last one long");
+        else if (!taken)
+          fail("no two jobs could be reported together with the first one long");
+      end
+    endtask
+
     task sweep(input int mode, input int cycles, input int step);
       /* verilator unroll_disable */
       for (int k = 0; k <= cycles; k += step) begin
@@ -2054,6 +2406,11 @@
       sweep(1, ring_cycles + 6, 1);
       sweep(2, ring_cycles + 6, 2);
       small_jobs(5);
+
+      // Long stall around the resets
+      long_stall_resets();
+      long_stall_second_report();
+      merged_reports();
     endtask
 
     //--------------------------------------------------------------------------
@@ -2196,6 +2553,7 @@
       wait_idle();
 
       // Input wait saturated by a source idle for 65,540 cycles
+      clear_irq_status("before a saturated input wait");
       knobs.pause_beat = 5;
       knobs.pause_cycles = 65540;
       load_kernel(2);
@@ -2204,6 +2562,8 @@
       wait_accepted(job, 9, 66000);
       wait_idle();
       read_expect(REG_STALLS, 32'h0000_FFFF, "kernel load with its source idle for 65,540 cycles");
+      read_expect(REG_IRQ_STATUS, 32'h5, "kernel load with its source idle for 65,540 cycles");
+      clear_irq_status("after a saturated input wait");
       knobs.stalls_exact = 0;
     endtask
 
@@ -2310,9 +2670,9 @@
       apb_write(REG_STALLS, 32'hFFFF_FFFF);
       read_expect(12'h028, 0, "unlisted address after a write");
       read_expect(REG_STALLS, 0, "STALLS after a write");
-      read_expect(REG_ID, {16'h4457, 8'h02, 8'(lane_count)}, "ID after writes");
+      read_expect(REG_ID, {16'h4457, ID_VERSION, 8'(lane_count)}, "ID after writes");
       apb_write(REG_ID, 32'h0);
-      read_expect(REG_ID, {16'h4457, 8'h02, 8'(lane_count)}, "ID after a write");
+      read_expect(REG_ID, {16'h4457, ID_VERSION, 8'(lane_count)}, "ID after a write");
       read_expect(REG_STATUS, 32'h5, "STATUS after reading DOORBELL");
 
       // JOB holds all 32 bits
@@ -2359,7 +2719,7 @@
       // Interrupts and W1C
       expect_irq(0, "irq with nothing enabled");
       apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-      read_expect(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE");
+      read_expect(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
       expect_irq(0, "irq with no status");
       apb_write(REG_IRQ_ENABLE, 32'h0);
       apb_write(REG_JOB, descriptor(6, 0));
@@ -2388,6 +2748,7 @@
       apb_write(REG_IRQ_STATUS, 32'h1);
       expect_irq(0, "irq after W1C of done");
       apb_write(REG_IRQ_ENABLE, 32'h0);
+      test_long_stall();
 
       // LAST_CYCLES of a drain started on an idle engine
       apb_read(REG_JOBS_DONE, done_before);
@@ -2473,6 +2834,217 @@
     endtask
 
     //--------------------------------------------------------------------------
+    // Long stall
+
+    // With nothing running, so that bit 2 is known to be 0 afterwards
+    task clear_irq_status(input string what);
+      apb_write(REG_IRQ_STATUS, 32'h7);
+      read_expect(REG_IRQ_STATUS, 32'h0, what);
+      spans.long_stall_known = 1;
+      spans.long_stall_bit = 0;
+      spans.long_stall_cleared = 0;
+    endtask
+
+    function logic [31:0] stalls_value(int input_wait, int output_wait);
+      return {16'(output_wait > 65535 ? 65535 : output_wait), 16'(input_wait > 65535 ? 65535 : input_wait)};
+    endfunction
+
+    // A 3x4 dX tile on kernel slot 0, queued alone with its input offered
+    // from before the doorbell. Beat 9 waits for input_idle edges with
+    // s_axis_tready high and the first output beat for output_held edges
+    // with m_axis_tready low. The two overlap, and STALLS is exactly
+    // {output_held, input_idle}.
+    task long_stall_job(input int input_idle, input int output_held, output int job);
+      logic [31:0] value;
+      beat_t beats[$];
+      value = descriptor(KIND_DX, 0, 3, 4);
+      make_beats(input_beats(value), beats);
+      knobs.stalls_exact = 1;
+      knobs.idle_beat = input_idle > 0 ? 9 : -1;
+      knobs.idle_edges = input_idle;
+      sink.hold_for(output_held);
+      submit(value, beats, 1, job, TLAST_RIGHT, 1);
+      knobs.idle_beat = -1;
+      knobs.stalls_exact = 0;
+    endtask
+
+    task long_stall_trial(input int input_idle, input int output_held, input logic [31:0] enable,
+                          input string what);
+      int job;
+      bit long_wait;
+      clear_irq_status(what);
+      apb_write(REG_IRQ_ENABLE, enable);
+      long_stall_job(input_idle, output_held, job);
+      wait_idle();
+      long_wait = input_idle >= LONG_STALL || output_held >= LONG_STALL;
+      read_expect(REG_STALLS, stalls_value(input_idle, output_held), what);
+      read_expect(REG_IRQ_STATUS, long_wait ? 32'h5 : 32'h1, what);
+      expect_irq(long_wait && enable[IRQ_LONG_STALL], $sformatf("%s, IRQ_ENABLE 0x%0h", what, enable));
+    endtask
+
+    // The edge at which a write takes effect, from the fall of irq after a
+    // W1C of bit 0. Bit 0 must be set and nothing running.
+    task measure_write_edge();
+      int falls;
+      apb_write(REG_IRQ_ENABLE, 32'h1);
+      expect_irq(1, "irq with bit 0 set and enabled");
+      falls = irq_watch.falls;
+      apb_write(REG_IRQ_STATUS, 32'h1);
+      /* verilator unroll_disable */
+      repeat (3) @(posedge bus.pclk);
+      if (irq_watch.falls != falls + 1) begin
+        fail("irq did not fall after a W1C of IRQ_STATUS bit 0");
+        return;
+      end
+      irq_watch.write_offset = int'(irq_watch.fall_edge - apb.setup_edge);
+      if (irq_watch.fall_edge < apb.setup_edge || irq_watch.fall_edge > apb.completion_edge)
+        fail($sformatf("a W1C decided at pclk edge %0d and completed at %0d took effect at %0d", apb.setup_edge,
+                       apb.completion_edge, irq_watch.fall_edge));
+    endtask
+
+    // A long-stall report and one access to IRQ_STATUS aimed at aim edges
+    // after the report's load: a read decided there, or a W1C of bit 2 that
+    // takes effect there. Bit 2 is enabled for the read and bit 0 for the
+    // W1C, which then cannot hide the load edge. relation gives the edge
+    // actually hit.
+    task load_edge_trial(input bit write, input int aim, output int relation);
+      int job, rises;
+      longint beat_edge, target, start;
+      logic [31:0] data, expected;
+      string what, access;
+      clear_irq_status("before an access at the load edge");
+      apb_write(REG_IRQ_ENABLE, write ? 32'h1 : 32'h4);
+      rises = irq_watch.rises;
+      long_stall_job(0, LONG_STALL + 4, job);
+      start = bus.core_cycle;
+      /* verilator unroll_disable */
+      while (sink.job_beats[job] < output_beats(job_descriptor[job]) && bus.core_cycle - start < HANG_CYCLES)
+        @(posedge bus.clk);
+      beat_edge = bus.apb_cycle;
+      target = beat_edge + irq_watch.load_latency + aim - (write ? irq_watch.write_offset : 0);
+      /* verilator unroll_disable */
+      while (bus.apb_cycle < target - 1)
+        @(posedge bus.pclk);
+      if (write)
+        apb_write(REG_IRQ_STATUS, 32'h4);
+      else
+        apb_read(REG_IRQ_STATUS, data);
+      start = bus.apb_cycle;
+      /* verilator unroll_disable */
+      while (irq_watch.rises == rises && bus.apb_cycle - start < 100)
+        @(posedge bus.pclk);
+      if (irq_watch.rises == rises) begin
+        fail($sformatf("irq did not rise for a long-stall report with IRQ_ENABLE 0x%0h", write ? 1 : 4));
+        relation = -99;
+        wait_idle();
+        return;
+      end
+      irq_watch.load_latency = int'(irq_watch.rise_edge - beat_edge);
+      if (write) begin
+        relation = int'(apb.setup_edge + irq_watch.write_offset - irq_watch.rise_edge);
+        what = $sformatf("W1C of bit 2 taking effect %0d edges after the load", relation);
+        read_expect(REG_IRQ_STATUS, relation <= 0 ? 32'h5 : 32'h1, what);
+      end
+      else begin
+        relation = int'(apb.setup_edge - irq_watch.rise_edge);
+        expected = relation <= 0 ? 32'h0 : 32'h5;
+        if (data !== expected)
+          fail($sformatf("read of IRQ_STATUS decided %0d edges after the load returned 0x%08h, expected 0x%08h",
+                         relation, data, expected));
+      end
+      access = "read";
+      if (write)
+        access = "W1C";
+      if (debug)
+        $display("%s at the load edge: aimed %0d, hit %0d, latency %0d", access, aim, relation,
+                 irq_watch.load_latency);
+      wait_idle();
+    endtask
+
+    // Reads decided at the load edge and the next one, a W1C of bit 2 taking
+    // effect at the load edge and the next one. Each is retried until hit.
+    task load_edge_trials();
+      int wanted[$] = '{0, 1};
+      int hits [2][5];
+      int relation;
+      foreach (hits[w, r])
+        hits[w][r] = 0;
+      /* verilator unroll_disable */
+      for (int write = 0; write < 2; write++)
+        foreach (wanted[i]) begin
+          int attempts;
+          attempts = 0;
+          /* verilator unroll_disable */
+          while (hits[write][wanted[i] + 2] == 0 && attempts < 5) begin
+            load_edge_trial(write, wanted[i], relation);
+            if (relation >= -2 && relation <= 2)
+              hits[write][relation + 2]++;
+            attempts++;
+          end
+          if (hits[write][wanted[i] + 2] == 0 && write)
+            fail($sformatf("no W1C hit %0d edges after the load in %0d reports", wanted[i], attempts));
+          else if (hits[write][wanted[i] + 2] == 0)
+            fail($sformatf("no read hit %0d edges after the load in %0d reports", wanted[i], attempts));
+        end
+      $display("reads of IRQ_STATUS decided 2 edges before the load to 2 after: %0d %0d %0d %0d %0d", hits[0][0],
+               hits[0][1], hits[0][2], hits[0][3], hits[0][4]);
+      $display("W1C of bit 2 taking effect 2 edges before the load to 2 after: %0d %0d %0d %0d %0d", hits[1][0],
+               hits[1][1], hits[1][2], hits[1][3], hits[1][4]);
+    endtask
+
+    task test_long_stall();
+      if (!kernel_known[0])
+        load_kernel(0);
+      wait_idle();
+
+      // Output wait at the threshold
+      long_stall_trial(0, LONG_STALL - 1, 32'h4, "output wait of 4,095");
+      long_stall_trial(0, LONG_STALL, 32'h4, "output wait of 4,096");
+
+      // A write of 0, the enable, and a report below the threshold
+      apb_write(REG_IRQ_STATUS, 32'h0);
+      read_expect(REG_IRQ_STATUS, 32'h5, "IRQ_STATUS after a write of 0");
+      expect_irq(1, "irq after a write of 0 to IRQ_STATUS");
+      apb_write(REG_IRQ_ENABLE, 32'h0);
+      expect_irq(0, "irq with bit 2 set and not enabled");
+      apb_write(REG_IRQ_ENABLE, 32'h4);
+      expect_irq(1, "irq with bit 2 enabled again");
+      apb_write(REG_IRQ_STATUS, 32'h1);
+      read_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after a W1C of bit 0");
+      run_tile(KIND_DX, 0, 1, 2);
+      wait_idle();
+      read_expect(REG_IRQ_STATUS, 32'h5, "IRQ_STATUS after a report below the threshold");
+
+      // W1C of bit 2 alone
+      apb_write(REG_IRQ_STATUS, 32'h4);
+      read_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after a W1C of bit 2");
+      expect_irq(0, "irq after a W1C of bit 2");
+
+      // Input wait at the threshold, the second report with bit 2 disabled
+      long_stall_trial(LONG_STALL - 1, 0, 32'h4, "input wait of 4,095");
+      long_stall_trial(LONG_STALL, 0, 32'h0, "input wait of 4,096");
+      apb_write(REG_IRQ_ENABLE, 32'h4);
+      expect_irq(1, "irq with bit 2 enabled after the report");
+      apb_write(REG_IRQ_STATUS, 32'h3);
+      read_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after a W1C of bits 0 and 1");
+      expect_irq(1, "irq after a W1C of bits 0 and 1");
+      apb_write(REG_IRQ_ENABLE, 32'h3);
+      expect_irq(0, "irq with bit 2 set and only bits 0 and 1 enabled");
+      apb_write(REG_IRQ_STATUS, 32'h4);
+      read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a W1C of bit 2");
+
+      // Both fields
+      long_stall_trial(LONG_STALL - 1, LONG_STALL - 1, 32'h4, "both waits of 4,095");
+      long_stall_trial(LONG_STALL, LONG_STALL, 32'h4, "both waits of 4,096");
+
+      // Accesses at the load edge
+      measure_write_edge();
+      load_edge_trials();
+      apb_write(REG_IRQ_ENABLE, 32'h0);
+      clear_irq_status("after the long-stall checks");
+    endtask
+
+    //--------------------------------------------------------------------------
     // Random job mixes
 
     function int random_size();
@@ -2661,11 +3233,14 @@
       load_kernel(0);
       wait_idle();
       read_expect(REG_STALLS, 32'h0000_0000, "kernel load without a gap");
+      clear_irq_status("before a saturated output wait");
       sink.stall_for(70000);
       run_tile(KIND_DX, 0, 2, 4);
       wait_ready_stall();
       wait_idle();
       read_expect(REG_STALLS, 32'hFFFF_0000, "dX tile with its output held for 70,000 cycles");
+      read_expect(REG_IRQ_STATUS, 32'h5, "dX tile with its output held for 70,000 cycles");
+      clear_irq_status("after a saturated output wait");
       knobs.input_first = 0;
       knobs.stalls_exact = 0;
     endtask
@@ -2779,6 +3354,7 @@
         watch_idle_ready();
         watch_apb();
         spans.run();
+        irq_watch.run();
         apb.run();
         source.run();
         sink.run();
diff -ruN a/tb/dwb_tb_if.sv b/tb/dwb_tb_if.sv
--- a/tb/dwb_tb_if.sv
+++ b/tb/dwb_tb_if.sv
@@ -47,6 +47,14 @@
   longint core_cycle = 0;
   real period_ns = 0.909;
 
+  // APB clock edges, counted the same way
+  longint apb_cycle = 0;
+
+  // A slow period above 0 takes over clk from its next cycle, so that the
+  // core can be held still across a few pclk edges
+  real slow_period_ns = 0.0;
+  realtime clk_rise_ns = 0.0;
+
   // The classes never write the pins themselves. A simulator may not wake
   // the design on a write made through a virtual interface, so the pins
   // are driven here, from the requests, each time the classes raise
@@ -83,13 +91,24 @@
     high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
     clk = 0;
     forever begin
-      #(period_ns - high_ns);
-      clk = 1;
-      #(high_ns);
-      clk = 0;
+      if (slow_period_ns > 0.0) begin
+        #(slow_period_ns / 2.0);
+        clk = 1;
+        #(slow_period_ns / 2.0);
+        clk = 0;
+      end
+      else begin
+        #(period_ns - high_ns);
+        clk = 1;
+        #(high_ns);
+        clk = 0;
+      end
     end
   end
 
+  always @(posedge clk)
+    clk_rise_ns = $realtime;
+
   // The APB clock starts at an odd phase so its edges wander against clk
   initial begin
     pclk = 0;
@@ -105,4 +124,7 @@
   always @(negedge clk)
     core_cycle <= core_cycle + 1;
 
+  always @(negedge pclk)
+    apb_cycle <= apb_cycle + 1;
+
 endinterface
diff -ruN a/tb/dwb_tb_knobs_pkg.sv b/tb/dwb_tb_knobs_pkg.sv
--- a/tb/dwb_tb_knobs_pkg.sv
+++ b/tb/dwb_tb_knobs_pkg.sv
@@ -19,6 +19,11 @@
     int pause_beat = -1;
     int pause_cycles = 0;
 
+    // An input pause before beat idle_beat of each job, counted in edges
+    // with s_axis_tready high
+    int idle_beat = -1;
+    int idle_edges = 0;
+
     // Input offered ahead of every doorbell
     bit input_first = 0;
 
diff -ruN a/tb/dwb_tb_pkg.sv b/tb/dwb_tb_pkg.sv
--- a/tb/dwb_tb_pkg.sv
+++ b/tb/dwb_tb_pkg.sv
@@ -25,6 +25,13 @@
   localparam logic [11:0] REG_LAST_CYCLES = 12'h020;
   localparam logic [11:0] REG_STALLS      = 12'h024;
 
+  localparam logic [7:0] ID_VERSION = 8'h03;
+
+  // IRQ_STATUS and IRQ_ENABLE bits
+  localparam int IRQ_DONE = 0;
+  localparam int IRQ_ERROR = 1;
+  localparam int IRQ_LONG_STALL = 2;
+
   // ERROR bits
   localparam int ERROR_TLAST   = 0;
   localparam int ERROR_FULL    = 1;
@@ -35,6 +42,13 @@
 
   localparam int JOB_LIMIT = 4096;
 
+  // A STALLS field of 4,096 or more is a long stall
+  localparam int LONG_STALL = 4096;
+
+  function automatic bit long_stall(logic [31:0] stalls);
+    return stalls[15:12] != 0 || stalls[31:28] != 0;
+  endfunction
+
   // Raised after the classes change a requested pin value
   event pins_changed;
 
diff -ruN a/tb/dwb_tb_sink_pkg.sv b/tb/dwb_tb_sink_pkg.sv
--- a/tb/dwb_tb_sink_pkg.sv
+++ b/tb/dwb_tb_sink_pkg.sv
@@ -27,6 +27,9 @@
     int stall_left = 0;
     int stall_job = -1;
     int stall_job_cycles = 0;
+    int hold_left = 0;
+    int hold_job = -1;
+    int hold_job_edges = 0;
     longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;
     longint beats = 0;
     longint job_last_cycle [JOB_LIMIT];
@@ -79,6 +82,8 @@
       expected = {};
       confirm();
       holding = 0;
+      hold_left = 0;
+      hold_job = -1;
     endfunction
 
     function bit idle();
@@ -101,6 +106,22 @@
       stall_job_cycles = cycles;
     endfunction
 
+    // A hold lasts a number of edges with m_axis_tvalid high and
+    // m_axis_tready low, so it is exactly the output wait that it causes.
+    function void hold_for(int edges);
+      hold_left = edges;
+    endfunction
+
+    function void release_hold();
+      hold_left = 0;
+    endfunction
+
+    // The hold starts at the edge after the job's last beat
+    function void hold_after(int job, int edges);
+      hold_job = job;
+      hold_job_edges = edges;
+    endfunction
+
     function string values(beat_t data);
       string text;
       text = "";
@@ -136,9 +157,14 @@
         if (checking && bus.m_axis_tvalid && bus.m_axis_tready)
           check_beat();
 
+        if (hold_left > 0 && checking && bus.m_axis_tvalid === 1'b1 && bus.m_axis_tready === 1'b0)
+          hold_left--;
+
         // Ready for the next edge, driven on the falling edge
         if (random_mode)
           ready = 1'($urandom);
+        else if (hold_left > 0)
+          ready = 0;
         else if (stall_left > 0) begin
           stall_left--;
           ready = 0;
@@ -176,6 +202,10 @@
         stall_left = stall_job_cycles;
         stall_job = -1;
       end
+      if (entry.job == hold_job && entry.last) begin
+        hold_left = hold_job_edges;
+        hold_job = -1;
+      end
       if ((entry.check_data && bus.m_axis_tdata !== entry.data) || bus.m_axis_tuser !== entry.user
           || bus.m_axis_tlast !== entry.last) begin
         $display("mismatch: job %0d beat %0d in cycle %0d", entry.job, entry.index, bus.core_cycle);
diff -ruN a/tb/dwb_tb_source_pkg.sv b/tb/dwb_tb_source_pkg.sv
--- a/tb/dwb_tb_source_pkg.sv
+++ b/tb/dwb_tb_source_pkg.sv
@@ -11,6 +11,7 @@
       beat_t data;
       logic last;
       int gap;
+      int idle;
       int job;
     } entry_t;
 
@@ -19,6 +20,7 @@
     bit started = 0;
     bit offer = 0;
     int gap_left = 0;
+    int idle_left = 0;
     bit random_mode = 0;
     // Set while a doorbell of a job with input is being answered; kept here
     // rather than in the test programs for the reason given with the knobs
@@ -40,11 +42,15 @@
       end
     endfunction
 
-    function void push(beat_t data, bit last, int gap, int job);
+    // A gap is a number of cycles with s_axis_tvalid low. An idle pause
+    // instead lasts until that many edges have had s_axis_tready high, so
+    // it is exactly the input wait that it causes.
+    function void push(beat_t data, bit last, int gap, int job, int idle = 0);
       entry_t entry;
       entry.data = data;
       entry.last = last;
       entry.gap = gap;
+      entry.idle = idle;
       entry.job = job;
       queue.push_back(entry);
     endfunction
@@ -64,6 +70,7 @@
         started = 1;
         offer = 1;
         gap_left = 0;
+        idle_left = 0;
         bus.request_s_axis_tvalid = 1;
         bus.request_s_axis_tdata = queue[0].data;
         bus.request_s_axis_tlast = queue[0].last;
@@ -106,10 +113,13 @@
           if (!started) begin
             started = 1;
             gap_left = queue[0].gap;
+            idle_left = queue[0].idle;
           end
+          else if (gap_left == 0 && idle_left > 0 && bus.s_axis_tready === 1'b1 && bus.s_axis_tvalid === 1'b0)
+            idle_left--;
           if (gap_left > 0)
             gap_left--;
-          else
+          else if (idle_left == 0)
             offer = 1;
         end
 
