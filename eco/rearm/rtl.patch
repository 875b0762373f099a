diff --git a/rtl/trg_top_regs.sv b/rtl/trg_top_regs.sv
index d416161..da2fec8 100644
--- a/rtl/trg_top_regs.sv
+++ b/rtl/trg_top_regs.sv
@@ -50,6 +50,8 @@ module trg_top_regs (
   logic              address_read_only;
   logic              address_level;
   logic              delay_out_of_range;
+  logic              control_write;
+  logic              rearm;            // CONTROL.REARM
 
   // WRITE STROBES
   assign event_write = cfg_write & (cfg_address[7:4] == 4'h0);
@@ -141,8 +143,19 @@ module trg_top_regs (
   end
 
   // CONTROL
-  assign arm = cfg_write & (cfg_address == ADDRESS_CONTROL) & cfg_data[0];
-  assign disarm = cfg_write & (cfg_address == ADDRESS_CONTROL) & ~cfg_data[0];
+  // While REARM is set, the cycle after a firing arms the sequencer again as a write of ARM does. A write to
+  // CONTROL in that cycle decides instead.
+  assign control_write = cfg_write & (cfg_address == ADDRESS_CONTROL);
+  assign arm = control_write ? cfg_data[0] : rearm & triggered;
+  assign disarm = control_write & ~cfg_data[0];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rearm <= 1'b0;
+    end else if (control_write) begin
+      rearm <= cfg_data[1];
+    end
+  end
 
   // READ DATA
   always_comb begin
@@ -154,7 +167,7 @@ module trg_top_regs (
     end else begin
       case (cfg_address)
         ADDRESS_LAST_LEVEL: cfg_read_data[7:0] = last_level;
-        ADDRESS_CONTROL: cfg_read_data[0] = armed;
+        ADDRESS_CONTROL: cfg_read_data[1:0] = {rearm, armed};
         ADDRESS_DELAY: cfg_read_data[8:0] = delay;
         ADDRESS_STATUS: cfg_read_data[4:0] = {level, triggered, armed};
         ADDRESS_OCCURRENCES: cfg_read_data[15:0] = count;
