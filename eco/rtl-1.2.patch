--- a/rtl/dwb_apb_regs.sv
+++ b/rtl/dwb_apb_regs.sv
@@ -52,14 +52,14 @@
   localparam logic [11:0] ADDRESS_STALLS      = 12'h024;
 
   localparam logic [15:0] ID_MAGIC   = 16'h4457;
-  localparam logic [7:0]  ID_VERSION = 8'h02;
+  localparam logic [7:0]  ID_VERSION = 8'h03;
   localparam logic [7:0]  ID_LANES   = 8'(LANES);
 
   // Registers
   logic [31:0] job;
   logic [3:0]  error;
-  logic [1:0]  irq_enable;
-  logic [1:0]  irq_status;
+  logic [2:0]  irq_enable;
+  logic [2:0]  irq_status;
   logic [31:0] jobs_done;
   logic [19:0] last_cycles;
   logic [31:0] last_stalls;
@@ -132,8 +132,8 @@
       ADDRESS_JOB:          read_value = job;
       ADDRESS_STATUS:       read_value = {27'd0, error != 4'd0, busy, free_entries, core_ready};
       ADDRESS_ERROR:        read_value = {28'd0, error};
-      ADDRESS_IRQ_ENABLE:   read_value = {30'd0, irq_enable};
-      ADDRESS_IRQ_STATUS:   read_value = {30'd0, irq_status};
+      ADDRESS_IRQ_ENABLE:   read_value = {29'd0, irq_enable};
+      ADDRESS_IRQ_STATUS:   read_value = {29'd0, irq_status};
       ADDRESS_JOBS_DONE:    read_value = jobs_done;
       ADDRESS_LAST_CYCLES:  read_value = {12'd0, last_cycles};
       ADDRESS_STALLS:       read_value = last_stalls;
@@ -187,10 +187,11 @@
   logic [3:0] error_set;
   logic [3:0] error_clear;
   logic [3:0] error_next;
-  logic [1:0] irq_status_set;
-  logic [1:0] irq_status_clear;
-  logic [1:0] irq_status_next;
-  logic [1:0] irq_enable_next;
+  logic       long_stall;
+  logic [2:0] irq_status_set;
+  logic [2:0] irq_status_clear;
+  logic [2:0] irq_status_next;
+  logic [2:0] irq_enable_next;
 
   assign error_set[0] = report_valid & report_tlast_error;
   assign error_set[1] = doorbell_done & doorbell_refused_full;
@@ -199,18 +200,21 @@
   assign error_clear = (write_access & (apb_paddr == ADDRESS_ERROR)) ? apb_pwdata[3:0] : 4'd0;
   assign error_next = (error & ~error_clear) | error_set;
 
-  assign irq_status_set = {error_set != 4'd0, report_valid};
-  assign irq_status_clear = (write_access & (apb_paddr == ADDRESS_IRQ_STATUS)) ? apb_pwdata[1:0] : 2'd0;
+  // Long stall: either wait of the loaded STALLS value at 4,096 or more
+  assign long_stall = (report_stalls[15:12] != 4'd0) | (report_stalls[31:28] != 4'd0);
+
+  assign irq_status_set = {report_valid & long_stall, error_set != 4'd0, report_valid};
+  assign irq_status_clear = (write_access & (apb_paddr == ADDRESS_IRQ_STATUS)) ? apb_pwdata[2:0] : 3'd0;
   assign irq_status_next = (irq_status & ~irq_status_clear) | irq_status_set;
 
-  assign irq_enable_next = (write_access & (apb_paddr == ADDRESS_IRQ_ENABLE)) ? apb_pwdata[1:0] : irq_enable;
+  assign irq_enable_next = (write_access & (apb_paddr == ADDRESS_IRQ_ENABLE)) ? apb_pwdata[2:0] : irq_enable;
 
   // irq is a flop, loaded from the next state so that it never lags
   always_ff @(posedge pclk) begin
     if (!reset_n) begin
       error <= 4'd0;
-      irq_status <= 2'd0;
-      irq_enable <= 2'd0;
+      irq_status <= 3'd0;
+      irq_enable <= 3'd0;
       irq <= 1'b0;
     end else begin
       error <= error_next;
