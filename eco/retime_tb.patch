diff --git a/model/clt_model_pkg.sv b/model/clt_model_pkg.sv
--- a/model/clt_model_pkg.sv
+++ b/model/clt_model_pkg.sv
@@ -30,7 +30,7 @@
   // ID REGISTER
   localparam logic [23:0] ID_CODE = 24'h434C54;          // bits 31:8
   localparam logic [3:0] ID_BASE_REVISION = 4'h2;        // bits 7:4, release 2.0
-  localparam logic [3:0] ID_METAL_FIX = 4'h2;            // bits 3:0, metal fix 2
+  localparam logic [3:0] ID_METAL_FIX = 4'h3;            // bits 3:0, metal fix 3
   localparam logic [31:0] ID_VALUE = {ID_CODE, ID_BASE_REVISION, ID_METAL_FIX};
 
   // One write of the stream, as the engine injects it.
diff --git a/tb/clt_bench_pkg.sv b/tb/clt_bench_pkg.sv
--- a/tb/clt_bench_pkg.sv
+++ b/tb/clt_bench_pkg.sv
@@ -1646,6 +1646,44 @@
       end
     endtask
 
+    // Checks that vif.mon_alarm is low at every vif.pclk edge from the third after presetn falls, two in
+    // the APB reset synchronizer and one in the port's register, until count edges after presetn rises.
+    task automatic expect_alarm_low_in_reset(input int count, input string what);
+      int after;
+      wait (vif.presetn === 1'b0);
+      repeat (2) @(posedge vif.pclk);
+      after = 0;
+      while (after < count) begin
+        @(posedge vif.pclk);
+        #1ns;
+        if (vif.mon_alarm !== 1'b0) begin
+          fail("alarm", $sformatf("%s: mon_alarm %b at a pclk edge in or after presetn, expected 0", what, vif.mon_alarm));
+          break;
+        end
+        if (vif.presetn === 1'b1) after++;
+      end
+    endtask
+
+    // Raises the alarm between two vif.pclk edges. mon_alarm must rise at the third edge after it, two in
+    // the monitor's synchronizer and one in the port's register.
+    task automatic check_alarm_latency();
+      @(posedge vif.pclk);
+      #($urandom_range(1, 8) * 1ns);
+      procmon_stim_pkg::alarm = 1'b1;
+      for (int edges = 1; edges <= 3; edges++) begin
+        @(posedge vif.pclk);
+        #1ns;
+        if (vif.mon_alarm !== 1'(edges == 3)) begin
+          fail("alarm", $sformatf("mon_alarm %b at pclk edge %0d after the alarm, expected %b", vif.mon_alarm, edges,
+                                  edges == 3));
+        end
+      end
+      procmon_stim_pkg::alarm = 1'b0;
+      expect_alarm_held(4, "alarm released after the latency check");
+      apb_write(REG_ALARM, 32'h1);
+      expect_alarm_port(1'b0, "ALARM cleared after the latency check");
+    endtask
+
     task automatic check_alarm();
       logic [31:0] read_data;
       bit error;
@@ -1679,13 +1717,18 @@
         apb_expect(REG_ALARM, 32'h0, "ALARM after clearing");
       end
 
-      // A held alarm ends with presetn, which clears ALARM
+      // The port follows the held alarm one pclk period later
+      for (int trial = 0; trial < 4; trial++) check_alarm_latency();
+
+      // A held alarm ends with presetn, which clears ALARM and the port's register
       procmon_stim_pkg::alarm = 1'b1;
       expect_alarm_port(1'b1, "alarm before presetn");
       procmon_stim_pkg::alarm = 1'b0;
       expect_alarm_held(4, "alarm released before presetn");
-      pulse_apb_reset(80000);
-      expect_alarm_port(1'b0, "held alarm after presetn");
+      fork
+        pulse_apb_reset(80000);
+        expect_alarm_low_in_reset(8, "held alarm during and after presetn");
+      join
       wait_cycles(40);
       apb_expect(REG_ALARM, 32'h0, "ALARM after presetn with the alarm released");
 
@@ -1705,16 +1748,16 @@
       apb_write(REG_ALARM, 32'h1);
       expect_alarm_port(1'b0, "alarm released and ALARM cleared");
 
-      // Alarm during vif.presetn reaches the port
+      // Alarm during vif.presetn: the port's register is held in reset, and the port rises only after it
       fork
         pulse_apb_reset(80000);
         begin
           #(15ns);
           procmon_stim_pkg::alarm = 1'b1;
-          expect_alarm_port(1'b1, "alarm during presetn");
-          if (vif.presetn) fail("alarm", "presetn ended before the check");
         end
+        expect_alarm_low_in_reset(2, "alarm during presetn");
       join
+      expect_alarm_port(1'b1, "alarm after presetn");
       wait_cycles(40);
       apb_expect(REG_ALARM, 32'h1, "ALARM after presetn with the alarm high");
       procmon_stim_pkg::alarm = 1'b0;
