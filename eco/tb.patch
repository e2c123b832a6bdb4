diff -ruN a/tb/clt_bench_pkg.sv b/tb/clt_bench_pkg.sv
--- a/tb/clt_bench_pkg.sv
+++ b/tb/clt_bench_pkg.sv
@@ -12,6 +12,17 @@
   localparam int QUIET_EDGES = 5;               // core ports go quiet from this edge after rst_n falls
   localparam time APB_DRIVE_DELAY = 1ns;
 
+  // Edges at which events count, from the edges that the ports show. A descriptor enters the
+  // result FIFO at the 13th edge after its header is accepted. The specification gives no edge
+  // for a command, so these follow release 1.0's engine and link registers: a rejection counts
+  // at the edge that ends the cycle of its take-out's credit, an executed command three edges
+  // later, and a dropped command at the edge after it arrives.
+  localparam int DESCRIPTOR_COUNT_EDGE = 13;
+  localparam int REJECTION_COUNT_EDGE = 0;
+  localparam int EXECUTION_COUNT_EDGE = 3;
+  localparam int DROP_COUNT_EDGE = 1;
+  localparam logic [6:0] ALL_COUNTERS = 7'h7F;
+
 
   // BENCH RECORDS
   class pending_command;
@@ -96,6 +107,12 @@
     bit latency_valid = 1'b0;
     int core_resets = 0;
 
+    // Edges of accepted headers, credits and commands sent, kept while a counter clear is timed
+    bit log_edges = 1'b0;
+    longint accept_edges [$];
+    longint credit_edges [$];
+    longint send_edges [$];
+
     // Commits every pending command whose window has passed.
     function automatic void commit_due();
       longint start;
@@ -280,6 +297,7 @@
         if (vif.upd_ready && vif.upd_credit) begin
           credits++;
           credit_pulses++;
+          if (log_edges) credit_edges.push_back(cycle);
           if (credits > COMMAND_SLOTS) begin
             fail("credit", $sformatf("%0d credits held, more than the FIFO has", credits));
           end
@@ -301,6 +319,7 @@
           next_command_index++;
           commands_sent++;
           pending.push_back(item);
+          if (log_edges) send_edges.push_back(cycle);
         end
 
         // Header acceptance
@@ -310,6 +329,7 @@
                                         outstanding, vif.res_valid, vif.res_ready));
           end
           expected.push_back(expect_header(vif.hdr_data, vif.hdr_meta));
+          if (log_edges) accept_edges.push_back(cycle);
           headers_accepted++;
           outstanding++;
           void'(header_queue.pop_front());
@@ -404,6 +424,7 @@
 
     // APB MASTER
     longint pclk_cycle = 0;
+    int last_waits = 0;                    // access cycles of the last transfer, less one
     int presetn_edges = 0;
     bit apb_reset_seen = 1'b0;             // APB outputs are judged only once presetn has acted
 
@@ -465,6 +486,7 @@
           break;
         end
       end
+      last_waits = waits;
       vif.apb_psel = 1'b0;
       vif.apb_penable = 1'b0;
       vif.apb_pwrite = 1'b0;
@@ -660,7 +682,9 @@
       wait_headers_sent();
       ready_percent = 100;
       guard = 0;
-      while ((expected.size() > 0 || command_queue.size() > 0 || pending.size() > 0) && guard < 20000) begin
+      // A command taken off the queue is on the link for a cycle before it is pending
+      while ((expected.size() > 0 || command_queue.size() > 0 || next_upd_valid || vif.upd_valid || pending.size() > 0) &&
+             guard < 20000) begin
         @(posedge vif.clk);
         guard++;
       end
@@ -1501,9 +1525,11 @@
       apb_expect(REG_ID, ID_VALUE, "ID after a write");
       apb_expect(12'h018, 32'h0, "unused address");
       apb_expect(12'h03C, 32'h0, "unused address");
-      apb_expect(12'h05C, 32'h0, "unused address");
+      apb_expect(REG_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
+      apb_expect(12'h060, 32'h0, "unused address");
       apb_expect(12'hFFC, 32'h0, "unused address");
       apb_write(12'h020, 32'h12345678);
+      apb_write(12'h060, 32'h0000007F);
       apb_write(REG_ECC_INJECT, 32'h00007F7F);
       apb_expect(REG_ECC_INJECT, 32'h00007F7F, "ECC_INJECT");
 
@@ -1958,6 +1984,765 @@
       check_counters();
     endtask
 
+    // COUNTER CLEAR
+    logic [63:0] counting_key;
+    logic [4:0] spare_stash;
+
+    function automatic logic [11:0] counter_address(input int index);
+      return REG_LOOKUPS + 12'(4 * index);
+    endfunction
+
+    task automatic forget_core_state();
+      clients.delete();
+      shadow.core_reset();
+      header_queue.delete();
+      command_queue.delete();
+    endtask
+
+    // The clear edge of a transfer whose setup cycle starts at the pclk edge just passed. In
+    // simulation no synchronizer stage resolves late, so it is the fourth clk edge after pclk
+    // edge 1, not the fifth that the specification also allows.
+    task automatic watch_clear_edge(output longint clear_edge);
+      realtime edge_one;
+      int seen;
+      repeat (2) @(posedge vif.pclk);
+      edge_one = $realtime;
+      seen = 0;
+      while (seen < 4) begin
+        @(posedge vif.clk);
+        if ($realtime > edge_one) seen++;
+      end
+      clear_edge = cycle;
+    endtask
+
+    // A write to COUNTER_CLEAR whose setup cycle starts at the pclk edge just passed. With apply
+    // set, the model clears at the clear edge, after the descriptors taken up to it.
+    task automatic clear_access(input logic [31:0] data, input bit apply, output bit error, output bit aborted,
+                                output longint clear_edge);
+      logic [31:0] read_data;
+      fork
+        apb_access(1'b1, REG_COUNTER_CLEAR, data, read_data, error, aborted);
+        begin
+          watch_clear_edge(clear_edge);
+          if (apply) model.clear_counters(data[6:0]);
+        end
+      join
+    endtask
+
+    task automatic expect_taken(input string what, input bit error, input bit aborted);
+      if (error || aborted || last_waits != 4) begin
+        fail("clear", $sformatf("%s: error %b aborted %b, completed in access cycle %0d, expected the fifth", what,
+                                error, aborted, last_waits + 1));
+      end
+    endtask
+
+    task automatic clear_counters(input logic [31:0] data, input string what);
+      bit error;
+      bit aborted;
+      longint clear_edge;
+      @(posedge vif.pclk);
+      clear_access(data, 1'b1, error, aborted, clear_edge);
+      expect_taken(what, error, aborted);
+    endtask
+
+    task automatic expect_clear_register(input string what);
+      logic [31:0] read_data;
+      bit error;
+      apb_read(REG_COUNTER_CLEAR, read_data, error);
+      if (error || read_data != 0 || last_waits != 0) begin
+        fail("clear", $sformatf("%s: COUNTER_CLEAR read %h error %b in access cycle %0d, expected zero in the first",
+                                what, read_data, error, last_waits + 1));
+      end
+    endtask
+
+    task automatic send_rejected(input int count);
+      for (int i = 0; i < count; i++) begin
+        send_command(make_command(3'd0, 5'($urandom), 5'($urandom), random_entry(random_key())));
+      end
+    endtask
+
+    // A key whose every lookup counts in all five descriptor counters at one edge: a newer copy
+    // in the stash hits, and its buckets hold a corrected and an uncorrectable copy in the ways.
+    task automatic prepare_counting_key();
+      logic [114:0] entry;
+      logic [4:0] index;
+      int unsigned counted [5];
+      counting_key = random_key();
+      entry = random_entry(counting_key);
+      entry[114:112] = 3'd0;
+      set_injection({8'h00, 1'b1, 7'd10});
+      send_command(make_command(CMD_ADD, table_location(0, 0), 5'd0, entry));
+      set_injection({1'b1, 7'd40, 1'b1, 7'd20});
+      send_command(make_command(CMD_ADD, table_location(1, 1), 5'd0, entry));
+      set_injection(16'h0000);
+      void'(find_free_stash(index));
+      entry[114:112] = 3'd1;
+      send_command(make_command(CMD_STASH_ADD, index, 5'd0, entry));
+      void'(find_free_stash(spare_stash));
+      quiesce();
+      commit_all();
+      for (int i = 0; i < 5; i++) counted[i] = model.counter_value(counter_address(i));
+      push_lookup(counting_key);
+      quiesce();
+      for (int i = 0; i < 5; i++) begin
+        if (model.counter_value(counter_address(i)) != counted[i] + 1) begin
+          fail("clear_setup", $sformatf("a lookup of the counting key left the counter at %h unchanged",
+                                        counter_address(i)));
+        end
+      end
+    endtask
+
+    // Lookups of both kinds and commands that are executed or rejected, so that every counter moves.
+    task automatic count_some_events();
+      for (int i = 0; i < 3 + $urandom_range(4); i++) push_lookup(counting_key);
+      push_random_lookups(3 + $urandom_range(6));
+      send_rejected(1 + $urandom_range(3));
+      for (int i = 0; i < 1 + $urandom_range(3); i++) begin
+        send_command(make_command(CMD_STASH_DELETE, spare_stash, 5'd0, '0));
+      end
+      quiesce();
+      commit_all();
+    endtask
+
+    // CLEARS ON THE REGISTER
+    task automatic clears_in_a_row(input logic [6:0] first_mask, input logic [6:0] second_mask);
+      bit error;
+      bit aborted;
+      longint first_edge;
+      longint second_edge;
+      quiesce();
+      commit_all();
+      for (int i = 0; i < 150; i++) push_lookup(counting_key);
+      wait_cycles(2 + $urandom_range(10));
+      @(posedge vif.pclk);
+      clear_access({25'h0, first_mask}, 1'b1, error, aborted, first_edge);
+      expect_taken("first of two clears", error, aborted);
+
+      // The second setup cycle starts at the edge that ends the first write
+      clear_access({25'h0, second_mask}, 1'b1, error, aborted, second_edge);
+      expect_taken("second of two clears", error, aborted);
+      check_counters();
+    endtask
+
+    task automatic test_counter_clear();
+      logic [31:0] earlier;
+      logic [31:0] later;
+      logic [31:0] hits;
+      logic [31:0] lookups;
+      bit error;
+      add_random_clients(60);
+      quiesce();
+      prepare_counting_key();
+      valid_percent = 100;
+      ready_percent = 100;
+
+      // Each counter alone, then all of them, then random sets with random bits 31:7
+      for (int index = 0; index < 7; index++) begin
+        count_some_events();
+        clear_counters({25'h0, 7'(1 << index)}, $sformatf("clear of the counter at %h", counter_address(index)));
+        check_counters();
+      end
+      count_some_events();
+      clear_counters({25'h0, ALL_COUNTERS}, "clear of every counter");
+      check_counters();
+      for (int trial = 0; trial < 6; trial++) begin
+        count_some_events();
+        clear_counters({25'($urandom), 7'($urandom)}, "clear with bits 31:7 set");
+        check_counters();
+      end
+
+      // Writes that name no counter complete the handshake and clear nothing
+      count_some_events();
+      clear_counters(32'h0, "write of zero");
+      clear_counters(32'hFFFFFF80, "write of bits 31:7 alone");
+      check_counters();
+
+      // A read before a clear returns the count before it, and a read after it the count since
+      count_some_events();
+      for (int index = 0; index < 7; index++) begin
+        apb_read(counter_address(index), earlier, error);
+        if (error || earlier != model.counter_value(counter_address(index)) || earlier == 0) begin
+          fail("clear", $sformatf("read of %h before its clear: %h error %b, expected %h and not zero",
+                                  counter_address(index), earlier, error, model.counter_value(counter_address(index))));
+        end
+        clear_counters({25'h0, 7'(1 << index)}, "clear between two reads");
+        apb_read(counter_address(index), later, error);
+        if (error || later != 0) begin
+          fail("clear", $sformatf("read of %h after its clear: %h error %b, expected zero", counter_address(index),
+                                  later, error));
+        end
+      end
+
+      // After a clear of LOOKUPS alone, HITS runs ahead of it
+      count_some_events();
+      clear_counters({25'h0, 7'h01}, "clear of LOOKUPS");
+      for (int i = 0; i < 4; i++) push_lookup(counting_key);
+      check_counters();
+      apb_read(REG_HITS, hits, error);
+      apb_read(REG_LOOKUPS, lookups, error);
+      if (hits <= lookups) fail("clear", $sformatf("HITS %0d not above LOOKUPS %0d after a clear of LOOKUPS", hits,
+                                                   lookups));
+
+      // Reads never clear, whatever mask the last write left held
+      count_some_events();
+      clear_counters({25'h0, 7'h55}, "clear of alternate counters");
+      count_some_events();
+      check_counters();
+      check_counters();
+
+      // Writes back to back, with lookups in every cycle
+      clears_in_a_row(7'h03, 7'h02);
+      clears_in_a_row(7'h1F, 7'h1F);
+      clears_in_a_row(7'h01, 7'h10);
+
+      // Reads of COUNTER_CLEAR stay on the pclk side
+      expect_clear_register("read of COUNTER_CLEAR");
+
+      // A counter read and a clear take the same five access cycles
+      apb_read(REG_LOOKUPS, earlier, error);
+      if (error || last_waits != 4) begin
+        fail("clear", $sformatf("counter read completed in access cycle %0d, expected the fifth", last_waits + 1));
+      end
+      count_some_events();
+      check_counters();
+    endtask
+
+    // EVENTS IN THE CYCLE OF A CLEAR
+    // Lookups of the counting key in every cycle, so that descriptors count at the clear edge and
+    // at the edges either side of it in all five descriptor counters.
+    task automatic descriptor_race(input logic [6:0] mask);
+      bit error;
+      bit aborted;
+      bit raced;
+      longint clear_edge;
+      quiesce();
+      commit_all();
+      accept_edges.delete();
+      log_edges = 1'b1;
+      for (int i = 0; i < 120; i++) push_lookup(counting_key);
+      wait_cycles(2 + $urandom_range(12));
+      @(posedge vif.pclk);
+      clear_access({25'($urandom), mask}, 1'b1, error, aborted, clear_edge);
+      log_edges = 1'b0;
+      expect_taken($sformatf("clear of %b among lookups", mask), error, aborted);
+      raced = 1'b0;
+      foreach (accept_edges[i]) begin
+        if (accept_edges[i] + DESCRIPTOR_COUNT_EDGE == clear_edge) raced = 1'b1;
+      end
+      if (!raced) fail("clear_setup", $sformatf("no descriptor counted at clear edge %0d", clear_edge));
+      check_counters();
+    endtask
+
+    // Sixteen commands sent together, whose take-outs fall in every cycle across the clear.
+    // Executed commands count in CMD_DONE and reserved opcodes in CMD_REJECTED. The model takes
+    // every command in after the clear edge, so those counted before it are taken off again.
+    task automatic command_race(input logic [6:0] mask, input int rejected_percent);
+      bit rejected [$];
+      bit error;
+      bit aborted;
+      bit raced;
+      longint clear_edge;
+      longint count_edge;
+      int unsigned early [2];
+      int guard;
+      quiesce();
+      commit_all();
+      credit_edges.delete();
+      log_edges = 1'b1;
+      for (int i = 0; i < 60; i++) push_lookup(counting_key);
+      @(posedge vif.pclk);
+      fork
+        clear_access({25'($urandom), mask}, 1'b1, error, aborted, clear_edge);
+        begin
+          wait_cycles(9 + $urandom_range(6));
+          for (int i = 0; i < COMMAND_SLOTS; i++) begin
+            rejected.push_back($urandom_range(99) < rejected_percent);
+            if (rejected[i]) begin
+              send_rejected(1);
+            end else begin
+              send_command(make_command(CMD_STASH_DELETE, spare_stash, 5'd0, '0));
+            end
+          end
+        end
+      join
+      expect_taken($sformatf("clear of %b among commands", mask), error, aborted);
+      guard = 0;
+      while (credit_edges.size() < COMMAND_SLOTS && guard < 1000) begin
+        @(posedge vif.clk);
+        guard++;
+      end
+      log_edges = 1'b0;
+      if (credit_edges.size() < COMMAND_SLOTS) begin
+        fail("clear_setup", $sformatf("%0d credits back for %0d commands", credit_edges.size(), COMMAND_SLOTS));
+        return;
+      end
+
+      early = '{0, 0};
+      raced = 1'b0;
+      foreach (rejected[i]) begin
+        count_edge = credit_edges[i] + (rejected[i] ? REJECTION_COUNT_EDGE : EXECUTION_COUNT_EDGE);
+        if (count_edge < clear_edge) early[rejected[i]]++;
+        if (count_edge == clear_edge) raced = 1'b1;
+      end
+      if (!raced && (rejected_percent == 0 || rejected_percent == 100)) begin
+        fail("clear_setup", $sformatf("no command counted at clear edge %0d", clear_edge));
+      end
+      quiesce();
+      commit_all();
+      if (mask[5]) model.cmd_done -= early[0];
+      if (mask[6]) model.cmd_rejected -= early[1];
+      check_counters();
+    endtask
+
+    // Commands sent past the credits while the ways clear after a core reset are dropped and
+    // count in CMD_REJECTED one per cycle across the clear.
+    task automatic drop_race();
+      bit error;
+      bit aborted;
+      bit raced;
+      longint clear_edge;
+      longint release_cycle;
+      int unsigned early;
+      quiesce();
+      pulse_core_reset(40000);
+      forget_core_state();
+      release_cycle = cycle;
+      while (!(vif.upd_ready && credits == COMMAND_SLOTS)) @(posedge vif.clk);
+      send_rejected(COMMAND_SLOTS);
+      while (command_queue.size() > 0) @(posedge vif.clk);
+
+      // The setup cycle starts well past the four pclk cycles after rst_n rises
+      while (cycle < release_cycle + 70) @(posedge vif.clk);
+      send_edges.delete();
+      log_edges = 1'b1;
+      @(posedge vif.pclk);
+      fork
+        clear_access({25'($urandom), 7'h40}, 1'b1, error, aborted, clear_edge);
+        begin
+          wait_cycles(12 + $urandom_range(6));
+          for (int i = 0; i < 24; i++) begin
+            send_rejected(1);
+            overrun_next = 1'b1;
+            @(posedge vif.clk);
+          end
+        end
+      join
+      wait_cycles(4);
+      log_edges = 1'b0;
+      expect_taken("clear among dropped commands", error, aborted);
+      if (init_seen) fail("clear_setup", "the ways finished clearing before the dropped commands");
+
+      early = 0;
+      raced = 1'b0;
+      foreach (send_edges[i]) begin
+        if (send_edges[i] + DROP_COUNT_EDGE < clear_edge) early++;
+        if (send_edges[i] + DROP_COUNT_EDGE == clear_edge) raced = 1'b1;
+      end
+      if (!raced) fail("clear_setup", $sformatf("no drop counted at clear edge %0d", clear_edge));
+      wait_init();
+      quiesce();
+      commit_all();
+      model.cmd_rejected -= early;
+      check_counters();
+    endtask
+
+    task automatic test_clear_events();
+      add_random_clients(60);
+      quiesce();
+      prepare_counting_key();
+      valid_percent = 100;
+      ready_percent = 100;
+      for (int index = 0; index < 5; index++) descriptor_race(7'(1 << index));
+      descriptor_race(7'h1F);
+      for (int trial = 0; trial < 4; trial++) descriptor_race(7'($urandom_range(1, 31)));
+      for (int trial = 0; trial < 2; trial++) begin
+        command_race(7'h20, 0);
+        command_race(7'h40, 100);
+      end
+      command_race(7'h61, 50);
+      command_race(ALL_COUNTERS, 50);
+      drop_race();
+      drop_race();
+      add_random_clients(20);
+      push_random_lookups(50);
+      check_counters();
+    endtask
+
+    // CLEARS AROUND A CORE RESET
+    task automatic clear_in_core_reset();
+      bit error;
+      bit aborted;
+      longint clear_edge;
+      send_rejected(3);
+      quiesce();
+      random_phase();
+      vif.rst_n = 1'b0;
+      #(30ns);
+      @(posedge vif.pclk);
+      clear_access({25'h0, ALL_COUNTERS}, 1'b0, error, aborted, clear_edge);
+      if (!error || aborted || last_waits != 0) begin
+        fail("clear_reset", $sformatf("write 30 ns into a core reset: error %b aborted %b in access cycle %0d, expected an error in the first",
+                                      error, aborted, last_waits + 1));
+      end
+      expect_clear_register("read of COUNTER_CLEAR in a core reset");
+      #(20ns);
+      vif.rst_n = 1'b1;
+      forget_core_state();
+      wait_init();
+      check_counters();
+    endtask
+
+    // rst_n falls at an offset from pclk edge 2 of a write to COUNTER_CLEAR, or of a counter read,
+    // for 40 to 60 ns. The setup cycle starts 30 ns before edge 2.
+    task automatic core_reset_in_access(input int offset_ps, input bit read);
+      logic [31:0] read_data;
+      bit error;
+      bit aborted;
+      bit must_fail;
+      bit may_fail;
+      longint clear_edge;
+      int unsigned held;
+      string what;
+      wait_init();
+      send_rejected(2 + $urandom_range(3));
+      push_random_lookups(3);
+      quiesce();
+      commit_all();
+      held = model.cmd_rejected;
+      what = $sformatf("%s with rst_n falling %0d ps from edge 2", read ? string'("counter read") : string'("clear"),
+                       offset_ps);
+      @(posedge vif.pclk);
+      fork
+        begin
+          #((80000 + offset_ps) * 1ps);
+          vif.rst_n = 1'b0;
+          #((40000 + $urandom_range(20000)) * 1ps);
+          vif.rst_n = 1'b1;
+        end
+        begin
+          repeat (5) @(posedge vif.pclk);
+          if (read) begin
+            apb_access(1'b0, REG_CMD_REJECTED, '0, read_data, error, aborted);
+          end else begin
+            clear_access({25'h0, ALL_COUNTERS}, 1'b0, error, aborted, clear_edge);
+          end
+        end
+      join
+      $display("cycle %0d: %s: error %b in access cycle %0d", cycle, what, error, last_waits + 1);
+      must_fail = offset_ps < -4000;
+      may_fail = offset_ps <= 0;
+      if (aborted) fail("clear_reset", $sformatf("%s: aborted", what));
+      if (must_fail && !error) fail("clear_reset", $sformatf("%s: completed without an error", what));
+      if (offset_ps <= -54000 && last_waits != 0) begin
+        fail("clear_reset", $sformatf("%s: error in access cycle %0d, expected the first", what, last_waits + 1));
+      end
+      if (!may_fail && (error || last_waits != 4)) begin
+        fail("clear_reset", $sformatf("%s: error %b in access cycle %0d, expected no error in the fifth", what, error,
+                                      last_waits + 1));
+      end
+      if (read && error && read_data != 0) fail("clear_reset", $sformatf("%s: error with data %h", what, read_data));
+      if (read && !error && read_data != held && read_data != 0) begin
+        fail("clear_reset", $sformatf("%s: %h read, the counter held %h and then 0", what, read_data, held));
+      end
+      forget_core_state();
+      wait_init();
+      check_counters();
+
+      // The handshake is free again for a clear that is taken
+      send_rejected(2);
+      quiesce();
+      commit_all();
+      clear_counters({25'h0, 7'h40}, $sformatf("clear after a %s", what));
+      check_counters();
+    endtask
+
+    // A write whose setup cycle is the k-th pclk cycle after rst_n rises.
+    task automatic clear_after_core_reset(input int k);
+      bit error;
+      bit aborted;
+      longint clear_edge;
+      quiesce();
+      random_phase();
+      vif.rst_n = 1'b0;
+      #((40000 + $urandom_range(10000)) * 1ps);
+      vif.rst_n = 1'b1;
+      forget_core_state();
+      repeat (k) @(posedge vif.pclk);
+      clear_access({25'h0, ALL_COUNTERS}, 1'b0, error, aborted, clear_edge);
+      $display("cycle %0d: write in pclk cycle %0d after rst_n rises: error %b in access cycle %0d", cycle, k, error,
+               last_waits + 1);
+      if (aborted || (k == 1 && !error) || (k >= 4 && error) || (!error && last_waits != 4)) begin
+        fail("clear_reset", $sformatf("write in pclk cycle %0d after rst_n rises: error %b aborted %b in access cycle %0d",
+                                      k, error, aborted, last_waits + 1));
+      end
+      wait_init();
+      check_counters();
+    endtask
+
+    // Both resets fall in cycle m of a write, 0 being the setup cycle, for 40 to 60 ns.
+    task automatic both_resets_in_access(input int m);
+      bit error;
+      bit aborted;
+      longint clear_edge;
+      wait_init();
+      send_rejected(3);
+      push_random_lookups(3);
+      quiesce();
+      commit_all();
+      @(posedge vif.pclk);
+      fork
+        begin
+          #((10000 * (m + 1) + 500 + $urandom_range(9000)) * 1ps);
+          vif.rst_n = 1'b0;
+          vif.presetn = 1'b0;
+          #((40000 + $urandom_range(20000)) * 1ps);
+          vif.presetn = 1'b1;
+          vif.rst_n = 1'b1;
+        end
+        begin
+          @(posedge vif.pclk);
+          clear_access({25'h0, ALL_COUNTERS}, 1'b0, error, aborted, clear_edge);
+        end
+      join
+      $display("cycle %0d: both resets in cycle %0d of a write: %s", cycle, m,
+               aborted ? string'("aborted") : string'("completed"));
+      if (!aborted && error) fail("clear_reset", $sformatf("both resets in cycle %0d of a write: error", m));
+      forget_core_state();
+      wait_init();
+      check_counters();
+      send_rejected(2);
+      quiesce();
+      commit_all();
+      clear_counters({25'h0, 7'h40}, "clear after both resets");
+      check_counters();
+    endtask
+
+    task automatic test_clear_core_reset();
+      add_random_clients(40);
+      quiesce();
+      valid_percent = 100;
+      ready_percent = 100;
+      clear_in_core_reset();
+
+      // From 66 ns before pclk edge 2, 36 ns before the setup cycle, to the fifth access cycle
+      for (int trial = 0; trial < 32; trial++) begin
+        core_reset_in_access(-66000 + 3000 * trial + $urandom_range(2000), trial % 2);
+      end
+
+      // Closer around the 4 ns before edge 2 where either outcome may occur
+      for (int trial = 0; trial < 10; trial++) begin
+        core_reset_in_access(-8000 + 1000 * trial + $urandom_range(900), trial % 2);
+      end
+      for (int k = 1; k <= 6; k++) begin
+        for (int trial = 0; trial < 3; trial++) clear_after_core_reset(k);
+      end
+      for (int m = 0; m <= 5; m++) begin
+        for (int trial = 0; trial < 2; trial++) both_resets_in_access(m);
+      end
+      add_random_clients(20);
+      push_random_lookups(50);
+      check_counters();
+    endtask
+
+    // CLEARS AROUND THE APB RESET
+    // presetn falls in cycle m of a write, 0 being the setup cycle, that names two or more
+    // descriptor counters, with lookups of the counting key in every cycle. A clear at any one
+    // edge leaves the named counters equal.
+    task automatic apb_reset_in_clear(input int m);
+      logic [6:0] mask;
+      logic [31:0] seen [7];
+      logic [31:0] common;
+      bit error;
+      bit aborted;
+      longint clear_edge;
+      int cleared;
+      string what;
+      do mask = 7'($urandom_range(1, 31)); while ($countones(mask) < 2);
+      what = $sformatf("presetn in cycle %0d of a clear of %b", m, mask);
+      push_random_lookups(6);
+      quiesce();
+      commit_all();
+
+      // The handshake captures the counter of the last read, here a non-zero one, which must
+      // not reach apb_prdata in any cycle of the write
+      apb_read(REG_LOOKUPS, seen[0], error);
+      for (int i = 0; i < 140; i++) push_lookup(counting_key);
+      wait_cycles(2 + $urandom_range(8));
+      @(posedge vif.pclk);
+      fork
+        begin
+          #((10000 * m + 500 + $urandom_range(9000)) * 1ps);
+          vif.presetn = 1'b0;
+          #((40000 + $urandom_range(20000)) * 1ps);
+          vif.presetn = 1'b1;
+        end
+        clear_access({25'($urandom), mask}, 1'b0, error, aborted, clear_edge);
+      join
+      if (!aborted && (error || last_waits != 4)) begin
+        fail("clear_apb_reset", $sformatf("%s: error %b in access cycle %0d", what, error, last_waits + 1));
+      end
+      quiesce();
+      commit_all();
+      foreach (seen[index]) begin
+        apb_read(counter_address(index), seen[index], error);
+        if (error) fail("clear_apb_reset", $sformatf("%s: error reading %h", what, counter_address(index)));
+      end
+
+      // Named counters all cleared at one edge or all left alone
+      cleared = 0;
+      common = '0;
+      foreach (seen[index]) begin
+        if (seen[index] != model.counter_value(counter_address(index))) begin
+          if (!mask[index]) begin
+            fail("clear_apb_reset", $sformatf("%s: counter at %h not named, read %h, expected %h", what,
+                                              counter_address(index), seen[index],
+                                              model.counter_value(counter_address(index))));
+          end else begin
+            if (cleared > 0 && seen[index] != common) begin
+              fail("clear_apb_reset", $sformatf("%s: named counters read %h and %h, not cleared at one edge", what,
+                                                common, seen[index]));
+            end
+            if (seen[index] > model.counter_value(counter_address(index))) begin
+              fail("clear_apb_reset", $sformatf("%s: counter at %h read %h, above %h", what, counter_address(index),
+                                                seen[index], model.counter_value(counter_address(index))));
+            end
+            common = seen[index];
+            cleared++;
+          end
+        end
+      end
+      if (cleared != 0 && cleared != $countones(mask)) begin
+        fail("clear_apb_reset", $sformatf("%s: %0d of %0d named counters cleared", what, cleared, $countones(mask)));
+      end
+      $display("cycle %0d: %s, %s", cycle, what, cleared == 0 ? string'("none cleared") : string'("all cleared"));
+      clear_counters({25'h0, ALL_COUNTERS}, "clear after presetn");
+    endtask
+
+    // A write in the first pclk cycle after presetn rises is taken late.
+    task automatic clear_after_apb_reset();
+      logic [6:0] mask;
+      bit error;
+      bit aborted;
+      longint clear_edge;
+      count_some_events();
+      mask = 7'($urandom_range(1, 127));
+      random_phase();
+      vif.presetn = 1'b0;
+      #((40000 + $urandom_range(10000)) * 1ps);
+      vif.presetn = 1'b1;
+      @(posedge vif.pclk);
+      clear_access({25'h0, mask}, 1'b1, error, aborted, clear_edge);
+      if (error || aborted || last_waits < 5 || last_waits > 6) begin
+        fail("clear_apb_reset", $sformatf("write in the first pclk cycle after presetn: error %b aborted %b in access cycle %0d, expected the sixth or seventh",
+                                          error, aborted, last_waits + 1));
+      end
+      check_counters();
+    endtask
+
+    // The same with the core domain still in reset: the write gets an error.
+    task automatic clear_after_apb_reset_in_core_reset();
+      bit error;
+      bit aborted;
+      longint clear_edge;
+      quiesce();
+      random_phase();
+      vif.rst_n = 1'b0;
+      vif.presetn = 1'b0;
+      #((50000 + $urandom_range(10000)) * 1ps);
+      vif.presetn = 1'b1;
+      @(posedge vif.pclk);
+      clear_access({25'h0, ALL_COUNTERS}, 1'b0, error, aborted, clear_edge);
+      if (!error || aborted) begin
+        fail("clear_apb_reset", $sformatf("write after presetn in a core reset: error %b aborted %b", error, aborted));
+      end
+      vif.rst_n = 1'b1;
+      forget_core_state();
+      wait_init();
+      check_counters();
+    endtask
+
+    // A master that holds a write through presetn has it taken again afterwards, so the
+    // counters that it names are cleared a second time.
+    task automatic clear_held_through_apb_reset();
+      longint first_edge;
+      logic [31:0] seen [5];
+      int unsigned since_first;
+      int waits;
+      bit error;
+      quiesce();
+      commit_all();
+      accept_edges.delete();
+      log_edges = 1'b1;
+      for (int i = 0; i < 220; i++) push_lookup(counting_key);
+      wait_cycles(4);
+      @(posedge vif.pclk);
+      fork
+        watch_clear_edge(first_edge);
+        begin
+          #(APB_DRIVE_DELAY);
+          vif.apb_psel = 1'b1;
+          vif.apb_penable = 1'b0;
+          vif.apb_pwrite = 1'b1;
+          vif.apb_paddr = REG_COUNTER_CLEAR;
+          vif.apb_pwdata = {25'h0, 7'h1F};
+          @(posedge vif.pclk);
+          #(APB_DRIVE_DELAY);
+          vif.apb_penable = 1'b1;
+          repeat (2) @(posedge vif.pclk);
+          #((2000 + $urandom_range(6000)) * 1ps);
+          vif.presetn = 1'b0;
+          #((40000 + $urandom_range(10000)) * 1ps);
+          vif.presetn = 1'b1;
+          waits = 0;
+          do begin
+            @(negedge vif.pclk);
+            waits++;
+          end while (!vif.apb_pready && waits < 40);
+          error = vif.apb_pslverr;
+          @(posedge vif.pclk);
+          #(APB_DRIVE_DELAY);
+          vif.apb_psel = 1'b0;
+          vif.apb_penable = 1'b0;
+          vif.apb_pwrite = 1'b0;
+          if (!vif.presetn || waits >= 40 || error) begin
+            fail("clear_apb_reset", $sformatf("write held through presetn: pready %b error %b", vif.apb_pready, error));
+          end
+        end
+      join
+      log_edges = 1'b0;
+      since_first = 0;
+      foreach (accept_edges[i]) begin
+        if (accept_edges[i] + DESCRIPTOR_COUNT_EDGE >= first_edge) since_first++;
+      end
+      quiesce();
+      commit_all();
+      foreach (seen[index]) begin
+        apb_read(counter_address(index), seen[index], error);
+        if (error || seen[index] != seen[0] || seen[index] >= since_first || seen[index] == 0) begin
+          fail("clear_apb_reset", $sformatf("write held through presetn: counter at %h read %h, expected below the %0d counted since the first clear and equal to LOOKUPS %h",
+                                            counter_address(index), seen[index], since_first, seen[0]));
+        end
+      end
+      clear_counters({25'h0, ALL_COUNTERS}, "clear after a write held through presetn");
+    endtask
+
+    task automatic test_clear_apb_reset();
+      add_random_clients(60);
+      quiesce();
+      prepare_counting_key();
+      valid_percent = 100;
+      ready_percent = 100;
+      for (int m = 0; m <= 5; m++) begin
+        for (int trial = 0; trial < 3; trial++) apb_reset_in_clear(m);
+      end
+      for (int trial = 0; trial < 4; trial++) clear_after_apb_reset();
+      clear_held_through_apb_reset();
+      clear_after_apb_reset_in_core_reset();
+      add_random_clients(20);
+      push_random_lookups(50);
+      check_counters();
+    endtask
+
     function automatic void finish_bench();
       if (vif.scan_out !== '0) fail("scan", $sformatf("scan_out %h in functional mode", vif.scan_out));
       $display("%0d headers, %0d descriptors, %0d commands, %0d core resets, %0d credits returned",
@@ -1974,7 +2759,22 @@
     endfunction
 
     // RUN SELECTION
+    // A run may name several tests separated by commas, which run one after another.
     task automatic run(input string test);
+      int start;
+      start = 0;
+      for (int i = 0; i <= test.len(); i++) begin
+        if (i == test.len() || test[i] == ",") begin
+          run_test(test.substr(start, i - 1));
+          start = i + 1;
+        end
+      end
+      quiesce();
+      finish_bench();
+    endtask
+
+    task automatic run_test(input string test);
+      $display("cycle %0d: test %s", cycle, test);
       case (test)
         "workload": test_workload();
         "backpressure": test_backpressure();
@@ -1989,10 +2789,12 @@
         "review": test_review();
         "inject_reset": test_inject_reset();
         "counter_carry": test_counter_carry();
+        "counter_clear": test_counter_clear();
+        "clear_events": test_clear_events();
+        "clear_core_reset": test_clear_core_reset();
+        "clear_apb_reset": test_clear_apb_reset();
         default: fail("bench", $sformatf("unknown test %s", test));
       endcase
-      quiesce();
-      finish_bench();
     endtask
   endclass
 
diff -ruN a/tb/clt_model_tb.sv b/tb/clt_model_tb.sv
--- a/tb/clt_model_tb.sv
+++ b/tb/clt_model_tb.sv
@@ -217,11 +217,39 @@
     expect_equal("way 0 newer than the stash", descriptor[127:120], {1'b1, 3'd0, 1'b1, 3'd2});
   endtask
 
+  // COUNTERS
+  // A partial clear leaves a counter above the one that it is a subset of.
+  task automatic check_counter_clear();
+    clt_model model;
+    logic [127:0] hit;
+    logic [127:0] miss;
+    model = new();
+    hit = '0;
+    hit[DESC_HIT] = 1'b1;
+    hit[DESC_CORRECTED] = 1'b1;
+    miss = '0;
+    miss[DESC_UNCORRECTABLE] = 1'b1;
+    for (int i = 0; i < 3; i++) model.count_descriptor(hit);
+    model.count_descriptor(miss);
+    model.apply_command(make_command(3'd0, 5'd0, 5'd0, '0));
+    model.clear_counters(7'b1001001);
+    model.count_descriptor(hit);
+    expect_equal("LOOKUPS after its clear", 128'(model.counter_value(REG_LOOKUPS)), 128'd1);
+    expect_equal("HITS kept", 128'(model.counter_value(REG_HITS)), 128'd4);
+    expect_equal("ECC_CORRECTED after its clear", 128'(model.counter_value(REG_ECC_CORRECTED)), 128'd1);
+    expect_equal("ECC_UNCORRECTABLE kept", 128'(model.counter_value(REG_ECC_UNCORRECTABLE)), 128'd1);
+    expect_equal("CMD_REJECTED after its clear", 128'(model.counter_value(REG_CMD_REJECTED)), 128'd0);
+    expect_equal("COUNTER_CLEAR reads zero", 128'(model.counter_value(REG_COUNTER_CLEAR)), 128'd0);
+    model.clear_counters(7'h00);
+    expect_equal("write of zero", 128'(model.counter_value(REG_HITS)), 128'd4);
+  endtask
+
   initial begin
     check_hashes();
     check_code();
     check_parse();
     check_merge();
+    check_counter_clear();
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
diff -ruN a/tb/sim.mk b/tb/sim.mk
--- a/tb/sim.mk
+++ b/tb/sim.mk
@@ -10,8 +10,10 @@
 TB_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                       --build-jobs $(THREADS)
 
-# Runs, in the order that sign-off takes them; the workload comes first.
-TB_RUNS := workload backpressure commands stash ecc parse core_reset apb resets counter_reset review inject_reset
+# Runs, in the order that sign-off takes them; the workload comes first. Sign-off allows twelve
+# runs, so it runs the four counter clear tests after inject_reset, as one run.
+TB_RUNS := workload backpressure commands stash ecc parse core_reset apb resets counter_reset review inject_reset \
+           counter_clear clear_events clear_core_reset clear_apb_reset
 TB_ARGS_resets := +verilator+rand+reset+2 +verilator+seed+7
 tb_plusargs = +test=$(1) +seed=$(TB_SEED) $(TB_ARGS_$(1))
 
diff -ruN a/model/clt_model_pkg.sv b/model/clt_model_pkg.sv
--- a/model/clt_model_pkg.sv
+++ b/model/clt_model_pkg.sv
@@ -25,6 +25,7 @@
   localparam logic [11:0] REG_ECC_UNCORRECTABLE = 12'h050;
   localparam logic [11:0] REG_CMD_DONE = 12'h054;
   localparam logic [11:0] REG_CMD_REJECTED = 12'h058;
+  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h05C;
   localparam logic [31:0] ID_VALUE = 32'h434C5401;
 
   // One write of the stream, as the engine injects it.
@@ -716,6 +717,17 @@
       if (descriptor[DESC_UNCORRECTABLE]) ecc_uncorrectable++;
     endfunction
 
+    // Bit i of a COUNTER_CLEAR write names the counter at REG_LOOKUPS + 4i.
+    function void clear_counters(input logic [6:0] mask);
+      if (mask[0]) lookups = 0;
+      if (mask[1]) hits = 0;
+      if (mask[2]) stash_hits = 0;
+      if (mask[3]) ecc_corrected = 0;
+      if (mask[4]) ecc_uncorrectable = 0;
+      if (mask[5]) cmd_done = 0;
+      if (mask[6]) cmd_rejected = 0;
+    endfunction
+
     function int unsigned counter_value(input logic [11:0] address);
       case (address)
         REG_LOOKUPS: return lookups;
@@ -725,6 +737,7 @@
         REG_ECC_UNCORRECTABLE: return ecc_uncorrectable;
         REG_CMD_DONE: return cmd_done;
         REG_CMD_REJECTED: return cmd_rejected;
+        REG_COUNTER_CLEAR: return 0;
         default: return 0;
       endcase
     endfunction
