--- a/tb/dwb_tb.sv
+++ b/tb/dwb_tb.sv
@@ -1,5 +1,6 @@
 // Top-level testbench of dwb
 module dwb_tb;
+  import dwb_tb_pkg::*;
   import dwb_tb_env_pkg::*;
 
   dwb_tb_if bus ();
@@ -33,6 +34,38 @@
     .scan_out      (bus.scan_out)
   );
 
+  // RTL assertions
+  // In the reset run every register starts at random, the reset
+  // synchronizers too, and a synchronized reset read at time zero has not
+  // even been evaluated yet. The assertions are held off until each domain
+  // has sampled its reset input low at three edges, the third being the one
+  // at which its registers take the reset (two synchronizer stages, then
+  // the registers).
+  initial begin
+    $assertoff;
+    fork
+      begin
+        /* verilator unroll_disable */
+        repeat (3) begin
+          @(posedge bus.clk);
+          if (bus.rst_n !== 1'b0)
+            fail($sformatf("rst_n is %b before the core has taken its first reset", bus.rst_n));
+        end
+        @(negedge bus.clk);
+      end
+      begin
+        /* verilator unroll_disable */
+        repeat (3) begin
+          @(posedge bus.pclk);
+          if (bus.presetn !== 1'b0)
+            fail($sformatf("presetn is %b before the APB side has taken its first reset", bus.presetn));
+        end
+        @(negedge bus.pclk);
+      end
+    join
+    $asserton;
+  end
+
   dwb_tb_env env;
 
   initial begin
--- a/tb/dwb_tb_env_pkg.sv
+++ b/tb/dwb_tb_env_pkg.sv
@@ -340,6 +340,12 @@
 
     localparam real CORE_RESET_NS = 50.0;
     localparam real APB_RESET_NS = 30.0;
+
+    // clk at 25 MHz, the core reset of 4 pclk + 4 clk and the APB reset of
+    // 1 pclk + 4 clk at that clock
+    localparam real SLOW_PERIOD_NS = 40.0;
+    localparam real SLOW_CORE_RESET_NS = 200.0;
+    localparam real SLOW_APB_RESET_NS = 170.0;
     localparam int HANG_CYCLES = 40000;
 
     // Value mixes
@@ -1140,26 +1146,39 @@
       join
     endtask
 
-    // Start-up reset with every input random beforehand
+    // Start-up reset. With noise, the inputs are random and both resets
+    // run from time zero at their minimum lengths with clk at 25 MHz, which
+    // is fewer clk edges than a lane pipeline is deep.
     task power_up(input bit noise);
       source.random_mode = noise;
       sink.random_mode = noise;
       apb.random_mode = noise;
-      #(noise ? 37.3 : 2.1);
+      if (noise)
+        bus.slow_period_ns = SLOW_PERIOD_NS;
+      bus.clock_enabled = 1;
+      if (!noise)
+        #2.1;
       bus.request_rst_n = 0;
       bus.request_presetn = 0;
       -> pins_changed;
-      #(APB_RESET_NS);
+      #(noise ? SLOW_APB_RESET_NS : APB_RESET_NS);
       apb.go_idle();
       bus.request_presetn = 1;
       -> pins_changed;
-      #(CORE_RESET_NS - APB_RESET_NS);
+      #(noise ? SLOW_CORE_RESET_NS - SLOW_APB_RESET_NS : CORE_RESET_NS - APB_RESET_NS);
       source.random_mode = 0;
       sink.random_mode = 0;
       source.flush();
       bus.request_rst_n = 1;
       -> pins_changed;
       sink.checking = 1;
+
+      // Normal clk once the core has left reset
+      if (noise) begin
+        /* verilator unroll_disable */
+        repeat (3) @(posedge bus.clk);
+        bus.slow_period_ns = 0.0;
+      end
       /* verilator unroll_disable */
       repeat (8) @(posedge bus.pclk);
     endtask
@@ -2229,6 +2248,55 @@
       end
     endtask
 
+    // Core resets of 4 pclk + 4 clk with clk at 25 MHz, first with a dX
+    // tile computing and a dW tile queued, then the other way round. Such a
+    // reset lasts fewer edges than a lane pipeline is deep. Slot 6 is
+    // touched by no job in flight and must keep its contents.
+    task slow_clock_resets();
+      logic [31:0] stalls_before;
+      int job;
+      string what;
+      if (!kernel_known[0])
+        load_kernel(0);
+      clear_accumulator(6);
+      run_tile(KIND_DW, 6, 4, 5, 4'b0110);
+      wait_idle();
+      /* verilator unroll_disable */
+      for (int order = 0; order < 2; order++) begin
+        what = order == 0 ? "25 MHz core reset in a dX tile" : "25 MHz core reset in a dW tile";
+        clear_accumulator(4);
+        wait_idle();
+        apb_read(REG_STALLS, stalls_before);
+
+        // Both tiles in flight, the lanes busy
+        bus.slow_period_ns = SLOW_PERIOD_NS;
+        if (order == 0) begin
+          run_tile(KIND_DX, 0, 3, 6);
+          job = job_count - 1;
+          run_tile(KIND_DW, 4, 5, 6, 4'b1001);
+          wait_output(job, 4);
+        end
+        else begin
+          run_tile(KIND_DW, 4, 5, 6, 4'b1001);
+          job = job_count - 1;
+          run_tile(KIND_DX, 0, 3, 6);
+          wait_input(job, input_beats(job_descriptor[job]));
+        end
+        core_reset(SLOW_CORE_RESET_NS);
+        stalls_after_core_reset(what, stalls_before);
+        first_cycle_job(what);
+
+        // Lost slot cleared, new jobs, both slots drained
+        clear_accumulator(4);
+        run_tile(KIND_DW, 4, 3, 4, 4'b0110);
+        drain(4, 1);
+        drain(6, 0);
+        wait_idle();
+        clear_errors();
+        bus.slow_period_ns = 0.0;
+      end
+    endtask
+
     task sweep(input int mode, input int cycles, input int step);
       /* verilator unroll_disable */
       for (int k = 0; k <= cycles; k += step) begin
@@ -2411,6 +2479,9 @@
       long_stall_resets();
       long_stall_second_report();
       merged_reports();
+
+      // Core resets at a slow clk
+      slow_clock_resets();
     endtask
 
     //--------------------------------------------------------------------------
--- a/tb/dwb_tb_if.sv
+++ b/tb/dwb_tb_if.sv
@@ -55,6 +55,10 @@
   real slow_period_ns = 0.0;
   realtime clk_rise_ns = 0.0;
 
+  // The power-up may choose a slow first period, so clk waits for it at
+  // time zero
+  bit clock_enabled = 0;
+
   // The classes never write the pins themselves. A simulator may not wake
   // the design on a write made through a virtual interface, so the pins
   // are driven here, from the requests, each time the classes raise
@@ -90,6 +94,7 @@
       period_ns = 0.909;
     high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
     clk = 0;
+    wait (clock_enabled);
     forever begin
       if (slow_period_ns > 0.0) begin
         #(slow_period_ns / 2.0);
--- a/tb/dwb_tb_pkg.sv
+++ b/tb/dwb_tb_pkg.sv
@@ -25,7 +25,7 @@
   localparam logic [11:0] REG_LAST_CYCLES = 12'h020;
   localparam logic [11:0] REG_STALLS      = 12'h024;
 
-  localparam logic [7:0] ID_VERSION = 8'h03;
+  localparam logic [7:0] ID_VERSION = 8'h04;
 
   // IRQ_STATUS and IRQ_ENABLE bits
   localparam int IRQ_DONE = 0;
