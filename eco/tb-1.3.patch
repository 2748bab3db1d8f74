diff -ruN a/tb/dwb_tb.sv b/tb/dwb_tb.sv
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
diff -ruN a/tb/dwb_tb_pkg.sv b/tb/dwb_tb_pkg.sv
--- a/tb/dwb_tb_pkg.sv
+++ b/tb/dwb_tb_pkg.sv
@@ -25,7 +25,7 @@
   localparam logic [11:0] REG_LAST_CYCLES = 12'h020;
   localparam logic [11:0] REG_STALLS      = 12'h024;
 
-  localparam logic [7:0] ID_VERSION = 8'h03;
+  localparam logic [7:0] ID_VERSION = 8'h04;
 
   // IRQ_STATUS and IRQ_ENABLE bits
   localparam int IRQ_DONE = 0;
