diff -ruN a/rtl/top/clt_apb_regs.sv b/rtl/top/clt_apb_regs.sv
--- a/rtl/top/clt_apb_regs.sv
+++ b/rtl/top/clt_apb_regs.sv
@@ -18,6 +18,7 @@
   input  logic [31:0] read_data,
   output logic        read_request,
   output logic [2:0]  read_select,
+  output logic [6:0]  clear_mask,
   output logic        inject_toggle,
   output logic [15:0] inject_setting,
   input  logic        alarm_level,
@@ -36,6 +37,7 @@
   localparam logic [9:0] ECC_INJECT = 10'h005;
   localparam logic [9:0] FIRST_COUNTER = 10'h010;
   localparam logic [9:0] LAST_COUNTER = 10'h016;
+  localparam logic [9:0] COUNTER_CLEAR = 10'h017;
 
   logic core_running;
   logic core_in_reset;
@@ -45,6 +47,8 @@
   logic [9:0] word;
   logic transfer_start;
   logic counter_read;
+  logic clear_write;
+  logic core_access;
   logic write_done;
   logic [31:0] local_data;
   logic alarm_sticky;
@@ -79,6 +83,8 @@
   // answer is pending for: one whose setup fell in the reset's synchronizer tail.
   assign transfer_start = apb_psel && !apb_pready && !read_pending;
   assign counter_read = !apb_pwrite && (word >= FIRST_COUNTER) && (word <= LAST_COUNTER);
+  assign clear_write = apb_pwrite && (word == COUNTER_CLEAR);
+  assign core_access = counter_read || clear_write;
   assign write_done = apb_psel && apb_penable && apb_pready && apb_pwrite;
 
   always_comb begin
@@ -94,8 +100,9 @@
   end
 
   // TRANSFER CONTROL
-  // Local registers answer in the first access cycle. A counter read waits
-  // for the core handshake, and ends in an error if the core is or goes into reset.
+  // Local registers answer in the first access cycle. A counter read or a
+  // counter clear waits for the core handshake, and ends in an error if the
+  // core is or goes into reset.
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
       apb_pready <= 1'b0;
@@ -108,24 +115,29 @@
       apb_pslverr <= 1'b0;
       apb_prdata <= 32'd0;
       if (read_pending) begin
-        if (core_in_reset) begin
+        // A master drops a transfer only in its own reset, which reaches
+        // this logic two or three edges later: the transfer ends unanswered
+        if (!apb_psel) begin
+          read_pending <= 1'b0;
+          read_request <= 1'b0;
+        end else if (core_in_reset) begin
           apb_pready <= 1'b1;
           apb_pslverr <= 1'b1;
           read_pending <= 1'b0;
           read_request <= 1'b0;
         end else if (read_request && ack_seen) begin
           apb_pready <= 1'b1;
-          apb_prdata <= read_data;
+          apb_prdata <= apb_pwrite ? 32'd0 : read_data;
           read_pending <= 1'b0;
           read_request <= 1'b0;
         end else if (!read_request && !ack_seen) begin
           read_request <= 1'b1;
         end
       end else if (transfer_start) begin
-        if (counter_read && core_in_reset) begin
+        if (core_access && core_in_reset) begin
           apb_pready <= 1'b1;
           apb_pslverr <= 1'b1;
-        end else if (counter_read) begin
+        end else if (core_access) begin
           read_pending <= 1'b1;
         end else begin
           apb_pready <= 1'b1;
@@ -145,6 +157,14 @@
     end
   end
 
+  // The clear mask has no reset: it must not change under a request that the
+  // core may still see after an APB reset. A read sends an empty mask.
+  always_ff @(posedge pclk) begin
+    if (transfer_start && core_access && !core_in_reset) begin
+      clear_mask <= clear_write ? apb_pwdata[6:0] : 7'd0;
+    end
+  end
+
   // WRITABLE REGISTERS
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
diff -ruN a/rtl/top/clt_core_bridge.sv b/rtl/top/clt_core_bridge.sv
--- a/rtl/top/clt_core_bridge.sv
+++ b/rtl/top/clt_core_bridge.sv
@@ -6,8 +6,10 @@
   input  logic [6:0][31:0] counter,
   input  logic             read_request,
   input  logic [2:0]       read_select,
+  input  logic [6:0]       clear_mask,
   output logic             read_ack,
   output logic [31:0]      read_data,
+  output logic [6:0]       counter_clear,
   input  logic             inject_toggle,
   input  logic [15:0]      inject_setting,
   output logic [15:0]      ecc_inject
@@ -64,6 +66,13 @@
     read_data <= selected;
   end
 
+  // COUNTER CLEAR
+  // The mask is held on pclk for the whole handshake and copied in the
+  // capture cycle only, so a clear lasts one cycle and resets keep it low.
+  always_ff @(posedge clk) begin
+    counter_clear <= capture ? clear_mask : 7'd0;
+  end
+
   // ECC_INJECT COPY
   // A toggle from pclk marks each stable value; outside reset every change is copied
   clt_sync u_toggle_sync (
diff -ruN a/rtl/top/clt_counters.sv b/rtl/top/clt_counters.sv
--- a/rtl/top/clt_counters.sv
+++ b/rtl/top/clt_counters.sv
@@ -10,6 +10,7 @@
   input  logic             command_done,
   input  logic             command_rejected,
   input  logic             command_dropped,
+  input  logic [6:0]       clear,
   output logic [6:0][31:0] counter
 );
 
@@ -39,10 +40,11 @@
     if (!rst_n) begin
       counter <= '0;
     end else begin
+      // A clear comes first, so an event in its cycle counts after it
       for (int i = 0; i < CMD_REJECTED; i++) begin
-        counter[i] <= counter[i] + {31'd0, increment[i]};
+        counter[i] <= (clear[i] ? 32'd0 : counter[i]) + {31'd0, increment[i]};
       end
-      counter[CMD_REJECTED] <= counter[CMD_REJECTED] + {30'd0, rejections};
+      counter[CMD_REJECTED] <= (clear[CMD_REJECTED] ? 32'd0 : counter[CMD_REJECTED]) + {30'd0, rejections};
     end
   end
 
diff -ruN a/rtl/top/clt_top.sv b/rtl/top/clt_top.sv
--- a/rtl/top/clt_top.sv
+++ b/rtl/top/clt_top.sv
@@ -112,8 +112,10 @@
   logic [6:0][31:0] counter;
   logic read_request;
   logic [2:0] read_select;
+  logic [6:0] clear_mask;
   logic read_ack;
   logic [31:0] read_data;
+  logic [6:0] counter_clear;
   logic inject_toggle;
   logic [15:0] inject_setting;
 
@@ -427,6 +429,7 @@
     .command_done      (command_done),
     .command_rejected  (command_rejected),
     .command_dropped   (command_dropped),
+    .clear             (counter_clear),
     .counter           (counter)
   );
 
@@ -437,8 +440,10 @@
     .counter       (counter),
     .read_request  (read_request),
     .read_select   (read_select),
+    .clear_mask    (clear_mask),
     .read_ack      (read_ack),
     .read_data     (read_data),
+    .counter_clear (counter_clear),
     .inject_toggle (inject_toggle),
     .inject_setting(inject_setting),
     .ecc_inject    (ecc_inject)
@@ -461,6 +466,7 @@
     .read_data     (read_data),
     .read_request  (read_request),
     .read_select   (read_select),
+    .clear_mask    (clear_mask),
     .inject_toggle (inject_toggle),
     .inject_setting(inject_setting),
     .alarm_level   (alarm_level),
