--- a/rtl/dwb.sv
+++ b/rtl/dwb.sv
@@ -418,10 +418,11 @@
       .out_tag         (lane_tag_out)
     );
 
-    // every lane leaves in step with lane 0
+    // Every lane leaves in step with lane 0. The tag registers of lanes 1
+    // to 3 have no reset, so a tag is checked only with its result.
     if (l != 0) begin : g_check
       assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
-        lane_valid[l] == lane_valid[0] && lane_tag_out == 1'b0);
+        lane_valid[l] == lane_valid[0] && (!lane_valid[l] || lane_tag_out == 1'b0));
     end
   end
 
--- a/rtl/dwb_apb_regs.sv
+++ b/rtl/dwb_apb_regs.sv
@@ -52,7 +52,7 @@
   localparam logic [11:0] ADDRESS_STALLS      = 12'h024;
 
   localparam logic [15:0] ID_MAGIC   = 16'h4457;
-  localparam logic [7:0]  ID_VERSION = 8'h03;
+  localparam logic [7:0]  ID_VERSION = 8'h04;
   localparam logic [7:0]  ID_LANES   = 8'(LANES);
 
   // Registers
--- a/rtl/dwb_lane.sv
+++ b/rtl/dwb_lane.sv
@@ -180,8 +180,22 @@
     .out_tag     (out_tag)
   );
 
-  // results leave in issue order, a fixed time after the operands
+  // Results leave in issue order, a fixed time after the operands. The
+  // record of dot_valid is cleared by the reset, as the pipeline is, because
+  // $past would look back across a reset shorter than the pipeline.
+`ifndef SYNTHESIS
+  logic [dwb_pkg::LANE_DOT_LATENCY-1:0] dot_valid_record;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      dot_valid_record <= '0;
+    end else begin
+      dot_valid_record <= {dot_valid_record[dwb_pkg::LANE_DOT_LATENCY-2:0], dot_valid};
+    end
+  end
+
   assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
-    out_valid == $past(dot_valid, dwb_pkg::LANE_DOT_LATENCY));
+    out_valid == dot_valid_record[dwb_pkg::LANE_DOT_LATENCY-1]);
+`endif
 
 endmodule
