diff -u a/rtl/dwb.sv b/rtl/dwb.sv
--- a/rtl/dwb.sv
+++ b/rtl/dwb.sv
@@ -78,6 +78,7 @@
   logic [3:0]  report_jobs;
   logic        report_tlast_error;
   logic [19:0] report_cycles;
+  logic [31:0] report_stalls;
 
   dwb_apb_regs #(
     .LANES (LANES)
@@ -104,7 +105,8 @@
     .report_valid           (report_valid),
     .report_jobs            (report_jobs),
     .report_tlast_error     (report_tlast_error),
-    .report_cycles          (report_cycles)
+    .report_cycles          (report_cycles),
+    .report_stalls          (report_stalls)
   );
 
   logic        job_push;
@@ -113,6 +115,7 @@
   logic        job_done;
   logic        job_tlast_error;
   logic [19:0] job_cycles;
+  logic [31:0] job_stalls;
 
   dwb_cmd_cdc u_cmd_cdc (
     .pclk                   (pclk),
@@ -128,6 +131,7 @@
     .report_jobs            (report_jobs),
     .report_tlast_error     (report_tlast_error),
     .report_cycles          (report_cycles),
+    .report_stalls          (report_stalls),
     .clk                    (clk),
     .core_reset_n           (core_reset_n),
     .job_push               (job_push),
@@ -136,6 +140,7 @@
     .job_done               (job_done),
     .job_tlast_error        (job_tlast_error),
     .job_cycles             (job_cycles),
+    .job_stalls             (job_stalls),
     .test_enable            (scan_en)
   );
 
@@ -145,6 +150,9 @@
   logic [1:0]       queue_valid;
   job_t [1:0]       queue_job;
   logic [1:0]       kernel_write_allowed;
+  logic             queue_head;
+  logic             job_counting;
+  logic             head_input_owed;
   logic [1:0]       base_valid;
   logic [1:0][4:0]  base_row;
   logic [1:0]       tlast_error;
@@ -199,6 +207,8 @@
     .job_done             (job_done),
     .job_tlast_error      (job_tlast_error),
     .job_cycles           (job_cycles),
+    .queue_head           (queue_head),
+    .job_counting         (job_counting),
     .queue_valid          (queue_valid),
     .queue_job            (queue_job),
     .kernel_write_allowed (kernel_write_allowed),
@@ -273,6 +283,8 @@
     .queue_valid          (queue_valid),
     .queue_job            (queue_job),
     .kernel_write_allowed (kernel_write_allowed),
+    .queue_head           (queue_head),
+    .head_input_owed      (head_input_owed),
     .base_valid           (base_valid),
     .base_row             (base_row),
     .tlast_error          (tlast_error),
@@ -468,6 +480,22 @@
   );
 
   //------------------------------------------------------------------------
+  // Stall counts of the oldest job
+
+  dwb_stall_count u_stall_count (
+    .clk             (clk),
+    .reset_n         (core_reset_n),
+    .s_axis_tvalid   (s_axis_tvalid),
+    .s_axis_tready   (s_axis_tready),
+    .m_axis_tvalid   (m_axis_tvalid),
+    .m_axis_tready   (m_axis_tready),
+    .head_input_owed (head_input_owed),
+    .job_counting    (job_counting),
+    .job_done        (job_done),
+    .job_stalls      (job_stalls)
+  );
+
+  //------------------------------------------------------------------------
   // Accumulators: channel c updates bank c mod 4
 
   logic [3:0] bank_busy;
diff -u a/rtl/dwb_apb_regs.sv b/rtl/dwb_apb_regs.sv
--- a/rtl/dwb_apb_regs.sv
+++ b/rtl/dwb_apb_regs.sv
@@ -32,7 +32,8 @@
   input  logic        report_valid,
   input  logic [3:0]  report_jobs,
   input  logic        report_tlast_error,
-  input  logic [19:0] report_cycles
+  input  logic [19:0] report_cycles,
+  input  logic [31:0] report_stalls
 );
 
   import dwb_pkg::*;
@@ -48,9 +49,10 @@
   localparam logic [11:0] ADDRESS_IRQ_STATUS  = 12'h018;
   localparam logic [11:0] ADDRESS_JOBS_DONE   = 12'h01C;
   localparam logic [11:0] ADDRESS_LAST_CYCLES = 12'h020;
+  localparam logic [11:0] ADDRESS_STALLS      = 12'h024;
 
   localparam logic [15:0] ID_MAGIC   = 16'h4457;
-  localparam logic [7:0]  ID_VERSION = 8'h01;
+  localparam logic [7:0]  ID_VERSION = 8'h02;
   localparam logic [7:0]  ID_LANES   = 8'(LANES);
 
   // Registers
@@ -60,6 +62,7 @@
   logic [1:0]  irq_status;
   logic [31:0] jobs_done;
   logic [19:0] last_cycles;
+  logic [31:0] last_stalls;
 
   // Transfer phases
   logic decided;
@@ -133,6 +136,7 @@
       ADDRESS_IRQ_STATUS:   read_value = {30'd0, irq_status};
       ADDRESS_JOBS_DONE:    read_value = jobs_done;
       ADDRESS_LAST_CYCLES:  read_value = {12'd0, last_cycles};
+      ADDRESS_STALLS:       read_value = last_stalls;
       default:              read_value = 32'd0;
     endcase
   end
@@ -230,9 +234,11 @@
     if (!reset_n) begin
       jobs_done <= 32'd0;
       last_cycles <= 20'd0;
+      last_stalls <= 32'd0;
     end else begin
       jobs_done <= jobs_done + {28'd0, report_jobs};
       last_cycles <= report_cycles;
+      last_stalls <= report_stalls;
     end
   end
 
diff -u a/rtl/dwb_cmd_cdc.sv b/rtl/dwb_cmd_cdc.sv
--- a/rtl/dwb_cmd_cdc.sv
+++ b/rtl/dwb_cmd_cdc.sv
@@ -14,6 +14,7 @@
   output logic [3:0]  report_jobs,
   output logic        report_tlast_error,
   output logic [19:0] report_cycles,
+  output logic [31:0] report_stalls,
 
   // Core domain
   input  logic        clk,
@@ -24,6 +25,7 @@
   input  logic        job_done,
   input  logic        job_tlast_error,
   input  logic [19:0] job_cycles,
+  input  logic [31:0] job_stalls,
 
   // Scan enable for the clock gates of both halves
   input  logic        test_enable
@@ -40,6 +42,7 @@
   logic [3:0]  status_jobs;
   logic        status_tlast_error;
   logic [19:0] status_cycles;
+  logic [31:0] status_stalls;
   logic        status_acknowledge;
 
   dwb_cmd_cdc_apb u_apb (
@@ -57,6 +60,7 @@
     .report_jobs            (report_jobs),
     .report_tlast_error     (report_tlast_error),
     .report_cycles          (report_cycles),
+    .report_stalls          (report_stalls),
     .command_request        (command_request),
     .command_descriptor     (command_descriptor),
     .status_acknowledge     (status_acknowledge),
@@ -67,7 +71,8 @@
     .status_request         (status_request),
     .status_jobs            (status_jobs),
     .status_tlast_error     (status_tlast_error),
-    .status_cycles          (status_cycles)
+    .status_cycles          (status_cycles),
+    .status_stalls          (status_stalls)
   );
 
   dwb_cmd_cdc_core u_core (
@@ -80,6 +85,7 @@
     .job_done              (job_done),
     .job_tlast_error       (job_tlast_error),
     .job_cycles            (job_cycles),
+    .job_stalls            (job_stalls),
     .command_request       (command_request),
     .command_descriptor    (command_descriptor),
     .status_acknowledge    (status_acknowledge),
@@ -90,7 +96,8 @@
     .status_request        (status_request),
     .status_jobs           (status_jobs),
     .status_tlast_error    (status_tlast_error),
-    .status_cycles         (status_cycles)
+    .status_cycles         (status_cycles),
+    .status_stalls         (status_stalls)
   );
 
 endmodule
diff -u a/rtl/dwb_cmd_cdc_apb.sv b/rtl/dwb_cmd_cdc_apb.sv
--- a/rtl/dwb_cmd_cdc_apb.sv
+++ b/rtl/dwb_cmd_cdc_apb.sv
@@ -21,6 +21,7 @@
   output logic [3:0]  report_jobs,
   output logic        report_tlast_error,
   output logic [19:0] report_cycles,
+  output logic [31:0] report_stalls,
 
   // Crossing to the core half
   output logic        command_request,
@@ -35,7 +36,8 @@
   input  logic        status_request,
   input  logic [3:0]  status_jobs,
   input  logic        status_tlast_error,
-  input  logic [19:0] status_cycles
+  input  logic [19:0] status_cycles,
+  input  logic [31:0] status_stalls
 );
 
   // Synchronizers. The acknowledge resets to 1, so no request starts until
@@ -171,6 +173,7 @@
     report_jobs <= status_jobs;
     report_tlast_error <= status_tlast_error;
     report_cycles <= status_cycles;
+    report_stalls <= status_stalls;
   end
 
 endmodule
diff -u a/rtl/dwb_cmd_cdc_core.sv b/rtl/dwb_cmd_cdc_core.sv
--- a/rtl/dwb_cmd_cdc_core.sv
+++ b/rtl/dwb_cmd_cdc_core.sv
@@ -16,6 +16,7 @@
   input  logic        job_done,
   input  logic        job_tlast_error,
   input  logic [19:0] job_cycles,
+  input  logic [31:0] job_stalls,
 
   // Crossing from the APB half
   input  logic        command_request,
@@ -30,7 +31,8 @@
   output logic        status_request,
   output logic [3:0]  status_jobs,
   output logic        status_tlast_error,
-  output logic [19:0] status_cycles
+  output logic [19:0] status_cycles,
+  output logic [31:0] status_stalls
 );
 
   // Synchronizers
@@ -120,6 +122,7 @@
   logic [3:0]  collect_jobs;
   logic        collect_tlast_error;
   logic [19:0] collect_cycles;
+  logic [31:0] collect_stalls;
   logic        send;
   logic [4:0]  jobs_sum;
   logic [3:0]  jobs_saturated;
@@ -159,6 +162,7 @@
 
   always_ff @(posedge collect_clk) begin
     collect_cycles <= job_cycles;
+    collect_stalls <= job_stalls;
   end
 
   // The payload has no reset and loads only with a new request, so it stays
@@ -176,6 +180,7 @@
     status_jobs <= collect_jobs;
     status_tlast_error <= collect_tlast_error;
     status_cycles <= collect_cycles;
+    status_stalls <= collect_stalls;
   end
 
 endmodule
diff -u a/rtl/dwb_sequencer.sv b/rtl/dwb_sequencer.sv
--- a/rtl/dwb_sequencer.sv
+++ b/rtl/dwb_sequencer.sv
@@ -19,6 +19,8 @@
   output logic                        job_done,
   output logic                        job_tlast_error,
   output logic [19:0]                 job_cycles,
+  output logic                        queue_head,
+  output logic                        job_counting,
 
   // input stream
   output logic [1:0]                  queue_valid,
@@ -114,6 +116,8 @@
   assign queue_free = 2'(JOB_QUEUE_DEPTH) - 2'(entry_valid[0]) - 2'(entry_valid[1]);
   assign push_entry = entry_valid[head] ? !head : head;
   assign pop = entry_valid[head] && finished[head];
+  assign queue_head = head;
+  assign job_counting = entry_valid[head] && !pop;
 
   for (genvar e = 0; e < 2; e++) begin : g_kernel_write
     assign kernel_write_allowed[e] = !(entry_valid[1-e] && head == 1'(1-e) &&
diff -u a/rtl/dwb_stall_count.sv b/rtl/dwb_stall_count.sv
--- /dev/null
+++ b/rtl/dwb_stall_count.sv
@@ -0,0 +1,57 @@
+// Input and output wait of the oldest job, for the STALLS register.
+// Both port terms arrive late in the cycle, so each is registered first and
+// counted one edge later, under the registered span term. The counts restart
+// on job_done, one edge after the pop, where they hold exactly the edges of
+// the finished job's span and none of the pop edge.
+module dwb_stall_count (
+  input  logic        clk,
+  input  logic        reset_n,
+  input  logic        s_axis_tvalid,
+  input  logic        s_axis_tready,
+  input  logic        m_axis_tvalid,
+  input  logic        m_axis_tready,
+  input  logic        head_input_owed,
+  input  logic        job_counting,
+  input  logic        job_done,
+  output logic [31:0] job_stalls
+);
+
+  // Registered terms
+  logic input_idle;
+  logic output_held;
+  logic span;
+
+  always_ff @(posedge clk) begin
+    input_idle <= s_axis_tready & ~s_axis_tvalid & head_input_owed;
+    output_held <= m_axis_tvalid & ~m_axis_tready;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      span <= 1'b0;
+    end else begin
+      span <= job_counting;
+    end
+  end
+
+  // Counts, held at 0xFFFF
+  logic [15:0] input_wait;
+  logic [15:0] output_wait;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n || job_done) begin
+      input_wait <= '0;
+      output_wait <= '0;
+    end else if (span) begin
+      if (input_idle && input_wait != '1) begin
+        input_wait <= input_wait + 1'b1;
+      end
+      if (output_held && output_wait != '1) begin
+        output_wait <= output_wait + 1'b1;
+      end
+    end
+  end
+
+  assign job_stalls = {output_wait, input_wait};
+
+endmodule
diff -u a/rtl/dwb_stream_in.sv b/rtl/dwb_stream_in.sv
--- a/rtl/dwb_stream_in.sv
+++ b/rtl/dwb_stream_in.sv
@@ -20,6 +20,8 @@
   input  logic [1:0]           queue_valid,
   input  dwb_pkg::job_t [1:0]  queue_job,
   input  logic [1:0]           kernel_write_allowed,
+  input  logic                 queue_head,
+  output logic                 head_input_owed,
   output logic [1:0]           base_valid,
   output logic [1:0][4:0]      base_row,
   output logic [1:0]           tlast_error,
@@ -126,6 +128,14 @@
 
   assign beats_owed_next = beats_owed + beats_added - 13'(accept);
 
+  // The oldest job owes beats while more are owed than the younger entry's
+  // count. The younger entry counts only while it is valid, since a freed
+  // entry stays marked as counted for one cycle after its pop.
+  logic [12:0] younger_beats;
+
+  assign younger_beats = (queue_valid[!queue_head] && queue_counted[!queue_head]) ? 13'(entry_beats[!queue_head]) : '0;
+  assign head_input_owed = beats_owed > younger_beats;
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       fifo_write_pointer <= 1'b0;
