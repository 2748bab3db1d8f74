diff -u a/tb/dwb_tb_apb_pkg.sv b/tb/dwb_tb_apb_pkg.sv
--- a/tb/dwb_tb_apb_pkg.sv
+++ b/tb/dwb_tb_apb_pkg.sv
@@ -50,7 +50,9 @@
     task transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                   input bit immediate, output logic [31:0] read_data, output bit error,
                   output bit aborted);
-      wait (!busy);
+      // Two waiters wake together when busy falls, so each checks again
+      while (busy)
+        wait (!busy);
       busy = 1;
       read_data = '0;
       error = 0;
diff -u a/tb/dwb_tb_env_pkg.sv b/tb/dwb_tb_env_pkg.sv
--- a/tb/dwb_tb_env_pkg.sv
+++ b/tb/dwb_tb_env_pkg.sv
@@ -10,6 +10,265 @@
   // Loops carry a pragma that keeps one simulator from unrolling them,
   // since the unrolled scoreboard and test programs exhausted its memory.
 
+  // Spans and STALLS of the jobs, seen from the ports. Every rising clk edge
+  // is numbered by core_cycle, and running counts of the edges that can count
+  // in STALLS are kept. A job's first and last span edges are known only
+  // within windows, so each check has a low and a high count. The two are
+  // equal where the ports fix the span: a job queued alone or behind a dX
+  // tile or drain, which frees its entry two edges after its last beat.
+  class dwb_tb_spans;
+
+    localparam int INPUT_IDLE = 0;
+    localparam int OUTPUT_HELD = 1;
+    localparam int BOTH_FIELDS = 2;
+    localparam int FIELD_LIMIT = 65535;
+    localparam longint CYCLES_LIMIT = 1048575;
+
+    virtual dwb_tb_if bus;
+
+    // Running counts, indexed by edge
+    int idle_count [$];
+    int held_count [$];
+    int both_count [$];
+
+    // Jobs in queue order, newest being -1 after the queue was lost
+    longint doorbell_cycle = 0;
+    int newest = -1;
+    longint ring_begin [JOB_LIMIT];
+    int previous [JOB_LIMIT];
+    bit exact_wanted [JOB_LIMIT];
+    bit closed [JOB_LIMIT];
+    bit read [JOB_LIMIT];
+    logic [31:0] stalls_read [JOB_LIMIT];
+
+    // The first span edge lies in start_low..start_high and the last in
+    // end_low..end_high. Counting may start anywhere in count_low..count_high
+    // instead, because no edge between the free of the entry ahead and the
+    // push can count.
+    longint start_low [JOB_LIMIT];
+    longint start_high [JOB_LIMIT];
+    longint count_low [JOB_LIMIT];
+    longint count_high [JOB_LIMIT];
+    longint end_low [JOB_LIMIT];
+    longint end_high [JOB_LIMIT];
+
+    // Totals of the run
+    int exact_checks = 0;
+    int bounded_checks = 0;
+    int exact_cycle_checks = 0;
+    int both_edges = 0;
+    int saturated = 0;
+    int reports_taken = 0;
+    int reports_lost = 0;
+
+    function new(virtual dwb_tb_if bus);
+      this.bus = bus;
+    endfunction
+
+    function longint later(longint a, longint b);
+      return a > b ? a : b;
+    endfunction
+
+    function longint earlier(longint a, longint b);
+      return a < b ? a : b;
+    endfunction
+
+    // Sampled at every edge as the design samples them
+    task run();
+      int idle, held;
+      forever begin
+        @(posedge bus.clk);
+        idle = bus.s_axis_tready === 1'b1 && bus.s_axis_tvalid === 1'b0;
+        held = bus.m_axis_tvalid === 1'b1 && bus.m_axis_tready === 1'b0;
+
+        // The count starts at 1 where the clock's first value is taken as
+        // a falling edge, so a missing first number is filled
+        if (longint'(idle_count.size()) > bus.core_cycle)
+          fail($sformatf("bench error: edge %0d sampled twice", bus.core_cycle));
+        /* verilator unroll_disable */
+        while (longint'(idle_count.size()) < bus.core_cycle) begin
+          idle_count.push_back(idle_count.size() > 0 ? idle_count[$] : 0);
+          held_count.push_back(held_count.size() > 0 ? held_count[$] : 0);
+          both_count.push_back(both_count.size() > 0 ? both_count[$] : 0);
+        end
+        if (idle_count.size() == 0) begin
+          idle_count.push_back(idle);
+          held_count.push_back(held);
+          both_count.push_back(idle & held);
+        end
+        else begin
+          idle_count.push_back(idle_count[$] + idle);
+          held_count.push_back(held_count[$] + held);
+          both_count.push_back(both_count[$] + (idle & held));
+        end
+      end
+    endtask
+
+    function int edges(int which, longint first, longint last);
+      int preceding;
+      if (last >= longint'(idle_count.size()))
+        last = idle_count.size() - 1;
+      if (first < 0)
+        first = 0;
+      if (last < first)
+        return 0;
+      case (which)
+        INPUT_IDLE: begin
+          preceding = first > 0 ? idle_count[first - 1] : 0;
+          return idle_count[last] - preceding;
+        end
+        OUTPUT_HELD: begin
+          preceding = first > 0 ? held_count[first - 1] : 0;
+          return held_count[last] - preceding;
+        end
+        default: begin
+          preceding = first > 0 ? both_count[first - 1] : 0;
+          return both_count[last] - preceding;
+        end
+      endcase
+    endfunction
+
+    function void accept(int job, bit exact);
+      ring_begin[job] = doorbell_cycle;
+      previous[job] = newest;
+      exact_wanted[job] = exact;
+      closed[job] = 0;
+      read[job] = 0;
+      newest = job;
+    endfunction
+
+    // A core reset loses the queue, so the next job has no job ahead
+    function void lose_queue();
+      newest = -1;
+    endfunction
+
+    // Windows of a job whose entry freed before edge popped_by. The push
+    // lies between the doorbell's start and ring_end, and last_input and
+    // last_output are the edges of the job's last beats (-1 if none).
+    function void close(int job, longint ring_end, longint popped_by, longint last_input,
+                        longint last_output);
+      int ahead;
+      longint own_low, own_high;
+      ahead = previous[job];
+      start_low[job] = ring_begin[job] + 1;
+      start_high[job] = ring_end;
+      count_low[job] = ring_begin[job] + 1;
+      count_high[job] = ring_begin[job] + 1;
+      if (ahead >= 0 && closed[ahead]) begin
+        start_low[job] = later(start_low[job], end_low[ahead] + 2);
+        start_high[job] = later(start_high[job], end_high[ahead] + 2);
+        count_low[job] = end_low[ahead] + 2;
+        count_high[job] = end_high[ahead] + 2;
+      end
+      else if (ahead >= 0) begin
+        start_high[job] = popped_by;
+        count_low[job] = 0;
+        count_high[job] = popped_by;
+      end
+
+      // A dX tile or drain frees its entry two edges after its last beat,
+      // other kinds at an internal edge after their last input beat
+      if (last_output >= 0) begin
+        own_low = last_output + 1;
+        own_high = last_output + 1;
+      end
+      else begin
+        own_low = last_input >= 0 ? last_input : start_low[job] - 1;
+        own_high = popped_by - 2;
+      end
+      end_low[job] = later(own_low, start_low[job] - 1);
+      end_high[job] = own_high;
+      if (ahead >= 0 && closed[ahead]) begin
+        end_low[job] = later(end_low[job], end_low[ahead] + 1);
+        end_high[job] = later(end_high[job], end_high[ahead] + 1);
+      end
+      if (own_low > popped_by - 2)
+        fail($sformatf("job %0d was reported done by edge %0d, before its span can end at edge %0d",
+                       job, popped_by, own_low));
+      end_high[job] = earlier(end_high[job], popped_by - 2);
+      end_low[job] = earlier(end_low[job], end_high[job]);
+      closed[job] = 1;
+    endfunction
+
+    function string range_text(int low, int high);
+      if (low == high)
+        return $sformatf("%0d", low);
+      return $sformatf("%0d to %0d", low, high);
+    endfunction
+
+    // LAST_CYCLES and STALLS as read for a closed job
+    function void check(int job, string what, bit has_input, longint last_input,
+                        logic [31:0] cycles, logic [31:0] stalls);
+      longint input_end_low, input_end_high, cycles_low, cycles_high;
+      int input_low, input_high, output_low, output_high;
+      string windows;
+      read[job] = 1;
+      stalls_read[job] = stalls;
+
+      // Input wait ends with the job's last input beat
+      input_end_low = end_low[job];
+      input_end_high = end_high[job];
+      if (has_input && last_input >= 0) begin
+        input_end_low = earlier(input_end_low, last_input);
+        input_end_high = earlier(input_end_high, last_input);
+      end
+      input_low = 0;
+      input_high = 0;
+      if (has_input) begin
+        input_low = edges(INPUT_IDLE, count_high[job], input_end_low);
+        input_high = edges(INPUT_IDLE, count_low[job], input_end_high);
+      end
+      output_low = edges(OUTPUT_HELD, count_high[job], end_low[job]);
+      output_high = edges(OUTPUT_HELD, count_low[job], end_high[job]);
+      input_low = input_low > FIELD_LIMIT ? FIELD_LIMIT : input_low;
+      input_high = input_high > FIELD_LIMIT ? FIELD_LIMIT : input_high;
+      output_low = output_low > FIELD_LIMIT ? FIELD_LIMIT : output_low;
+      output_high = output_high > FIELD_LIMIT ? FIELD_LIMIT : output_high;
+
+      cycles_low = later(0, end_low[job] - start_high[job] + 1);
+      cycles_high = later(0, end_high[job] - start_low[job] + 1);
+      cycles_low = earlier(cycles_low, CYCLES_LIMIT);
+      cycles_high = earlier(cycles_high, CYCLES_LIMIT);
+
+      windows = $sformatf("span from edge %0d..%0d (counts from %0d..%0d) to edge %0d..%0d",
+                          start_low[job], start_high[job], count_low[job], count_high[job],
+                          end_low[job], end_high[job]);
+      if (int'(stalls[15:0]) < input_low || int'(stalls[15:0]) > input_high)
+        fail($sformatf("STALLS of job %0d %s: input wait %0d, expected %s (%s)", job, what,
+                       stalls[15:0], range_text(input_low, input_high), windows));
+      if (int'(stalls[31:16]) < output_low || int'(stalls[31:16]) > output_high)
+        fail($sformatf("STALLS of job %0d %s: output wait %0d, expected %s (%s)", job, what,
+                       stalls[31:16], range_text(output_low, output_high), windows));
+      if (longint'(cycles) < cycles_low || longint'(cycles) > cycles_high)
+        fail($sformatf("LAST_CYCLES of job %0d %s is %0d, expected %0d to %0d (%s)", job, what,
+                       cycles, cycles_low, cycles_high, windows));
+      if (longint'(cycles) < CYCLES_LIMIT && (stalls[15:0] > cycles || stalls[31:16] > cycles))
+        fail($sformatf("STALLS 0x%08h of job %0d %s exceeds LAST_CYCLES %0d", stalls, job, what, cycles));
+
+      if (input_low == input_high && output_low == output_high) begin
+        exact_checks++;
+        if (has_input)
+          both_edges += edges(BOTH_FIELDS, count_high[job], input_end_low);
+      end
+      else begin
+        bounded_checks++;
+        if (exact_wanted[job])
+          fail($sformatf("bench error: the ports do not fix the span of job %0d %s (%s)", job, what, windows));
+      end
+      if (cycles_low == cycles_high)
+        exact_cycle_checks++;
+      if (stalls[15:0] == 16'hFFFF || stalls[31:16] == 16'hFFFF)
+        saturated++;
+    endfunction
+
+    function void report();
+      $display("STALLS: %0d checks exact, %0d within bounds, %0d edges counted in both fields, %0d saturated",
+               exact_checks, bounded_checks, both_edges, saturated);
+      $display("LAST_CYCLES: %0d checks exact", exact_cycle_checks);
+    endfunction
+
+  endclass
+
   // Resets, job submission and the test programs. Every job goes
   // through submit, which rings the doorbell, gives the input beats to the
   // source and the expected beats to the sink, and replays the job on the
@@ -37,6 +296,7 @@
     dwb_tb_source source;
     dwb_tb_sink sink;
     dwb_tb_knobs knobs;
+    dwb_tb_spans spans;
 
     real period_ns = 0.909;
     string test = "workload";
@@ -86,6 +346,7 @@
       source = new(bus);
       sink = new(bus);
       knobs = new;
+      spans = new(bus);
     endfunction
 
     //--------------------------------------------------------------------------
@@ -257,20 +518,56 @@
       if (delta > 32'(pending_done.size()))
         fail($sformatf("JOBS_DONE advanced by %0d with %0d jobs outstanding", delta, pending_done.size()));
       else if (delta > 0) begin
-        logic [31:0] cycles;
+        logic [31:0] cycles, stalls, again;
         int job;
         /* verilator unroll_disable */
         repeat (delta) begin
           job = pending_done.pop_front();
           job_done_cycle[job] = bus.core_cycle;
+          close_span(job, bus.core_cycle);
+          if (delta > 1 && spans.exact_wanted[job])
+            fail($sformatf("bench error: job %0d %s was reported with another", job, describe(job_descriptor[job])));
         end
         if (delta == 1) begin
           apb_read(REG_LAST_CYCLES, cycles);
           job_cycles_register[job] = cycles;
+
+          // A report between the reads would make them describe two jobs.
+          // The next poll then takes the new count.
+          apb_read(REG_STALLS, stalls);
+          apb_read(REG_JOBS_DONE, again);
+          if (again == value)
+            check_span(job, cycles, stalls);
+          else if (spans.exact_wanted[job])
+            fail($sformatf("bench error: job %0d %s was reported with another", job, describe(job_descriptor[job])));
         end
       end
     endtask
 
+    function longint last_input_edge(int job);
+      if (input_beats(job_descriptor[job]) == 0 || source.job_accepted[job] < input_beats(job_descriptor[job]))
+        return -1;
+      return source.job_last_cycle[job];
+    endfunction
+
+    function longint last_output_edge(int job);
+      if (output_beats(job_descriptor[job]) == 0 || sink.job_beats[job] < output_beats(job_descriptor[job]))
+        return -1;
+      return sink.job_last_cycle[job];
+    endfunction
+
+    function void close_span(int job, longint popped_by);
+      spans.close(job, job_ring_cycle[job], popped_by, last_input_edge(job), last_output_edge(job));
+    endfunction
+
+    function void check_span(int job, logic [31:0] cycles, logic [31:0] stalls);
+      if (debug)
+        $display("job %0d %s: LAST_CYCLES %0d, STALLS 0x%08h, last output beat %0d", job, describe(job_descriptor[job]),
+                 cycles, stalls, last_output_edge(job));
+      spans.check(job, describe(job_descriptor[job]), input_beats(job_descriptor[job]) > 0,
+                  last_input_edge(job), cycles, stalls);
+    endfunction
+
     task wait_free();
       int free;
       bit ready;
@@ -321,9 +618,14 @@
       // it is given 40 pclk cycles to catch up. After a reset the bench
       // cannot know the count and takes it as the new base.
       if (jobs_done_resync) begin
+        longint idle_cycle;
+        idle_cycle = bus.core_cycle;
         /* verilator unroll_disable */
         repeat (20) @(posedge bus.pclk);
         poll_done();
+        /* verilator unroll_disable */
+        foreach (pending_done[i])
+          close_span(pending_done[i], idle_cycle);
         pending_done = {};
         jobs_done_resync = 0;
       end
@@ -504,6 +806,8 @@
             gap += random_range(1, knobs.row_starve_max);
           if (column > 0 && column % 3 == 0 && knobs.block_starve_percent > 0 && random_percent(knobs.block_starve_percent))
             gap += random_range(1, knobs.block_starve_max);
+          if (index == knobs.pause_beat)
+            gap += knobs.pause_cycles;
           last = index == beats.size() - 1;
           if (tlast_fault == TLAST_MISSING && last)
             last = 0;
@@ -569,7 +873,7 @@
 
       // Input offered ahead of the doorbell, at once
       source.doorbell_pending = beats.size() > 0;
-      if (input_first) begin
+      if (input_first || knobs.input_first) begin
         push_input(job_count, value, beats, tlast_fault);
         source.offer_now();
       end
@@ -581,6 +885,7 @@
         foreach (results[i])
           sink.expect_beat(results[i], kind == KIND_DRAIN, i == results.size() - 1, job_count, i, 1, checked);
         apb_write(REG_JOB, value);
+        spans.doorbell_cycle = bus.core_cycle;
         apb.transfer(1, REG_DOORBELL, 32'h0, 0, unused, error, aborted);
         if (!error && !aborted)
           break;
@@ -603,7 +908,7 @@
 
       if (tlast_fault != TLAST_RIGHT)
         knobs.errors_allowed[ERROR_TLAST] = 1;
-      if (!input_first && !hold_input)
+      if (!input_first && !knobs.input_first && !hold_input)
         push_input(job, value, beats, tlast_fault);
     endtask
 
@@ -632,6 +937,7 @@
       job_ring_cycle[job] = bus.core_cycle;
       job_done_cycle[job] = -1;
       job_cycles_register[job] = -1;
+      spans.accept(job, knobs.stalls_exact);
       pending_done.push_back(job);
       outstanding.push_back(job);
       slot = descriptor_slot(value);
@@ -688,6 +994,7 @@
       outstanding = {};
       pending_done = {};
       jobs_done_resync = 1;
+      spans.lose_queue();
       forget();
     endfunction
 
@@ -781,7 +1088,7 @@
     task read_id();
       logic [31:0] id;
       apb_read(REG_ID, id);
-      if (id[31:16] != 16'h4457 || id[15:8] != 8'h01)
+      if (id[31:16] != 16'h4457 || id[15:8] != 8'h02)
         fail($sformatf("ID reads 0x%08h", id));
       lane_count = int'(id[7:0]);
       if (lane_count != 2 && lane_count != 4)
@@ -803,6 +1110,7 @@
 
       if (lane_count != 4)
         $display("note: the figures are specified at four lanes, this design has %0d", lane_count);
+      knobs.input_first = 1;
       load_kernel(0);
 
       // Back-to-back dX tiles
@@ -828,6 +1136,21 @@
       knobs.count_distances = 0;
       drain(1);
       wait_idle();
+      knobs.input_first = 0;
+
+      // Input offered from before every doorbell and the output always
+      // ready leave nothing to count
+      total = 0;
+      /* verilator unroll_disable */
+      for (int j = 0; j < job_count; j++)
+        if (spans.read[j]) begin
+          total++;
+          if (spans.stalls_read[j] != 0)
+            fail($sformatf("STALLS of job %0d %s is 0x%08h with no stall at the ports", j,
+                           describe(job_descriptor[j]), spans.stalls_read[j]));
+        end
+      if (total == 0)
+        fail("no STALLS read in the workload");
 
       // Job times
       /* verilator unroll_disable */
@@ -845,6 +1168,8 @@
           done = $sformatf("%s, doorbell to last input beat %0d cycles", done, source.job_last_cycle[j] - job_ring_cycle[j]);
         if (job_cycles_register[j] >= 0)
           done = $sformatf("%s, LAST_CYCLES %0d", done, job_cycles_register[j]);
+        if (spans.read[j])
+          done = $sformatf("%s, STALLS 0x%08h", done, spans.stalls_read[j]);
         $display("job %0d %s: %s", j, describe(job_descriptor[j]), done);
       end
 
@@ -1211,7 +1536,7 @@
 
 
     task check_reset_values(input string what);
-      read_expect(REG_ID, {16'h4457, 8'h01, 8'(lane_count)}, what);
+      read_expect(REG_ID, {16'h4457, 8'h02, 8'(lane_count)}, what);
       read_expect(REG_JOB, 0, what);
       read_expect(REG_DOORBELL, 0, what);
       read_expect(REG_STATUS, 32'h5, what);
@@ -1220,6 +1545,7 @@
       read_expect(REG_IRQ_STATUS, 0, what);
       read_expect(REG_JOBS_DONE, 0, what);
       read_expect(REG_LAST_CYCLES, 0, what);
+      read_expect(REG_STALLS, 0, what);
     endtask
 
     // A write in the first pclk cycle after presetn rises must take effect
@@ -1234,6 +1560,30 @@
       read_expect(REG_JOB, pattern, what);
     endtask
 
+    // STALLS in the first access after a reset, started at once
+    task first_stalls_read(input string what, output logic [31:0] data);
+      bit error, aborted;
+      apb.transfer(0, REG_STALLS, 32'h0, 1, data, error, aborted);
+      if (error || aborted)
+        fail($sformatf("%s: the first read of STALLS failed", what));
+    endtask
+
+    task stalls_after_apb_reset(input string what);
+      logic [31:0] data;
+      first_stalls_read(what, data);
+      if (data !== 0)
+        fail($sformatf("%s: STALLS reads 0x%08h in the first access after the APB reset", what, data));
+    endtask
+
+    // Used where no report can be in flight at the reset
+    task stalls_after_core_reset(input string what, input logic [31:0] kept);
+      logic [31:0] data;
+      first_stalls_read(what, data);
+      if (data !== kept)
+        fail($sformatf("%s: STALLS reads 0x%08h in the first access after the core reset, 0x%08h before", what,
+                       data, kept));
+    endtask
+
     // A small dX job whose first beat is offered as the core leaves reset
     task first_cycle_job(input string what);
       beat_t beats[$];
@@ -1246,8 +1596,10 @@
       $display("%s: first input beat offered at the end of the core reset, job accepted", what);
     endtask
 
-    // Core reset at the minimum length with a doorbell rung inside it
-    task core_reset_with_doorbell(input string what);
+    // Core reset at the minimum length with a doorbell rung inside it. The
+    // first access after the reset reads STALLS. Whichever branch ends last
+    // starts it before yielding, so the job's input is still offered at once.
+    task core_reset_with_doorbell(input string what, input logic [31:0] stalls_kept);
       logic [31:0] error_bits;
       flag_reset_done = 0;
       flag_ring_done = 0;
@@ -1255,11 +1607,15 @@
         begin
           core_reset(CORE_RESET_NS);
           flag_reset_done = 1;
+          if (flag_ring_done)
+            stalls_after_core_reset(what, stalls_kept);
         end
         begin
           #5.0;
           apb.transfer(1, REG_DOORBELL, 32'h0, 0, ring_data, ring_error, ring_aborted);
           flag_ring_done = 1;
+          if (flag_reset_done)
+            stalls_after_core_reset(what, stalls_kept);
         end
       join_none
       wait (flag_reset_done);
@@ -1290,6 +1646,33 @@
       #(period_ns * (random_range(5, 95) / 100.0));
     endtask
 
+    // Poll JOBS_DONE until the job is counted, so that its LAST_CYCLES and
+    // STALLS are read before a later job can report
+    task wait_reported(input int job);
+      longint start;
+      start = bus.core_cycle;
+      /* verilator unroll_disable */
+      while (job_done_cycle[job] < 0 && !jobs_done_resync && bus.core_cycle - start < HANG_CYCLES)
+        poll_done();
+      if (job_done_cycle[job] < 0 && !jobs_done_resync)
+        fail($sformatf("job %0d %s not reported in %0d cycles", job, describe(job_descriptor[job]), HANG_CYCLES));
+    endtask
+
+    // Stalls longer than the hang limit
+    task wait_accepted(input int job, input int count, input int cycles);
+      longint start;
+      start = bus.core_cycle;
+      /* verilator unroll_disable */
+      while (source.job_accepted[job] < count && bus.core_cycle - start < cycles)
+        @(posedge bus.clk);
+    endtask
+
+    task wait_ready_stall();
+      /* verilator unroll_disable */
+      while (sink.stall_left > 0)
+        @(posedge bus.clk);
+    endtask
+
     task wait_ready();
       int free;
       bit ready;
@@ -1318,7 +1701,7 @@
     // side, mode 2 both; k is the delay in core cycles from the start of the
     // transfer.
     task sweep_trial(input int mode, input int k);
-      logic [31:0] value, done_before, done_after, error_bits;
+      logic [31:0] value, done_before, done_after, error_bits, stalls_before, stalls_first, stalls_after;
       beat_t beats[$];
       beat_t results[$];
       int candidate, free, full;
@@ -1327,8 +1710,11 @@
       // A drain of a zero slot shows a ghost at once; in the APB-only case a
       // dX tile with its input held back shows whether the job was queued.
       done_before = 0;
-      if (mode == 0)
+      stalls_before = 0;
+      if (mode == 0) begin
         apb_read(REG_JOBS_DONE, done_before);
+        apb_read(REG_STALLS, stalls_before);
+      end
       if (mode == 1) begin
         value = descriptor(KIND_DX, 0, 1, 2);
         make_beats(input_beats(value), beats);
@@ -1350,6 +1736,7 @@
       foreach (results[i])
         sink.expect_beat(results[i], mode != 1, i == results.size() - 1, candidate, i, 1);
 
+      spans.doorbell_cycle = bus.core_cycle;
       fork
         begin
           apb.transfer(1, REG_DOORBELL, 32'h0, 1, ring_data, ring_error, ring_aborted);
@@ -1379,6 +1766,13 @@
       if (debug)
         $display("sweep mode %0d k %0d: error %0d aborted %0d, %0d beats seen, cycle %0d", mode, k, ring_error, ring_aborted,
                  sink.job_beats[candidate], bus.core_cycle);
+
+      // STALLS in the first access after the resets. The drain, if it ran,
+      // was queued alone with the output always ready, so it reports 0.
+      first_stalls_read($sformatf("reset %0d cycles into a doorbell", k), stalls_first);
+      if (mode != 0 && stalls_first !== 0)
+        fail($sformatf("%s reset %0d cycles into a doorbell: STALLS reads 0x%08h in the first access after it",
+                       mode == 1 ? "APB" : "both", k, stalls_first));
       if (mode == 1) begin
         /* verilator unroll_disable */
         repeat (8) @(posedge bus.pclk);
@@ -1415,6 +1809,15 @@
       if (done_after - done_before > 32'(full))
         fail($sformatf("%s reset %0d cycles into a doorbell: JOBS_DONE went from %0d to %0d",
                        mode == 0 ? "core" : "both", k, done_before, done_after));
+      if (mode == 0) begin
+        apb_read(REG_STALLS, stalls_after);
+        if (done_after == done_before && (stalls_first !== stalls_before || stalls_after !== stalls_before))
+          fail($sformatf("core reset %0d cycles into a doorbell: STALLS went from 0x%08h to 0x%08h and 0x%08h with no job done",
+                         k, stalls_before, stalls_first, stalls_after));
+        if (done_after != done_before && (stalls_after !== 0 || (stalls_first !== stalls_before && stalls_first !== 0)))
+          fail($sformatf("core reset %0d cycles into a doorbell: STALLS went from 0x%08h to 0x%08h and 0x%08h after the drain",
+                         k, stalls_before, stalls_first, stalls_after));
+      end
       apb_read(REG_ERROR, error_bits);
       if (mode == 0 && ring_error && !ring_aborted && !error_bits[ERROR_RESET])
         fail($sformatf("core reset %0d cycles into a doorbell: refused, but ERROR reads 0x%08h", k, error_bits));
@@ -1422,6 +1825,58 @@
       clear_errors();
     endtask
 
+    // Core resets from a drain's last beats on, before it is done or while
+    // its report crosses. STALLS then keeps the value of the job before, or
+    // takes the drain's, and JOBS_DONE tells which. Both drains hold their
+    // output for different times, so that the two values differ.
+    task core_reset_after_drain(input int delay);
+      logic [31:0] done_before, cycles_before, stalls_before, stalls_first, done_after, cycles_after, stalls_after;
+      string what;
+      int job;
+      what = $sformatf("core reset %0d cycles after the 12th beat of a drain", delay);
+      sink.stall_for(200);
+      drain(5, 0);
+      wait_idle();
+      apb_read(REG_JOBS_DONE, done_before);
+      apb_read(REG_LAST_CYCLES, cycles_before);
+      apb_read(REG_STALLS, stalls_before);
+      if (stalls_before[31:16] == 0)
+        fail($sformatf("bench error: %s, the job before shows no output wait", what));
+
+      // The drain's output is held until its doorbell has been answered
+      sink.stall_for(120);
+      drain(5, 0);
+      job = job_count - 1;
+      wait_output(job, 12);
+      /* verilator unroll_disable */
+      repeat (delay) @(posedge bus.clk);
+      core_reset(CORE_RESET_NS);
+      first_stalls_read(what, stalls_first);
+      wait_ready();
+      apb_read(REG_JOBS_DONE, done_after);
+      apb_read(REG_LAST_CYCLES, cycles_after);
+      apb_read(REG_STALLS, stalls_after);
+      if (done_after == done_before) begin
+        spans.reports_lost++;
+        if (stalls_first !== stalls_before || stalls_after !== stalls_before || cycles_after !== cycles_before)
+          fail($sformatf("%s, no report: STALLS went from 0x%08h to 0x%08h and 0x%08h, LAST_CYCLES from %0d to %0d",
+                         what, stalls_before, stalls_first, stalls_after, cycles_before, cycles_after));
+      end
+      else if (done_after == done_before + 1) begin
+        spans.reports_taken++;
+        if (stalls_first !== stalls_before && stalls_first !== stalls_after)
+          fail($sformatf("%s, report taken: STALLS read 0x%08h first, 0x%08h before and 0x%08h after", what,
+                         stalls_first, stalls_before, stalls_after));
+        close_span(job, bus.core_cycle);
+        check_span(job, cycles_after, stalls_after);
+      end
+      else
+        fail($sformatf("%s: JOBS_DONE went from %0d to %0d", what, done_before, done_after));
+      if (debug)
+        $display("%s: %0d beats out, JOBS_DONE %0d to %0d, STALLS 0x%08h, 0x%08h, 0x%08h", what, sink.job_beats[job],
+                 done_before, done_after, stalls_before, stalls_first, stalls_after);
+    endtask
+
     task sweep(input int mode, input int cycles, input int step);
       /* verilator unroll_disable */
       for (int k = 0; k <= cycles; k += step) begin
@@ -1434,7 +1889,7 @@
     endtask
 
     task test_reset();
-      logic [31:0] done_before, done_after;
+      logic [31:0] done_before, done_after, stalls_before;
       real start;
       int job, ring_cycles;
 
@@ -1451,9 +1906,10 @@
 
       // Core reset during a dX tile's output
       apb_read(REG_JOBS_DONE, done_before);
+      apb_read(REG_STALLS, stalls_before);
       run_tile(KIND_DX, 0, 8, 32);
       wait_output(job_count - 1, 100);
-      core_reset_with_doorbell("core reset in dX output");
+      core_reset_with_doorbell("core reset in dX output", stalls_before);
       wait_idle();
       apb_read(REG_JOBS_DONE, done_after);
       if (done_after != done_before + 1)
@@ -1462,9 +1918,10 @@
 
       // Core reset during a dW tile; slot 2 must keep its contents
       apb_read(REG_JOBS_DONE, done_before);
+      apb_read(REG_STALLS, stalls_before);
       run_tile(KIND_DW, 3, 32, 16);
       wait_input(job_count - 1, 400);
-      core_reset_with_doorbell("core reset in a dW tile");
+      core_reset_with_doorbell("core reset in a dW tile", stalls_before);
       wait_idle();
       apb_read(REG_JOBS_DONE, done_after);
       if (done_after != done_before + 1)
@@ -1474,10 +1931,11 @@
       clear_errors();
 
       // Core reset during a clearing drain
+      apb_read(REG_STALLS, stalls_before);
       sink.set_ready(25, 4);
       drain(2, 1);
       wait_output(job_count - 1, 5);
-      core_reset_with_doorbell("core reset in a drain");
+      core_reset_with_doorbell("core reset in a drain", stalls_before);
       sink.set_ready(100, 1);
       wait_idle();
       drain(4, 0);
@@ -1498,6 +1956,7 @@
       #1.1;
       apb_reset(APB_RESET_NS);
       apb_first_access("APB reset in dX output");
+      read_expect(REG_STALLS, 0, "APB reset in dX output");
       read_expect(REG_ERROR, 0, "APB reset in dX output");
       read_expect(REG_IRQ_ENABLE, 0, "APB reset in dX output");
       read_expect(REG_IRQ_STATUS, 0, "APB reset in dX output");
@@ -1516,12 +1975,14 @@
       wait_input(job_count - 1, 200);
       apb_reset(APB_RESET_NS);
       apb_first_access("APB reset in a dW tile");
+      read_expect(REG_STALLS, 0, "APB reset in a dW tile");
       wait_idle();
       read_expect(REG_JOBS_DONE, 1, "APB reset in a dW tile, job done after it");
       sink.set_ready(10, 8);
       drain(4, 1);
       wait_output(job_count - 1, 4);
       apb_reset(APB_RESET_NS);
+      stalls_after_apb_reset("APB reset in a drain");
       sink.set_ready(100, 1);
       wait_idle();
       read_expect(REG_JOBS_DONE, 1, "APB reset in a drain, job done after it");
@@ -1530,7 +1991,16 @@
       run_tile(KIND_DW, 3, 16, 16);
       wait_input(job_count - 1, 300);
       both_reset(CORE_RESET_NS, APB_RESET_NS);
-      first_cycle_job("both resets in a dW tile");
+      flag_ring_done = 0;
+      fork
+        begin
+          wait (apb.busy);
+          first_cycle_job("both resets in a dW tile");
+          flag_ring_done = 1;
+        end
+      join_none
+      stalls_after_apb_reset("both resets in a dW tile");
+      wait (flag_ring_done);
       wait_idle();
       read_expect(REG_JOBS_DONE, 1, "both resets in a dW tile");
       clear_errors();
@@ -1541,6 +2011,7 @@
       wait_output(job_count - 1, 30);
       both_reset(CORE_RESET_NS, CORE_RESET_NS + 20.0);
       apb_first_access("both resets in dX output");
+      read_expect(REG_STALLS, 0, "both resets in dX output");
       read_expect(REG_ERROR, 0, "both resets in dX output");
       read_expect(REG_IRQ_STATUS, 0, "both resets in dX output");
       read_expect(REG_JOBS_DONE, 0, "both resets in dX output");
@@ -1561,6 +2032,7 @@
         foreach (results[i])
           sink.expect_beat(results[i], 1, i == 17, job_count, i, 1);
       end
+      spans.doorbell_cycle = bus.core_cycle;
       apb.transfer(1, REG_DOORBELL, 32'h0, 1, ring_data, ring_error, ring_aborted);
       if (ring_error || ring_aborted)
         fail("the reference doorbell was refused");
@@ -1570,6 +2042,13 @@
       wait_idle();
       $display("a doorbell takes %0d core cycles from its setup phase to pready", ring_cycles);
 
+      /* verilator unroll_disable */
+      for (int delay = 0; delay < 32; delay += 2)
+        core_reset_after_drain(delay);
+      $display("core resets after a drain: %0d reports taken, %0d lost", spans.reports_taken, spans.reports_lost);
+      if (spans.reports_taken == 0 || spans.reports_lost == 0)
+        fail("core resets after a drain did not show both outcomes of the report");
+
       // Resets swept over the command transfer
       sweep(0, ring_cycles + 6, 1);
       sweep(1, ring_cycles + 6, 1);
@@ -1581,6 +2060,7 @@
     // Back-pressure
 
     task test_backpressure();
+      int job;
       load_kernel(0);
       load_kernel(1);
 
@@ -1651,6 +2131,80 @@
       wait_idle();
       sink.set_ready(100, 1);
       knobs.starve_percent = 0;
+
+      // One job at a time, each kind, so that the ports fix every span
+      knobs.stalls_exact = 1;
+      knobs.pause_beat = 4;
+      knobs.pause_cycles = 37;
+      load_kernel(2);
+      wait_idle();
+      knobs.pause_beat = -1;
+      clear_accumulator(5);
+      wait_idle();
+      knobs.starve_percent = 25;
+      knobs.starve_max = 6;
+      knobs.row_starve_percent = 40;
+      knobs.row_starve_max = 20;
+      run_tile(KIND_DW, 5, 6, 11, 4'b0110);
+      wait_idle();
+      sink.set_ready(60, 5);
+      run_tile(KIND_DX, 2, 12, 20, 4'b0011);
+      wait_idle();
+      knobs.no_stalls();
+      sink.set_ready(35, 9);
+      drain(5, 1);
+      wait_idle();
+      sink.set_ready(100, 1);
+      if (spans.both_edges == 0)
+        fail("no edge counted in both STALLS fields");
+
+      // A kernel load behind a dX tile, its source idle across the end of
+      // the tile, where the tile's entry is still marked counted
+      sink.stall_for(250);
+      run_tile(KIND_DX, 0, 2, 8);
+      job = job_count - 1;
+      knobs.pause_beat = 3;
+      knobs.pause_cycles = 600;
+      load_kernel(1);
+      knobs.pause_beat = -1;
+      wait_reported(job);
+      wait_idle();
+
+      // A dX tile and a drain, each followed by a dX tile whose beats wait
+      // from the edge after the last beat of the job ahead. That edge is the
+      // last of the older job's span, and the next one is in no span. The
+      // slow output keeps the younger tile's beats queued behind.
+      sink.set_ready(25, 3);
+      sink.stall_for(300);
+      run_tile(KIND_DX, 0, 2, 8);
+      job = job_count - 1;
+      sink.stall_after(job, 10);
+      run_tile(KIND_DX, 1, 8, 24);
+      wait_reported(job);
+      sink.set_ready(100, 1);
+      wait_idle();
+      clear_accumulator(6);
+      wait_idle();
+      sink.set_ready(25, 3);
+      sink.stall_for(300);
+      drain(6, 0);
+      job = job_count - 1;
+      sink.stall_after(job, 7);
+      run_tile(KIND_DX, 0, 6, 32);
+      wait_reported(job);
+      sink.set_ready(100, 1);
+      wait_idle();
+
+      // Input wait saturated by a source idle for 65,540 cycles
+      knobs.pause_beat = 5;
+      knobs.pause_cycles = 65540;
+      load_kernel(2);
+      job = job_count - 1;
+      knobs.pause_beat = -1;
+      wait_accepted(job, 9, 66000);
+      wait_idle();
+      read_expect(REG_STALLS, 32'h0000_FFFF, "kernel load with its source idle for 65,540 cycles");
+      knobs.stalls_exact = 0;
     endtask
 
     //--------------------------------------------------------------------------
@@ -1740,7 +2294,7 @@
     endtask
 
     task test_errors();
-      logic [31:0] value, data, done_before;
+      logic [31:0] value, data, done_before, stalls_kept;
       beat_t beats[$];
       int held, other, job, free;
       bit ready;
@@ -1748,15 +2302,17 @@
 
       // Reset values, ID and holes in the map
       check_reset_values("after reset");
-      read_expect(12'h024, 0, "unlisted address");
+      read_expect(12'h028, 0, "unlisted address");
       read_expect(12'h100, 0, "unlisted address");
       read_expect(12'hFFC, 0, "unlisted address");
-      apb_write(12'h024, 32'hFFFF_FFFF);
+      apb_write(12'h028, 32'hFFFF_FFFF);
       apb_write(12'h800, 32'hFFFF_FFFF);
-      read_expect(12'h024, 0, "unlisted address after a write");
-      read_expect(REG_ID, {16'h4457, 8'h01, 8'(lane_count)}, "ID after writes");
+      apb_write(REG_STALLS, 32'hFFFF_FFFF);
+      read_expect(12'h028, 0, "unlisted address after a write");
+      read_expect(REG_STALLS, 0, "STALLS after a write");
+      read_expect(REG_ID, {16'h4457, 8'h02, 8'(lane_count)}, "ID after writes");
       apb_write(REG_ID, 32'h0);
-      read_expect(REG_ID, {16'h4457, 8'h01, 8'(lane_count)}, "ID after a write");
+      read_expect(REG_ID, {16'h4457, 8'h02, 8'(lane_count)}, "ID after a write");
       read_expect(REG_STATUS, 32'h5, "STATUS after reading DOORBELL");
 
       // JOB holds all 32 bits
@@ -1892,6 +2448,7 @@
       check_errors(0, "ERROR after the full queue drained");
 
       // Doorbell and STATUS during a long core reset
+      apb_read(REG_STALLS, stalls_kept);
       fork
         core_reset(300.0);
         begin
@@ -1908,6 +2465,7 @@
           apb_write(REG_IRQ_STATUS, 32'h3);
         end
       join
+      stalls_after_core_reset("long core reset", stalls_kept);
       wait_ready();
       read_expect(REG_ERROR, 0, "ERROR after the core reset");
       drain(3, 1);
@@ -2004,6 +2562,8 @@
         jobs++;
         if (random_percent(10))
           wait_idle();
+        else if (random_percent(25))
+          wait_reported(job_count - 1);
       end
       sink.set_ready(100, 1);
       knobs.no_stalls();
@@ -2085,6 +2645,29 @@
       /* verilator unroll_disable */
       foreach (names[n])
         replay(names[n]);
+
+      // STALLS examples: a kernel load queued alone, its input offered from
+      // before the doorbell, with and without 5 idle cycles between beats 3
+      // and 4, and a dX tile whose output is held for 70,000 cycles. The
+      // design takes three load beats and then one every five cycles, so
+      // s_axis_tready is low in part of the gap and only the rest counts.
+      knobs.stalls_exact = 1;
+      knobs.input_first = 1;
+      knobs.pause_beat = 3;
+      knobs.pause_cycles = 5;
+      load_kernel(0);
+      wait_idle();
+      knobs.pause_beat = -1;
+      load_kernel(0);
+      wait_idle();
+      read_expect(REG_STALLS, 32'h0000_0000, "kernel load without a gap");
+      sink.stall_for(70000);
+      run_tile(KIND_DX, 0, 2, 4);
+      wait_ready_stall();
+      wait_idle();
+      read_expect(REG_STALLS, 32'hFFFF_0000, "dX tile with its output held for 70,000 cycles");
+      knobs.input_first = 0;
+      knobs.stalls_exact = 0;
     endtask
 
     task replay(input string name);
@@ -2164,6 +2747,7 @@
         fail($sformatf("scan_out is %h in functional mode", bus.scan_out));
       $display("%0d jobs, %0d input beats, %0d output beats, %0d core cycles", job_count, source.accepted,
                sink.beats, bus.core_cycle);
+      spans.report();
       if (failures == 0)
         $display("BENCH PASS");
       $finish;
@@ -2194,6 +2778,7 @@
         watch_core_reset();
         watch_idle_ready();
         watch_apb();
+        spans.run();
         apb.run();
         source.run();
         sink.run();
diff -u a/tb/dwb_tb_knobs_pkg.sv b/tb/dwb_tb_knobs_pkg.sv
--- a/tb/dwb_tb_knobs_pkg.sv
+++ b/tb/dwb_tb_knobs_pkg.sv
@@ -15,9 +15,19 @@
     int block_starve_percent = 0;
     int block_starve_max = 1;
 
+    // One long input stall before beat pause_beat of each job
+    int pause_beat = -1;
+    int pause_cycles = 0;
+
+    // Input offered ahead of every doorbell
+    bit input_first = 0;
+
     // Mix of operand values
     int value_mode = 0;
 
+    // The jobs submitted must get an exact STALLS check
+    bit stalls_exact = 0;
+
     // Same-address distances counted for the dW tiles submitted
     bit count_distances = 0;
 
diff -u a/tb/dwb_tb_pkg.sv b/tb/dwb_tb_pkg.sv
--- a/tb/dwb_tb_pkg.sv
+++ b/tb/dwb_tb_pkg.sv
@@ -23,6 +23,7 @@
   localparam logic [11:0] REG_IRQ_STATUS  = 12'h018;
   localparam logic [11:0] REG_JOBS_DONE   = 12'h01C;
   localparam logic [11:0] REG_LAST_CYCLES = 12'h020;
+  localparam logic [11:0] REG_STALLS      = 12'h024;
 
   // ERROR bits
   localparam int ERROR_TLAST   = 0;
diff -u a/tb/dwb_tb_sink_pkg.sv b/tb/dwb_tb_sink_pkg.sv
--- a/tb/dwb_tb_sink_pkg.sv
+++ b/tb/dwb_tb_sink_pkg.sv
@@ -25,6 +25,8 @@
     int ready_percent = 100;
     int stall_max = 1;
     int stall_left = 0;
+    int stall_job = -1;
+    int stall_job_cycles = 0;
     longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;
     longint beats = 0;
     longint job_last_cycle [JOB_LIMIT];
@@ -93,6 +95,12 @@
       stall_left = cycles;
     endfunction
 
+    // Ready falls at the edge after the job's last beat
+    function void stall_after(int job, int cycles);
+      stall_job = job;
+      stall_job_cycles = cycles;
+    endfunction
+
     function string values(beat_t data);
       string text;
       text = "";
@@ -164,6 +172,10 @@
         job_beats[entry.job]++;
         job_last_cycle[entry.job] = bus.core_cycle;
       end
+      if (entry.job == stall_job && entry.last) begin
+        stall_left = stall_job_cycles;
+        stall_job = -1;
+      end
       if ((entry.check_data && bus.m_axis_tdata !== entry.data) || bus.m_axis_tuser !== entry.user
           || bus.m_axis_tlast !== entry.last) begin
         $display("mismatch: job %0d beat %0d in cycle %0d", entry.job, entry.index, bus.core_cycle);
diff -u a/tb/files.f b/tb/files.f
--- a/tb/files.f
+++ b/tb/files.f
@@ -23,6 +23,7 @@
 rtl/dwb_sequencer.sv
 rtl/dwb_sram_1r1w_128x64.sv
 rtl/dwb_sram_sp_256x64.sv
+rtl/dwb_stall_count.sv
 rtl/dwb_stream_in.sv
 rtl/dwb_stream_out.sv
 rtl/dwb_sync.sv
