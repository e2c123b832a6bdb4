diff --git a/rtl/top/clt_apb_regs.sv b/rtl/top/clt_apb_regs.sv
index d1f0c01..82468b7 100644
--- a/rtl/top/clt_apb_regs.sv
+++ b/rtl/top/clt_apb_regs.sv
@@ -29,7 +29,7 @@ module clt_apb_regs (
 );
 
   localparam logic [23:0] ID_DEVICE = 24'h434C54;
-  localparam logic [7:0] REVISION = 8'h20;     // base revision 2, no metal fix
+  localparam logic [7:0] REVISION = 8'h21;     // base revision 2, metal fix 1
   localparam logic [9:0] ID = 10'h000;
   localparam logic [9:0] STATUS = 10'h001;
   localparam logic [9:0] ALARM = 10'h002;
