diff --git a/model/clt_model_pkg.sv b/model/clt_model_pkg.sv
--- a/model/clt_model_pkg.sv
+++ b/model/clt_model_pkg.sv
@@ -30,7 +30,7 @@
   // ID REGISTER
   localparam logic [23:0] ID_CODE = 24'h434C54;          // bits 31:8
   localparam logic [3:0] ID_BASE_REVISION = 4'h2;        // bits 7:4, release 2.0
-  localparam logic [3:0] ID_METAL_FIX = 4'h1;            // bits 3:0, metal fix 1
+  localparam logic [3:0] ID_METAL_FIX = 4'h2;            // bits 3:0, metal fix 2
   localparam logic [31:0] ID_VALUE = {ID_CODE, ID_BASE_REVISION, ID_METAL_FIX};
 
   // One write of the stream, as the engine injects it.
diff --git a/tb/clt_bench_pkg.sv b/tb/clt_bench_pkg.sv
--- a/tb/clt_bench_pkg.sv
+++ b/tb/clt_bench_pkg.sv
@@ -1634,6 +1634,18 @@
       if (vif.mon_alarm !== level) fail("alarm", $sformatf("%s: mon_alarm %b, expected %b", what, vif.mon_alarm, level));
     endtask
 
+    // Checks that vif.mon_alarm stays high for count vif.pclk periods.
+    task automatic expect_alarm_held(input int count, input string what);
+      repeat (count) begin
+        @(posedge vif.pclk);
+        #1ns;
+        if (vif.mon_alarm !== 1'b1) begin
+          fail("alarm", $sformatf("%s: mon_alarm %b before ALARM was cleared, expected 1", what, vif.mon_alarm));
+          break;
+        end
+      end
+    endtask
+
     task automatic check_alarm();
       logic [31:0] read_data;
       bit error;
@@ -1659,20 +1671,39 @@
           end
         join
         if (!seen) fail("alarm", "a pulse of two pclk periods did not reach mon_alarm");
-        wait_cycles(20);
+        expect_alarm_held(6, "after a pulse");
         apb_expect(REG_ALARM, 32'h1, "ALARM after a pulse");
+        expect_alarm_port(1'b1, "ALARM read after a pulse");
         apb_write(REG_ALARM, 32'h1);
+        expect_alarm_port(1'b0, "ALARM cleared after a pulse");
         apb_expect(REG_ALARM, 32'h0, "ALARM after clearing");
       end
 
-      // Alarm held: STATUS shows the level, and clearing while high leaves it set
+      // A held alarm ends with presetn, which clears ALARM
+      procmon_stim_pkg::alarm = 1'b1;
+      expect_alarm_port(1'b1, "alarm before presetn");
+      procmon_stim_pkg::alarm = 1'b0;
+      expect_alarm_held(4, "alarm released before presetn");
+      pulse_apb_reset(80000);
+      expect_alarm_port(1'b0, "held alarm after presetn");
+      wait_cycles(40);
+      apb_expect(REG_ALARM, 32'h0, "ALARM after presetn with the alarm released");
+
+      // Alarm held: STATUS shows the level, clearing while high leaves it set, and the port stays high
+      // from the release until ALARM is cleared
       procmon_stim_pkg::alarm = 1'b1;
       expect_alarm_port(1'b1, "held alarm");
       apb_read(REG_STATUS, read_data, error);
       if (!read_data[2]) fail("alarm", "STATUS bit 2 low with the alarm high");
+      apb_write(REG_ALARM, 32'h1);
+      apb_expect(REG_ALARM, 32'h1, "ALARM cleared with the alarm high");
       procmon_stim_pkg::alarm = 1'b0;
-      expect_alarm_port(1'b0, "alarm released");
+      expect_alarm_held(8, "alarm released");
+      apb_read(REG_STATUS, read_data, error);
+      if (read_data[2]) fail("alarm", "STATUS bit 2 high after the alarm was released");
+      expect_alarm_port(1'b1, "alarm released, STATUS read");
       apb_write(REG_ALARM, 32'h1);
+      expect_alarm_port(1'b0, "alarm released and ALARM cleared");
 
       // Alarm during vif.presetn reaches the port
       fork
@@ -1687,8 +1718,9 @@
       wait_cycles(40);
       apb_expect(REG_ALARM, 32'h1, "ALARM after presetn with the alarm high");
       procmon_stim_pkg::alarm = 1'b0;
-      expect_alarm_port(1'b0, "alarm released after presetn");
+      expect_alarm_held(8, "alarm released after presetn");
       apb_write(REG_ALARM, 32'h1);
+      expect_alarm_port(1'b0, "ALARM cleared after presetn");
       apb_expect(REG_ALARM, 32'h0, "ALARM cleared");
     endtask
 
