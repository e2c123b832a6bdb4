--- a/rtl/top/clt_top.sv
+++ b/rtl/top/clt_top.sv
@@ -39,6 +39,8 @@
   logic [WAYS-1:0] way_rst_n;
   logic core_rst_n;
   logic apb_rst_n;
+  logic upd_ready_q;
+  logic apb_pready_q;
 
   // REQUEST BUS
   logic [2:0] req_op;
@@ -148,6 +150,15 @@
     .rst_sync_n (apb_rst_n)
   );
 
+  // READY GATES
+  // A ready register samples the old reset at the edge where its logic's
+  // synchronized reset falls, so each port is also held low by that reset.
+  // upd_ready takes front_rst_n, which is registered from the same
+  // synchronizer output at the same edge as the core logic reset and sits at
+  // the front's pin near the port, so the gate meets the port's budget.
+  assign upd_ready = upd_ready_q & front_rst_n;
+  assign apb_pready = apb_pready_q & apb_rst_n;
+
   // FRONT BOUNDARY REGISTERS
   // The result FIFO and the init AND stand far from the front, so both
   // signals are registered again beside its pins.
@@ -369,7 +379,7 @@
     .scan_en   (scan_en),
     .upd_valid (upd_valid),
     .upd_data  (upd_data),
-    .upd_ready (upd_ready),
+    .upd_ready (upd_ready_q),
     .upd_credit(upd_credit),
     .pop       (command_pop),
     .head_valid(command_head_valid),
@@ -458,7 +468,7 @@
     .apb_paddr     (apb_paddr),
     .apb_pwdata    (apb_pwdata),
     .apb_prdata    (apb_prdata),
-    .apb_pready    (apb_pready),
+    .apb_pready    (apb_pready_q),
     .apb_pslverr   (apb_pslverr),
     .core_rst_n    (core_rst_n),
     .core_init_done(init_done),
