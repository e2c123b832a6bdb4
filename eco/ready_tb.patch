diff --git a/tb/clt_bench_pkg.sv b/tb/clt_bench_pkg.sv
--- a/tb/clt_bench_pkg.sv
+++ b/tb/clt_bench_pkg.sv
@@ -12,6 +12,24 @@
   localparam int QUIET_EDGES = 5;               // core ports go quiet from this edge after rst_n falls
   localparam time APB_DRIVE_DELAY = 1ns;
 
+  // Edges from the one at which a synchronizer's first stage takes a reset to the one from which
+  // the logic behind a ready port is in reset and the port must be low
+  localparam int APB_HOLD_EDGES = 1;            // second stage of the APB reset
+  localparam int CORE_HOLD_EDGES = 2;           // second stage and the top's logic reset register
+
+  // Edges into a reset, as the bench counts them, from which a ready port is low whatever the
+  // first stage does. A reset that falls just after an edge is counted there but taken at the next.
+  localparam int APB_READY_QUIET_EDGES = 3;
+  localparam int UPD_READY_QUIET_EDGES = 4;
+
+  // A simulated first stage never resolves late. A reset driven this far before a clock edge is
+  // taken at that edge, and one driven this far after it is taken at the next edge, which is what
+  // a first stage that resolves late to the old value does.
+  localparam int SYNC_MARGIN_PS = 20;
+
+  // Core cycles after presetn falls from which an ADD sent on the update link is written clean
+  localparam int INJECT_CLEAN_CYCLES = 35;
+
   // Edges at which events count, from the edges that the ports show. A descriptor enters the
   // result FIFO at the 13th edge after its header is accepted. The specification gives no edge
   // for a command, so these follow release 1.0's engine and link registers: a rejection counts
@@ -45,6 +63,13 @@
     logic [63:0] meta;
   } header_t;
 
+  typedef enum {
+    LOCAL_READ,
+    LOCAL_WRITE,
+    COUNTER_READ,
+    CLEAR_WRITE
+  } transfer_kind_t;
+
   class client;
     logic [63:0] key;
     logic [114:0] entry;       // version, key and fields, as a command carries them
@@ -254,6 +279,8 @@
     logic [127:0] next_upd_data = '0;
     bit result_stalled = 1'b0;
     int stall_cycles = 0;
+    bit offer_command = 1'b0;              // one command on the link in the next cycle
+    logic [127:0] offer_data = '0;
 
     function automatic logic [511:0] random_window();
       logic [511:0] window;
@@ -280,6 +307,10 @@
         end else begin
           reset_edge = 1'b1;
         end
+        if (reset_edges >= UPD_READY_QUIET_EDGES && vif.upd_ready) begin
+          fail("ready_port", $sformatf("upd_ready high %0d edges into rst_n, with the top's logic in reset",
+                                       reset_edges));
+        end
       end
 
       if (vif.rst_n || reset_edge) begin
@@ -391,7 +422,13 @@
       next_res_ready = $urandom_range(99) < ready_percent;
 
       next_upd_valid = 1'b0;
-      if (command_queue.size() > 0 && vif.upd_ready && vif.rst_n && $urandom_range(99) >= command_gap_percent) begin
+      if (offer_command) begin
+        // Offered whatever upd_ready shows, spending a credit that the sender may not hold
+        next_upd_valid = 1'b1;
+        next_upd_data = offer_data;
+        credits--;
+        offer_command = 1'b0;
+      end else if (command_queue.size() > 0 && vif.upd_ready && vif.rst_n && $urandom_range(99) >= command_gap_percent) begin
         if (credits > 0 || overrun_next) begin
           next_upd_valid = 1'b1;
           next_upd_data = command_queue.pop_front();
@@ -439,12 +476,22 @@
 
     // APB outputs sampled on the falling edge of pclk, as the next rising edge sees them.
     task automatic apb_sample();
+      bit read_end;
+      bit read_cut_off;
       pclk_cycle++;
       if (!vif.presetn && presetn_edges >= QUIET_EDGES && vif.apb_pready) begin
         fail("apb_reset", "apb_pready high during presetn");
       end
-      if (apb_reset_seen && !(vif.apb_psel && vif.apb_penable && !vif.apb_pwrite && vif.apb_pready) &&
-          vif.apb_prdata != '0) begin
+      if (!vif.presetn && presetn_edges >= APB_READY_QUIET_EDGES && vif.apb_pready) begin
+        fail("ready_port", $sformatf("apb_pready high %0d edges into presetn, with the APB logic in reset",
+                                     presetn_edges));
+      end
+
+      // A read that the APB reset cuts off may leave its data for one cycle, with apb_pready low
+      read_end = vif.apb_psel && vif.apb_penable && !vif.apb_pwrite && vif.apb_pready;
+      read_cut_off = vif.apb_psel && !vif.apb_pwrite && !vif.apb_pready && !vif.presetn &&
+                     presetn_edges >= 2 && presetn_edges <= APB_READY_QUIET_EDGES;
+      if (apb_reset_seen && !read_end && !read_cut_off && vif.apb_prdata != '0) begin
         fail("apb", $sformatf("apb_prdata %h outside a read's last cycle", vif.apb_prdata));
       end
     endtask
@@ -1736,9 +1783,9 @@
     endtask
 
     // ECC_INJECT IN PRESETN
-    // The reset's clear counts as a write at the fall of presetn, so entries added from 32 core
-    // cycles into the reset must be written clean. The number of writes before it is varied
-    // because the core's copy follows a toggle whose parity depends on it.
+    // The reset's clear counts as a write at the fall of presetn, so entries added from
+    // INJECT_CLEAN_CYCLES core cycles into the reset must be written clean. The number of writes
+    // before it is varied because the core's copy follows a toggle whose parity depends on it.
     task automatic inject_reset_trial(input int writes, input int length_ps);
       logic [15:0] value;
       int trial_start;
@@ -1767,12 +1814,20 @@
       quiesce();
 
       // Entries added during presetn
+      // presetn falls just after a pclk edge, where the toggle flips latest, as late as for a
+      // first stage that takes a fall just before that edge at the next one
       first_client = clients.size();
       fork
-        pulse_apb_reset(length_ps);
+        begin
+          @(posedge vif.pclk);
+          #(SYNC_MARGIN_PS * 1ps);
+          vif.presetn = 1'b0;
+          #(length_ps * 1ps);
+          vif.presetn = 1'b1;
+        end
         begin
           @(negedge vif.presetn);
-          wait_cycles(32);
+          wait_cycles(INJECT_CLEAN_CYCLES);
           shadow.inject = 16'h0000;
           add_random_clients(8);
           if (length_ps > 1000000) begin
@@ -2787,6 +2842,381 @@
       check_counters();
     endtask
 
+    // READY PORTS IN RESET
+    realtime clk_period = 0;
+    realtime pclk_period = 0;
+    longint watched_clear [2];
+
+    task automatic measure_periods();
+      realtime first;
+      @(posedge vif.clk);
+      first = $realtime;
+      @(posedge vif.clk);
+      clk_period = $realtime - first;
+      @(posedge vif.pclk);
+      first = $realtime;
+      @(posedge vif.pclk);
+      pclk_period = $realtime - first;
+    endtask
+
+    // Clear edge of a request that leaves the pclk side at the pclk edge just passed.
+    task automatic watch_clear(input int index);
+      realtime leave_time;
+      int seen;
+      leave_time = $realtime;
+      watched_clear[index] = -1;
+      seen = 0;
+      while (seen < 4) begin
+        @(posedge vif.clk);
+        if ($realtime > leave_time) seen++;
+      end
+      watched_clear[index] = cycle;
+    endtask
+
+    function automatic int unsigned counted_since(input longint clear_edge);
+      int unsigned count;
+      count = 0;
+      foreach (accept_edges[i]) begin
+        if (accept_edges[i] + DESCRIPTOR_COUNT_EDGE >= clear_edge) count++;
+      end
+      return count;
+    endfunction
+
+    function automatic string kind_name(input transfer_kind_t kind);
+      case (kind)
+        LOCAL_READ: return "MON_CTRL read";
+        LOCAL_WRITE: return "MON_CTRL write";
+        COUNTER_READ: return "CMD_REJECTED read";
+        default: return "COUNTER_CLEAR write";
+      endcase
+    endfunction
+
+    // A transfer whose cycle m sees presetn fall, 0 being its setup cycle and a negative m a cycle
+    // before it. The first stage of the APB reset synchronizer takes the fall at the pclk edge that
+    // ends cycle m or, with late, at the next one. The master holds the transfer until apb_pready,
+    // or with drop lets it go once the APB logic is in reset, as a master in its own reset does.
+    // Cycles are numbered from the setup cycle and checked at every edge.
+    task automatic apb_reset_in_transfer(input transfer_kind_t kind, input int m, input bit late, input bit drop);
+      logic [11:0] address;
+      logic [31:0] write_data;
+      logic [31:0] before_reset;         // data of a read that completes before the reset
+      logic [31:0] after_reset;          // and of one taken again after it
+      logic [31:0] expected_data;
+      logic [31:0] seen [5];
+      bit read;
+      bit write;
+      bit active;
+      bit ending;
+      bit rise_late;
+      bit first_clear;
+      bit second_clear;
+      int last_cycle;
+      int hold_cycle;
+      int run_cycle;
+      int rise_cycle;
+      int done_cycle;
+      int unsigned expected_count;
+      bit error;
+      longint last_clear;
+      realtime fall_time;
+      realtime rise_time;
+      string what;
+
+      read = kind == LOCAL_READ || kind == COUNTER_READ;
+      write = !read;
+      address = kind == COUNTER_READ ? REG_CMD_REJECTED : kind == CLEAR_WRITE ? REG_COUNTER_CLEAR : REG_MON_CTRL;
+      write_data = kind == CLEAR_WRITE ? {25'($urandom), 7'h1F} : 32'h0000000A;
+      last_cycle = (kind == COUNTER_READ || kind == CLEAR_WRITE) ? 5 : 1;
+      what = $sformatf("%s, presetn in cycle %0d, %s-edge outcome%s", kind_name(kind), m,
+                       late ? string'("second") : string'("first"), drop ? string'(", dropped") : string'(""));
+
+      // Edges of the reset, presetn lasting 50 or 60 ns
+      rise_cycle = m + 5 + $urandom_range(1);
+      rise_late = 1'($urandom_range(1));
+      hold_cycle = m + 1 + late + APB_HOLD_EDGES;
+      run_cycle = rise_cycle + 1 + rise_late + APB_HOLD_EDGES + 1;
+      if (last_cycle < hold_cycle) begin
+        done_cycle = last_cycle;
+      end else if (drop) begin
+        done_cycle = -100;
+      end else begin
+        done_cycle = run_cycle + last_cycle - 1;
+      end
+
+      // Register values before the transfer
+      case (kind)
+        LOCAL_READ: begin
+          apb_write(REG_MON_CTRL, 32'h0000000E);
+          before_reset = 32'h0000000E;
+          after_reset = 32'h0;
+        end
+        LOCAL_WRITE: begin
+          apb_write(REG_MON_CTRL, 32'h00000004);
+        end
+        COUNTER_READ: begin
+          send_rejected(1 + $urandom_range(2));
+          quiesce();
+          commit_all();
+          before_reset = model.counter_value(REG_CMD_REJECTED);
+          after_reset = before_reset;
+        end
+        CLEAR_WRITE: begin
+          clear_counters({25'h0, ALL_COUNTERS}, "clear before a COUNTER_CLEAR in presetn");
+          quiesce();
+          commit_all();
+          accept_edges.delete();
+          log_edges = 1'b1;
+          for (int i = 0; i < 400; i++) push_lookup(counting_key);
+          wait_cycles(4);
+        end
+      endcase
+
+      // Three idle cycles, the transfer and the reset
+      @(posedge vif.pclk);
+      fall_time = pclk_period * (m + 4) + (late ? 1ps : -1ps) * SYNC_MARGIN_PS;
+      rise_time = pclk_period * (rise_cycle + 4) + (rise_late ? 1ps : -1ps) * SYNC_MARGIN_PS;
+      active = 1'b0;
+      ending = 1'b0;
+      fork
+        begin
+          #(fall_time);
+          vif.presetn = 1'b0;
+          #(rise_time - fall_time);
+          vif.presetn = 1'b1;
+        end
+        for (int c = -3; c <= run_cycle + last_cycle + 3; c++) begin
+          if (c > -3) @(posedge vif.pclk);
+          if (kind == CLEAR_WRITE && c == 2) begin
+            fork
+              watch_clear(0);
+            join_none
+          end
+          if (kind == CLEAR_WRITE && c == run_cycle + 1) begin
+            fork
+              watch_clear(1);
+            join_none
+          end
+          #(APB_DRIVE_DELAY);
+          if (c == 0) begin
+            vif.apb_psel = 1'b1;
+            vif.apb_penable = 1'b0;
+            vif.apb_pwrite = write;
+            vif.apb_paddr = address;
+            vif.apb_pwdata = write ? write_data : $urandom;
+            active = 1'b1;
+          end else if (c == 1) begin
+            vif.apb_penable = 1'b1;
+          end
+          if (active && (ending || (drop && c == hold_cycle + 1))) begin
+            vif.apb_psel = 1'b0;
+            vif.apb_penable = 1'b0;
+            vif.apb_pwrite = 1'b0;
+            vif.apb_pwdata = $urandom;
+            active = 1'b0;
+          end
+
+          // Ports as the edge that ends cycle c sees them
+          @(negedge vif.pclk);
+          if (vif.apb_pready !== 1'(c == done_cycle)) begin
+            fail("ready_apb", $sformatf("%s: apb_pready %b in cycle %0d, expected %b (APB logic in reset in cycles %0d to %0d)",
+                                        what, vif.apb_pready, c, c == done_cycle, hold_cycle, run_cycle - 1));
+          end
+          if (vif.apb_pready && vif.apb_pslverr !== 1'b0) begin
+            fail("ready_apb", $sformatf("%s: apb_pslverr %b in cycle %0d", what, vif.apb_pslverr, c));
+          end
+          if (read && vif.apb_pready) begin
+            expected_data = c <= hold_cycle ? before_reset : after_reset;
+            if (vif.apb_prdata !== expected_data) begin
+              fail("ready_apb", $sformatf("%s: apb_prdata %h with apb_pready in cycle %0d, expected %h", what,
+                                          vif.apb_prdata, c, expected_data));
+            end
+          end else if (read && c == hold_cycle && c == last_cycle) begin
+            if (vif.apb_prdata !== '0 && vif.apb_prdata !== before_reset) begin
+              fail("ready_apb", $sformatf("%s: apb_prdata %h in cycle %0d, where the reset cuts the read off, expected 0 or %h",
+                                          what, vif.apb_prdata, c, before_reset));
+            end
+          end else if (vif.apb_prdata !== '0) begin
+            fail("ready_apb", $sformatf("%s: apb_prdata %h in cycle %0d without apb_pready", what, vif.apb_prdata, c));
+          end
+          if (active && c >= 1 && vif.apb_pready) ending = 1'b1;
+        end
+      join
+      if (active) begin
+        fail("ready_apb", $sformatf("%s: no apb_pready by cycle %0d", what, run_cycle + last_cycle + 3));
+        vif.apb_psel = 1'b0;
+        vif.apb_penable = 1'b0;
+        vif.apb_pwrite = 1'b0;
+      end
+
+      // Effects of the transfer
+      case (kind)
+        LOCAL_WRITE: begin
+          apb_expect(REG_MON_CTRL, done_cycle == last_cycle ? 32'h0 : write_data,
+                     $sformatf("%s, MON_CTRL after", what));
+        end
+        CLEAR_WRITE: begin
+          quiesce();
+          commit_all();
+          log_edges = 1'b0;
+          // The request leaves at the edge that ends access cycle 1, if the APB logic still runs there
+          first_clear = hold_cycle >= 2;
+          second_clear = done_cycle > last_cycle;
+          last_clear = second_clear ? watched_clear[1] : first_clear ? watched_clear[0] : -1;
+          expected_count = last_clear >= 0 ? counted_since(last_clear) : model.counter_value(REG_LOOKUPS);
+          foreach (seen[index]) begin
+            apb_read(counter_address(index), seen[index], error);
+            if (seen[index] !== expected_count) begin
+              fail("ready_apb", $sformatf("%s: counter at %h read %0d, expected %0d from %s", what,
+                                          counter_address(index), seen[index], expected_count,
+                                          last_clear >= 0 ? $sformatf("a clear at edge %0d", last_clear)
+                                                          : string'("no clear")));
+            end
+          end
+          $display("cycle %0d: %s: %0d clears, counters read %0d", cycle, what, int'(first_clear) + int'(second_clear),
+                   seen[0]);
+          clear_counters({25'h0, ALL_COUNTERS}, "clear after a COUNTER_CLEAR in presetn");
+        end
+        default: ;
+      endcase
+      wait_cycles(2);
+    endtask
+
+    task automatic test_ready_apb();
+      transfer_kind_t kind;
+      measure_periods();
+      add_random_clients(40);
+      quiesce();
+      prepare_counting_key();
+      valid_percent = 100;
+      ready_percent = 100;
+      for (int k = 0; k < 4; k++) begin
+        kind = transfer_kind_t'(k);
+        for (int m = -2; m <= (k < 2 ? 1 : 5); m++) begin
+          for (int late = 0; late < 2; late++) begin
+            apb_reset_in_transfer(kind, m, 1'(late), 1'b0);
+            if (kind == CLEAR_WRITE) apb_reset_in_transfer(kind, m, 1'(late), 1'b1);
+          end
+        end
+      end
+      apb_write(REG_MON_CTRL, 32'h0);
+      check_counters();
+    endtask
+
+    // A command offered on the update link at edge fall_edge of a core reset, and another offered
+    // without a credit at edge rise_edge of upd_ready's rise, 0 being the first edge that sees it
+    // high. Edges of the reset are counted from 0 at the first edge after rst_n falls, which the
+    // first stage of the core reset synchronizer takes or, with late, misses, and are printed from
+    // 1. The rise of rst_n takes its outcome from rise_late.
+    task automatic core_reset_around_command(input int fall_edge, input bit late, input int rise_edge, input bit rise_late);
+      logic [63:0] fall_key;
+      logic [63:0] rise_key;
+      logic [127:0] fall_command;
+      logic [127:0] rise_command;
+      logic [4:0] location;
+      logic expected;
+      bit fall_taken;
+      bit rise_taken;
+      int hold_edge;
+      int release_edge;
+      int open_edge;
+      int rise_offer;
+      int credits_before;
+      realtime fall_time;
+      realtime rise_time;
+      string what;
+
+      what = $sformatf("rst_n with the %s-edge outcome, command at edge %0d", late ? string'("second") : string'("first"),
+                       fall_edge + 1);
+      push_random_lookups(30);
+      quiesce();
+      if (credits != COMMAND_SLOTS) begin
+        fail("ready_update", $sformatf("%s: %0d credits held before the reset, expected %0d", what, credits,
+                                       COMMAND_SLOTS));
+      end
+      fall_key = random_key();
+      void'(find_free_table(fall_key, location));
+      fall_command = make_command(CMD_ADD, location, 5'd0, random_entry(fall_key));
+      rise_key = random_key();
+      void'(find_free_table(rise_key, location));
+      rise_command = make_command(CMD_ADD, location, 5'd0, random_entry(rise_key));
+      push_random_lookups(20);
+
+      // Edges hold_edge + 1 to open_edge - 1 see upd_ready low, and the top's logic runs again
+      // from the edge before open_edge
+      hold_edge = int'(late) + CORE_HOLD_EDGES;
+      release_edge = 46 + $urandom_range(4);
+      open_edge = release_edge + int'(rise_late) + CORE_HOLD_EDGES + 2;
+      rise_offer = open_edge + rise_edge;
+      fall_taken = fall_edge <= hold_edge;
+      rise_taken = rise_offer >= open_edge;
+
+      @(posedge vif.clk);
+      fall_time = clk_period * 3 + (late ? 1ps : -1ps) * SYNC_MARGIN_PS;
+      rise_time = clk_period * (release_edge + 3) + (rise_late ? 1ps : -1ps) * SYNC_MARGIN_PS;
+      fork
+        begin
+          #(fall_time);
+          vif.rst_n = 1'b0;
+          #(rise_time - fall_time);
+          vif.rst_n = 1'b1;
+        end
+        for (int j = -3; j <= open_edge + 4; j++) begin
+          if (j > -3) @(posedge vif.clk);
+          if (j == fall_edge - 2) begin
+            offer_data = fall_command;
+            offer_command = 1'b1;
+          end
+          if (j == rise_offer - 2) begin
+            offer_data = rise_command;
+            offer_command = 1'b1;
+            credits_before = credit_pulses;
+          end
+
+          // upd_ready as edge j + 1 sees it
+          @(negedge vif.clk);
+          expected = j + 1 <= hold_edge || j + 1 >= open_edge;
+          if (vif.upd_ready !== expected) begin
+            fail("ready_update", $sformatf("%s: upd_ready %b at edge %0d, expected %b (low from edge %0d to edge %0d)",
+                                           what, vif.upd_ready, j + 2, expected, hold_edge + 2, open_edge));
+          end
+        end
+      join
+      forget_core_state();
+      if (rise_taken) shadow.apply_command(rise_command);
+
+      // Commands that the FIFO took: lookups after every command has taken effect follow the
+      // model, and every command taken after the reset returns a credit besides the sixteen
+      wait_init();
+      quiesce();
+      push_lookup(fall_key);
+      push_lookup(rise_key);
+      push_random_lookups(10);
+      quiesce();
+      if (credit_pulses - credits_before != COMMAND_SLOTS + int'(rise_taken)) begin
+        fail("ready_update", $sformatf("%s: %0d credits after the reset with a command at edge %0d of upd_ready, expected %0d",
+                                       what, credit_pulses - credits_before, rise_edge, COMMAND_SLOTS + int'(rise_taken)));
+      end
+      $display("cycle %0d: %s %s, command at edge %0d of upd_ready %s", cycle, what,
+               fall_taken ? string'("taken") : string'("ignored"), rise_edge,
+               rise_taken ? string'("taken") : string'("ignored"));
+    endtask
+
+    task automatic test_ready_update();
+      measure_periods();
+      add_random_clients(40);
+      quiesce();
+      valid_percent = 100;
+      ready_percent = 100;
+      for (int fall_edge = 0; fall_edge <= 5; fall_edge++) begin
+        for (int late = 0; late < 2; late++) begin
+          core_reset_around_command(fall_edge, 1'(late), fall_edge % 3 - 1, 1'((fall_edge + late) % 2));
+        end
+      end
+      add_random_clients(20);
+      push_random_lookups(50);
+      check_counters();
+    endtask
+
     function automatic void finish_bench();
       if (vif.scan_out !== '0) fail("scan", $sformatf("scan_out %h in functional mode", vif.scan_out));
       $display("%0d headers, %0d descriptors, %0d commands, %0d core resets, %0d credits returned",
@@ -2837,6 +3267,8 @@
         "clear_events": test_clear_events();
         "clear_core_reset": test_clear_core_reset();
         "clear_apb_reset": test_clear_apb_reset();
+        "ready_apb": test_ready_apb();
+        "ready_update": test_ready_update();
         default: fail("bench", $sformatf("unknown test %s", test));
       endcase
     endtask
