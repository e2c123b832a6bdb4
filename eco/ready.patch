--- a/rtl/top/clt_top.sv
+++ b/rtl/top/clt_top.sv
@@ -39,6 +39,7 @@
   logic [WAYS-1:0] way_rst_n;
   logic core_rst_n;
   logic apb_rst_n;
+  logic apb_pready_q;
 
   // REQUEST BUS
   logic [2:0] req_op;
@@ -148,6 +149,13 @@
     .rst_sync_n (apb_rst_n)
   );
 
+  // APB READY GATE
+  // The ready register samples the old reset at the edge where the APB
+  // logic's synchronized reset falls, so the port is also held low by that
+  // reset. upd_ready keeps the same fault, because the core reset reaches the
+  // port's edge too late for a metal-only gate.
+  assign apb_pready = apb_pready_q & apb_rst_n;
+
   // FRONT BOUNDARY REGISTERS
   // The result FIFO and the init AND stand far from the front, so both
   // signals are registered again beside its pins.
@@ -458,7 +466,7 @@
     .apb_paddr     (apb_paddr),
     .apb_pwdata    (apb_pwdata),
     .apb_prdata    (apb_prdata),
-    .apb_pready    (apb_pready),
+    .apb_pready    (apb_pready_q),
     .apb_pslverr   (apb_pslverr),
     .core_rst_n    (core_rst_n),
     .core_init_done(init_done),
