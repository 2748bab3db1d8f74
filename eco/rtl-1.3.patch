--- a/rtl/dwb_apb_regs.sv
+++ b/rtl/dwb_apb_regs.sv
@@ -52,7 +52,7 @@
   localparam logic [11:0] ADDRESS_STALLS      = 12'h024;
 
   localparam logic [15:0] ID_MAGIC   = 16'h4457;
-  localparam logic [7:0]  ID_VERSION = 8'h03;
+  localparam logic [7:0]  ID_VERSION = 8'h04;
   localparam logic [7:0]  ID_LANES   = 8'(LANES);
 
   // Registers
