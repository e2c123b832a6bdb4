diff --git a/rtl/top/clt_apb_regs.sv b/rtl/top/clt_apb_regs.sv
--- a/rtl/top/clt_apb_regs.sv
+++ b/rtl/top/clt_apb_regs.sv
@@ -30,7 +30,7 @@
 );
 
   localparam logic [23:0] ID_DEVICE = 24'h434C54;
-  localparam logic [7:0] REVISION = 8'h22;     // base revision 2, metal fix 2
+  localparam logic [7:0] REVISION = 8'h23;     // base revision 2, metal fix 3
   localparam logic [9:0] ID = 10'h000;
   localparam logic [9:0] STATUS = 10'h001;
   localparam logic [9:0] ALARM = 10'h002;
diff --git a/rtl/top/clt_top.sv b/rtl/top/clt_top.sv
--- a/rtl/top/clt_top.sv
+++ b/rtl/top/clt_top.sv
@@ -493,7 +493,18 @@
     .alarm_level  (alarm_level)
   );
 
-  // Alarm held until software clears ALARM
-  assign mon_alarm = alarm_level || alarm_sticky;
+  // ALARM OUTPUT
+  // The held alarm is registered on pclk, so that the port comes from a flop.
+  logic alarm_output;
+
+  always_ff @(posedge pclk) begin
+    if (!apb_rst_n) begin
+      alarm_output <= 1'b0;
+    end else begin
+      alarm_output <= alarm_level || alarm_sticky;
+    end
+  end
+
+  assign mon_alarm = alarm_output;
 
 endmodule
