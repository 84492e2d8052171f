--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -72,6 +72,10 @@
   localparam logic [5:0] ADDR_POWER_SUM_LOW  = 6'h12;
   localparam logic [5:0] ADDR_POWER_SUM_HIGH = 6'h13;
 
+  // Revision 1.1: INFO[11:8] reads 1, and an abort or a dropped start
+  // interrupts like a completed pass (revision 1.0 read 0 there)
+  localparam logic [3:0] REVISION = 4'd1;
+
   // Core status crossings
   logic ack_sync;
   logic up_sync;
@@ -245,7 +249,7 @@
     if (rst)
       reg_irq <= 1'b0;
     else
-      reg_irq <= done_flag & irq_enable;
+      reg_irq <= (done_flag | aborted_flag | not_started_flag) & irq_enable;
   end
 
   // Configuration
@@ -313,7 +317,7 @@
 
   always_comb begin
     case (word)
-      ADDR_INFO:           read_value = 32'(NUM_CORRELATORS);
+      ADDR_INFO:           read_value = {20'd0, REVISION, 8'(NUM_CORRELATORS)};
       ADDR_CONTROL:        read_value = {30'd0, irq_enable, 1'b0};
       ADDR_STATUS:         read_value = {26'd0, aborted_flag, core_ok, not_started_flag,
                                          refused_flag, done_flag, busy_flag};
