diff --git a/rtl/top/clt_apb_regs.sv b/rtl/top/clt_apb_regs.sv
--- a/rtl/top/clt_apb_regs.sv
+++ b/rtl/top/clt_apb_regs.sv
@@ -22,6 +22,7 @@
   output logic        inject_toggle,
   output logic [15:0] inject_setting,
   input  logic        alarm_level,
+  output logic        alarm_sticky,
   input  logic [11:0] mon_code,
   input  logic        mon_done,
   output logic        mon_start,
@@ -29,7 +30,7 @@
 );
 
   localparam logic [23:0] ID_DEVICE = 24'h434C54;
-  localparam logic [7:0] REVISION = 8'h21;     // base revision 2, metal fix 1
+  localparam logic [7:0] REVISION = 8'h22;     // base revision 2, metal fix 2
   localparam logic [9:0] ID = 10'h000;
   localparam logic [9:0] STATUS = 10'h001;
   localparam logic [9:0] ALARM = 10'h002;
@@ -52,7 +53,6 @@
   logic core_access;
   logic write_done;
   logic [31:0] local_data;
-  logic alarm_sticky;
   logic started;
   logic read_pending;
   logic announce;
diff --git a/rtl/top/clt_top.sv b/rtl/top/clt_top.sv
--- a/rtl/top/clt_top.sv
+++ b/rtl/top/clt_top.sv
@@ -130,6 +130,7 @@
   logic [11:0] mon_code;
   logic mon_done;
   logic alarm_level;
+  logic alarm_sticky;
 
   // RESET SYNCHRONIZERS
   clt_core_reset u_core_reset (
@@ -470,6 +471,7 @@
     .inject_toggle (inject_toggle),
     .inject_setting(inject_setting),
     .alarm_level   (alarm_level),
+    .alarm_sticky  (alarm_sticky),
     .mon_code      (mon_code),
     .mon_done      (mon_done),
     .mon_start     (mon_start),
@@ -491,6 +493,7 @@
     .alarm_level  (alarm_level)
   );
 
-  assign mon_alarm = alarm_level;
+  // Alarm held until software clears ALARM
+  assign mon_alarm = alarm_level || alarm_sticky;
 
 endmodule
