// Drivers, monitors, scoreboard and test sequences of the top-level testbench.
package clt_bench_pkg;

  import clt_pkg::*;
  import clt_model_pkg::*;

  // Cycles after which a command sent on the link must have taken effect.
  localparam int COMMAND_WINDOW = 96;
  localparam int RESULT_SLOTS = 24;
  localparam int COMMAND_SLOTS = 16;
  localparam int CLEAR_CYCLES = 256;
  localparam int QUIET_EDGES = 5;               // core ports go quiet from this edge after rst_n falls
  localparam time APB_DRIVE_DELAY = 1ns;

  // Edges from the one at which a synchronizer's first stage takes a reset to the one from which
  // the logic behind a ready port is in reset and the port must be low
  localparam int APB_HOLD_EDGES = 1;            // second stage of the APB reset
  localparam int CORE_HOLD_EDGES = 2;           // second stage and the top's logic reset register

  // Edges into a reset, as the bench counts them, from which a ready port is low whatever the
  // first stage does. A reset that falls just after an edge is counted there but taken at the next.
  localparam int APB_READY_QUIET_EDGES = 3;
  localparam int UPD_READY_QUIET_EDGES = 4;

  // A simulated first stage never resolves late. A reset driven this far before a clock edge is
  // taken at that edge, and one driven this far after it is taken at the next edge, which is what
  // a first stage that resolves late to the old value does.
  localparam int SYNC_MARGIN_PS = 20;

  // Core cycles after presetn falls from which an ADD sent on the update link is written clean
  localparam int INJECT_CLEAN_CYCLES = 35;

  // Bounds of an ECC_INJECT change, from the pclk edge at which its write completes: table writes
  // whose slot comes by the clk edge numbered INJECT_OLD_EDGES keep the old value, and those
  // injected INJECT_NEW_CYCLES cycles or more after it take the new one.
  localparam int INJECT_OLD_EDGES = 5;
  localparam int INJECT_NEW_CYCLES = 32;

  // rst_n at its minimum length, and presetn held well past the ways' clear of 256 cycles, so
  // that the table is written while the APB domain is still in reset
  localparam int RESET_MINIMUM_PS = 40000;
  localparam int LONG_PRESETN_PS = 1000000;
  localparam int POWER_UP_CORE_RESET_NS = 60;   // rst_n from time 0 in the power-up start

  // Edges at which events count, from the edges that the ports show. A descriptor enters the
  // result FIFO at the 13th edge after its header is accepted. The specification gives no edge
  // for a command, so these follow release 1.0's engine and link registers: a rejection counts
  // at the edge that ends the cycle of its take-out's credit, an executed command three edges
  // later, and a dropped command at the edge after it arrives.
  localparam int DESCRIPTOR_COUNT_EDGE = 13;
  localparam int REJECTION_COUNT_EDGE = 0;
  localparam int EXECUTION_COUNT_EDGE = 3;
  localparam int DROP_COUNT_EDGE = 1;
  localparam logic [6:0] ALL_COUNTERS = 7'h7F;


  // BENCH RECORDS
  class pending_command;
    logic [127:0] command;
    longint send_cycle;
    logic [15:0] inject;
    int index;
  endclass

  class window_trial;
    logic [63:0] key;
    logic [114:0] entry;
    logic [4:0] location;
    logic [15:0] old_setting;
    logic [15:0] new_setting;
    int target;                // clk edge that the slot is aimed at
    int offset;                // clk edge that it came at
    int phase_ps;              // completion after the last clk edge
  endclass

  class expected_result;
    logic [127:0] options [$];
    int option_index [$];
    longint accept_cycle;
    longint first_valid_cycle;
    logic [63:0] key;
  endclass

  typedef struct {
    logic [511:0] window;
    logic [63:0] meta;
  } header_t;

  typedef enum {
    LOCAL_READ,
    LOCAL_WRITE,
    COUNTER_READ,
    CLEAR_WRITE
  } transfer_kind_t;

  class client;
    logic [63:0] key;
    logic [114:0] entry;       // version, key and fields, as a command carries them
    bit in_stash;
    logic [4:0] location;
  endclass

  class clt_bench;
    virtual clt_tb_if vif;

    int print_limit = 12;

    function new(virtual clt_tb_if bench_if);
      vif = bench_if;
      if (!$value$plusargs("print_limit=%d", print_limit)) print_limit = 12;
    endfunction

    // ERROR LOG
    longint cycle = 0;
    int errors = 0;
    int category_errors [string];

    function automatic void fail(input string category, input string message);
      errors++;
      if (!category_errors.exists(category)) begin
        category_errors[category] = 0;
      end
      category_errors[category]++;
      if (category_errors[category] <= print_limit) begin
        $display("ERROR cycle %0d %s: %s", cycle, category, message);
      end
    endfunction

    // SCOREBOARD STATE
    int valid_percent = 100;
    int ready_percent = 100;
    int command_gap_percent = 0;
    bit overrun_inflight = 1'b0;



    clt_model model = new();
    clt_model shadow = new();
    string clean_keys [logic [63:0]];      // keys that must hit with no ECC flag, by fail category
    string missing_keys [logic [63:0]];    // keys that must miss, by fail category
    pending_command pending [$];
    string command_log [logic [63:0]];     // commands sent, by the key that they carry
    expected_result expected [$];
    int next_command_index = 0;
    int committed_index = 0;
    int order_floor = 0;

    int reset_edges = 0;
    int release_cycles = 0;
    bit init_seen = 1'b0;
    longint init_cycle = 0;
    int headers_accepted = 0;
    int results_taken = 0;
    int commands_sent = 0;
    int outstanding = 0;
    int worst_latency = 0;
    bit latency_valid = 1'b0;
    int core_resets = 0;

    // Edges of accepted headers, credits and commands sent, kept while a counter clear is timed
    bit log_edges = 1'b0;
    longint accept_edges [$];
    longint credit_edges [$];
    longint send_edges [$];

    // ADDs whose entry may carry either of two ECC_INJECT values, by key. The pending command
    // holds one value and this copy the other, so a lookup may see either word.
    pending_command either_inject [logic [63:0]];
    logic [127:0] watched_results [logic [63:0]];   // last descriptor of each watched key
    bit watched_keys [logic [63:0]];

    // Commits every pending command whose window has passed.
    function automatic void commit_due();
      longint start;
      bit due;
      due = 1'b1;
      while (due && init_seen && pending.size() > 0) begin
        start = pending[0].send_cycle > init_cycle ? pending[0].send_cycle : init_cycle;
        due = cycle >= start + COMMAND_WINDOW;
        if (due) begin
          model.inject = pending[0].inject;
          model.apply_command(pending[0].command);
          committed_index = pending[0].index + 1;
          void'(pending.pop_front());
        end
      end
    endfunction

    function automatic void commit_all();
      while (pending.size() > 0) begin
        model.inject = pending[0].inject;
        model.apply_command(pending[0].command);
        committed_index = pending[0].index + 1;
        void'(pending.pop_front());
      end
    endfunction

    // Every result that the header may see: after the committed table and each prefix of the
    // commands still pending.
    function automatic expected_result expect_header(input logic [511:0] window, input logic [63:0] meta);
      expected_result item;
      parsed_header_t parsed;
      lookup_view view;
      logic [127:0] current;
      item = new();
      item.accept_cycle = cycle;
      item.first_valid_cycle = -1;
      parsed = parse_header(window, meta);
      item.key = parsed.key;
      if (parsed.parse_error) begin
        item.options.push_back(parse_error_descriptor(meta));
        item.option_index.push_back(-1);
        return item;
      end
      view = new(model, parsed.key, meta);
      current = view.result();
      item.options.push_back(current);
      item.option_index.push_back(committed_index);
      foreach (pending[i]) begin
        if (view.apply_command(pending[i].command, pending[i].inject)) begin
          current = view.result();
        end
        item.options.push_back(current);
        item.option_index.push_back(pending[i].index + 1);
      end
      if (either_inject.exists(parsed.key)) begin
        item.options.push_back(other_inject_result(either_inject[parsed.key], parsed.key, meta));
        item.option_index.push_back(committed_index);
      end
      return item;
    endfunction

    // Lookup against the committed table with the ADD's word written under its other value
    function automatic logic [127:0] other_inject_result(input pending_command add, input logic [63:0] key,
                                                         input logic [63:0] meta);
      stream_write_t first;
      stream_write_t second;
      logic [123:0] saved;
      lookup_view view;
      void'(command_writes(add.command, add.inject, first, second));
      saved = model.words[first.way][first.bucket][first.slot];
      model.apply_write(first);
      view = new(model, key, meta);
      model.words[first.way][first.bucket][first.slot] = saved;
      return view.result();
    endfunction

    function automatic string option_list(input expected_result item);
      string text;
      text = "";
      foreach (item.options[i]) begin
        if (i == 0 || item.options[i] != item.options[i - 1]) begin
          text = {text, $sformatf(" %h", item.options[i])};
        end
      end
      return text;
    endfunction

    function automatic void check_result(input logic [127:0] descriptor);
      expected_result item;
      int lowest;
      int highest;
      bit matched;
      if (expected.size() == 0) begin
        fail("result", $sformatf("descriptor %h with no header outstanding", descriptor));
        return;
      end
      item = expected.pop_front();
      matched = 1'b0;
      lowest = 0;
      highest = 0;
      foreach (item.options[i]) begin
        if (item.options[i] == descriptor) begin
          if (!matched) lowest = item.option_index[i];
          highest = item.option_index[i];
          matched = 1'b1;
        end
      end
      if (!matched) begin
        fail("result", $sformatf("header accepted at cycle %0d: seen %h, expected%s", item.accept_cycle,
                                 descriptor, option_list(item)));
        if (category_errors["result"] <= print_limit && command_log.exists(item.key)) begin
          $display("  commands that named key %h:%s", item.key, command_log[item.key]);
        end
      end
      if (item.option_index[0] >= 0 && clean_keys.exists(item.key) &&
          (!descriptor[DESC_HIT] || descriptor[DESC_CORRECTED] || descriptor[DESC_UNCORRECTABLE])) begin
        fail(clean_keys[item.key], $sformatf("header accepted at cycle %0d, key %h: hit %b corrected %b uncorrectable %b, expected a clean hit",
                                             item.accept_cycle, item.key, descriptor[DESC_HIT],
                                             descriptor[DESC_CORRECTED], descriptor[DESC_UNCORRECTABLE]));
      end
      if (item.option_index[0] >= 0 && missing_keys.exists(item.key) && descriptor[DESC_HIT]) begin
        fail(missing_keys[item.key], $sformatf("header accepted at cycle %0d, key %h: hit, expected a miss",
                                               item.accept_cycle, item.key));
      end
      if (matched && item.option_index[0] >= 0) begin
        if (highest < order_floor) begin
          fail("order", $sformatf("header accepted at cycle %0d saw the table before command %0d, which an earlier lookup saw",
                                  item.accept_cycle, order_floor - 1));
        end
        if (lowest > order_floor) begin
          order_floor = lowest;
        end
      end
      if (watched_keys.exists(item.key)) watched_results[item.key] = descriptor;
      model.count_descriptor(descriptor);
      results_taken++;
      if (item.first_valid_cycle >= 0 && ready_percent == 100) begin
        if (item.first_valid_cycle - item.accept_cycle > worst_latency) begin
          worst_latency = int'(item.first_valid_cycle - item.accept_cycle);
        end
        latency_valid = 1'b1;
      end
    endfunction

    // Everything in flight is lost in a core reset, and the ways clear the table.
    function automatic void flush_core();
      expected.delete();
      pending.delete();
      committed_index = next_command_index;
      order_floor = next_command_index;
      model.core_reset();
      outstanding = 0;
      init_seen = 1'b0;
      core_resets++;
    endfunction


    header_t header_queue [$];
    logic [127:0] command_queue [$];
    bit scramble_idle = 1'b1;
    int credits = 0;
    bit overrun_next = 1'b0;
    int credit_pulses = 0;
    logic [127:0] held_descriptor = '0;
    logic next_hdr_valid = 1'b0;
    logic [511:0] next_hdr_data = '0;
    logic [63:0] next_hdr_meta = '0;
    logic next_res_ready = 1'b0;
    logic next_upd_valid = 1'b0;
    logic [127:0] next_upd_data = '0;
    bit result_stalled = 1'b0;
    int stall_cycles = 0;
    bit offer_command = 1'b0;              // one command on the link in the next cycle
    logic [127:0] offer_data = '0;

    function automatic logic [511:0] random_window();
      logic [511:0] window;
      for (int i = 0; i < 16; i++) window[32 * i +: 32] = $urandom;
      return window;
    endfunction

    // CORE-CLOCK DRIVERS AND MONITORS
    // Samples the core ports on the falling edge, where they hold the values that the next
    // rising edge sees. Driving on that edge itself would race the gated clocks in the DUT.
    task automatic core_sample();
      bit reset_edge;
      cycle++;
      reset_edge = 1'b0;

      // Core reset bookkeeping
      if (!vif.rst_n) begin
        if (reset_edges >= QUIET_EDGES) begin
          if (vif.hdr_ready || vif.res_valid || vif.upd_ready || vif.upd_credit) begin
            fail("reset_outputs", $sformatf("%0d edges into rst_n: hdr_ready %b res_valid %b upd_ready %b upd_credit %b",
                                            reset_edges, vif.hdr_ready, vif.res_valid, vif.upd_ready,
                                            vif.upd_credit));
          end
        end else begin
          reset_edge = 1'b1;
        end
        if (reset_edges >= UPD_READY_QUIET_EDGES && vif.upd_ready) begin
          fail("ready_port", $sformatf("upd_ready high %0d edges into rst_n, with the top's logic in reset",
                                       reset_edges));
        end
      end

      if (vif.rst_n || reset_edge) begin
        if (vif.hdr_ready && !init_seen && vif.rst_n) begin
          if (release_cycles < CLEAR_CYCLES && core_resets > 0) begin
            fail("init", $sformatf("hdr_ready rose %0d cycles after rst_n, before the SRAMs can be clear",
                                   release_cycles));
          end
          init_seen = 1'b1;
          init_cycle = cycle;
        end
        commit_due();

        // Credits and commands
        if (vif.upd_ready && vif.upd_credit) begin
          credits++;
          credit_pulses++;
          if (log_edges) credit_edges.push_back(cycle);
          if (credits > COMMAND_SLOTS) begin
            fail("credit", $sformatf("%0d credits held, more than the FIFO has", credits));
          end
        end
        if (vif.upd_valid && vif.upd_ready) begin
          pending_command item;
          item = new();
          item.command = vif.upd_data;
          if (overrun_inflight) begin
            item.command[127:125] = 3'd0;
            overrun_inflight = 1'b0;
          end
          item.send_cycle = cycle;
          item.inject = shadow.inject;
          item.index = next_command_index;
          if (!command_log.exists(item.command[KEY_HI:KEY_LO])) command_log[item.command[KEY_HI:KEY_LO]] = "";
          command_log[item.command[KEY_HI:KEY_LO]] = {command_log[item.command[KEY_HI:KEY_LO]],
                                                      $sformatf("\n    cycle %0d: %h", cycle, item.command)};
          next_command_index++;
          commands_sent++;
          pending.push_back(item);
          if (log_edges) send_edges.push_back(cycle);
        end

        // Header acceptance
        if (vif.hdr_valid && vif.hdr_ready) begin
          if (outstanding >= RESULT_SLOTS) begin
            fail("admission", $sformatf("header accepted with %0d descriptors outstanding (res_valid %b res_ready %b)",
                                        outstanding, vif.res_valid, vif.res_ready));
          end
          expected.push_back(expect_header(vif.hdr_data, vif.hdr_meta));
          if (log_edges) accept_edges.push_back(cycle);
          headers_accepted++;
          outstanding++;
          void'(header_queue.pop_front());
        end

        // Results
        if (vif.res_valid && expected.size() > 0 && expected[0].first_valid_cycle < 0) begin
          expected[0].first_valid_cycle = cycle;
        end
        if (result_stalled && !reset_edge) begin
          if (!vif.res_valid) begin
            fail("result_hold", "res_valid fell before the descriptor was taken");
          end else if (vif.res_data != held_descriptor) begin
            fail("result_hold", $sformatf("descriptor changed from %h to %h before it was taken",
                                          held_descriptor, vif.res_data));
          end
        end
        result_stalled = vif.res_valid && !vif.res_ready;
        held_descriptor = vif.res_data;
        if (vif.res_valid && vif.res_ready && reset_edge) begin
          // Descriptors taken in the first edges of a core reset are lost with the core state
          stall_cycles = 0;
        end else if (vif.res_valid && vif.res_ready) begin
          check_result(vif.res_data);
          outstanding--;
          stall_cycles = 0;
        end else if (expected.size() > 0 && vif.res_ready) begin
          stall_cycles++;
          if (stall_cycles == 200) begin
            fail("result", $sformatf("no descriptor for 200 cycles with %0d outstanding", expected.size()));
          end
        end
      end

      if (!vif.upd_ready || !vif.rst_n) begin
        credits = 0;
      end

      if (reset_edge) begin
        result_stalled = 1'b0;
        if (reset_edges + 1 == QUIET_EDGES) begin
          flush_core();
        end
      end

      // Next cycle's inputs
      if (header_queue.size() > 0 && $urandom_range(99) < valid_percent) begin
        next_hdr_valid = 1'b1;
        next_hdr_data = header_queue[0].window;
        next_hdr_meta = header_queue[0].meta;
      end else begin
        next_hdr_valid = 1'b0;
        if (scramble_idle) begin
          next_hdr_data = random_window();
          next_hdr_meta = {$urandom, $urandom};
        end
      end

      next_res_ready = $urandom_range(99) < ready_percent;

      next_upd_valid = 1'b0;
      if (offer_command) begin
        // Offered whatever upd_ready shows, spending a credit that the sender may not hold
        next_upd_valid = 1'b1;
        next_upd_data = offer_data;
        credits--;
        offer_command = 1'b0;
      end else if (command_queue.size() > 0 && vif.upd_ready && vif.rst_n && $urandom_range(99) >= command_gap_percent) begin
        if (credits > 0 || overrun_next) begin
          next_upd_valid = 1'b1;
          next_upd_data = command_queue.pop_front();
          if (credits > 0) begin
            credits--;
          end else begin
            overrun_inflight = 1'b1;
          end
          overrun_next = 1'b0;
        end
      end
    endtask

    // Counts rising edges for the reset bookkeeping and applies the inputs chosen at the sample.
    task automatic core_drive();
      if (!vif.rst_n) begin
        reset_edges++;
        release_cycles = 0;
      end else begin
        reset_edges = 0;
        release_cycles++;
      end
      vif.hdr_valid = next_hdr_valid;
      vif.hdr_data = next_hdr_data;
      vif.hdr_meta = next_hdr_meta;
      vif.res_ready = next_res_ready;
      vif.upd_valid = next_upd_valid;
      vif.upd_data = next_upd_data;
    endtask

    // APB MASTER
    longint pclk_cycle = 0;
    int last_waits = 0;                    // access cycles of the last transfer, less one
    int presetn_edges = 0;
    bit apb_reset_seen = 1'b0;             // APB outputs are judged only once presetn has acted

    task automatic apb_drive();
      if (!vif.presetn) begin
        presetn_edges++;
      end else begin
        if (presetn_edges >= QUIET_EDGES) apb_reset_seen = 1'b1;
        presetn_edges = 0;
      end
    endtask

    // APB outputs sampled on the falling edge of pclk, as the next rising edge sees them.
    task automatic apb_sample();
      bit read_end;
      bit read_cut_off;
      pclk_cycle++;
      if (!vif.presetn && presetn_edges >= QUIET_EDGES && vif.apb_pready) begin
        fail("apb_reset", "apb_pready high during presetn");
      end
      if (!vif.presetn && presetn_edges >= APB_READY_QUIET_EDGES && vif.apb_pready) begin
        fail("ready_port", $sformatf("apb_pready high %0d edges into presetn, with the APB logic in reset",
                                     presetn_edges));
      end

      // A read that the APB reset cuts off may leave its data for one cycle, with apb_pready low
      read_end = vif.apb_psel && vif.apb_penable && !vif.apb_pwrite && vif.apb_pready;
      read_cut_off = vif.apb_psel && !vif.apb_pwrite && !vif.apb_pready && !vif.presetn &&
                     presetn_edges >= 2 && presetn_edges <= APB_READY_QUIET_EDGES;
      if (apb_reset_seen && !read_end && !read_cut_off && vif.apb_prdata != '0) begin
        fail("apb", $sformatf("apb_prdata %h outside a read's last cycle", vif.apb_prdata));
      end
    endtask

    // One transfer, started at a rising edge of pclk; aborted when presetn falls during it.
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output bit aborted);
      int waits;
      read_data = '0;
      error = 1'b0;
      aborted = 1'b0;
      #(APB_DRIVE_DELAY);
      vif.apb_psel = 1'b1;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = write;
      vif.apb_paddr = address;
      vif.apb_pwdata = write ? write_data : $urandom;
      @(posedge vif.pclk);
      #(APB_DRIVE_DELAY);
      vif.apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(negedge vif.pclk);
        if (!vif.presetn) begin
          aborted = 1'b1;
          break;
        end
        if (vif.apb_pready) begin
          read_data = vif.apb_prdata;
          error = vif.apb_pslverr;
          @(posedge vif.pclk);
          #(APB_DRIVE_DELAY);
          break;
        end
        waits++;
        if (waits > 200) begin
          fail("apb", $sformatf("no apb_pready after 200 cycles at address %h", address));
          aborted = 1'b1;
          break;
        end
      end
      last_waits = waits;
      vif.apb_psel = 1'b0;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = 1'b0;

      // Reads and the idle bus carry random write data, which no register may take
      vif.apb_pwdata = $urandom;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output bit error);
      bit aborted;
      @(posedge vif.pclk);
      apb_access(1'b0, address, '0, read_data, error, aborted);
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] write_data);
      logic [31:0] unused;
      bit error;
      bit aborted;
      @(posedge vif.pclk);
      apb_access(1'b1, address, write_data, unused, error, aborted);
      if (error || aborted) begin
        fail("apb", $sformatf("write to %h: error %b aborted %b", address, error, aborted));
      end
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
      logic [31:0] read_data;
      bit error;
      apb_read(address, read_data, error);
      if (error || read_data !== value) begin
        fail("register", $sformatf("%s at %h: seen %h error %b, expected %h", what, address, read_data, error, value));
      end
    endtask

    // ID check
    task automatic check_id(input string what);
      logic [31:0] read_data;
      bit error;
      apb_read(REG_ID, read_data, error);
      if (error || read_data !== ID_VALUE) begin
        fail("id", $sformatf("%s: seen %h (base revision %h, metal fix %h) error %b, expected %h", what, read_data,
                             read_data[7:4], read_data[3:0], error, ID_VALUE));
      end
    endtask

    // PLANNING ON THE SHADOW TABLE

    client clients [$];

    function automatic logic [114:0] random_entry(input logic [63:0] key);
      logic [114:0] entry;
      entry = {$urandom, $urandom, $urandom, $urandom};
      entry[KEY_HI:KEY_LO] = key;
      return entry;
    endfunction

    function automatic logic [63:0] random_key();
      return {$urandom, $urandom};
    endfunction

    function automatic bit table_free(input logic [63:0] key, input int way, input int slot);
      return !shadow.words[way][bucket_of(way, key)][slot][VALID_BIT];
    endfunction

    function automatic bit find_free_table(input logic [63:0] key, output logic [4:0] location);
      int start;
      int way;
      int slot;
      bit found;
      start = $urandom_range(7);
      found = 1'b0;
      location = '0;
      for (int i = 0; i < 8; i++) begin
        way = ((start + i) % 8) / 2;
        slot = (start + i) % 2;
        if (!found && table_free(key, way, slot)) begin
          location = table_location(way, slot);
          found = 1'b1;
        end
      end
      return found;
    endfunction

    function automatic bit find_free_stash(output logic [4:0] index);
      bit found;
      found = 1'b0;
      index = '0;
      for (int i = 0; i < STASH_DEPTH; i++) begin
        if (!found && !shadow.stash[i][VALID_BIT]) begin
          index = 5'(i);
          found = 1'b1;
        end
      end
      return found;
    endfunction

    // Sends a command; the shadow takes it at once, as the CPU's copy would.
    task automatic send_command(input logic [127:0] command);
      shadow.apply_command(command);
      command_queue.push_back(command);
    endtask

    task automatic add_client(input logic [63:0] key, input logic [4:0] location, input bit in_stash);
      client item;
      item = new();
      item.key = key;
      item.entry = random_entry(key);
      item.in_stash = in_stash;
      item.location = location;
      clients.push_back(item);
      send_command(make_command(in_stash ? CMD_STASH_ADD : CMD_ADD, location, 5'd0, item.entry));
    endtask

    task automatic add_random_clients(input int count);
      logic [63:0] key;
      logic [4:0] location;
      for (int i = 0; i < count; i++) begin
        key = random_key();
        if (find_free_table(key, location)) begin
          add_client(key, location, 1'b0);
        end
      end
    endtask

    task automatic delete_client(input int position);
      client item;
      item = clients[position];
      if (item.in_stash) begin
        send_command(make_command(CMD_STASH_DELETE, item.location, 5'd0, item.entry));
      end else begin
        send_command(make_command(CMD_DELETE, item.location, 5'd0, item.entry));
      end
      clients.delete(position);
    endtask

    // Relocates one client to a free place: table to table, table to stash or stash to table.
    task automatic relocate_client(input int position, input int kind);
      client item;
      logic [4:0] target;
      item = clients[position];
      if (item.in_stash) begin
        if (!find_free_table(item.key, target)) return;
        send_command(make_command(CMD_MOVE_FROM_STASH, item.location, target, item.entry));
        item.in_stash = 1'b0;
      end else if (kind == 1) begin
        if (!find_free_stash(target)) return;
        send_command(make_command(CMD_MOVE_TO_STASH, item.location, target, item.entry));
        item.in_stash = 1'b1;
      end else begin
        if (!find_free_table(item.key, target)) return;
        send_command(make_command(CMD_MOVE, item.location, target, item.entry));
      end
      item.location = target;
      item.entry[114:112] = item.entry[114:112] + 3'd1;
    endtask

    // HEADER HELPERS
    function automatic header_t lookup_header(input logic [63:0] key);
      header_t header;
      logic t_bit;
      t_bit = 1'($urandom_range(1));
      header.window = build_header(key, 5'($urandom_range(2, t_bit ? 12 : 13)), t_bit, random_window());
      header.meta = {$urandom, $urandom};
      header.meta[10:0] = key[15:5];
      return header;
    endfunction

    task automatic push_lookup(input logic [63:0] key);
      header_queue.push_back(lookup_header(key));
    endtask

    function automatic logic [63:0] pick_key();
      int choice;
      choice = $urandom_range(99);
      if (clients.size() == 0 || choice < 8) begin
        return random_key();
      end
      return clients[$urandom_range(clients.size() - 1)].key;
    endfunction

    task automatic push_random_lookups(input int count);
      for (int i = 0; i < count; i++) push_lookup(pick_key());
    endtask

    // WAITING
    task automatic wait_cycles(input int count);
      repeat (count) @(posedge vif.clk);
    endtask

    task automatic wait_headers_sent();
      int guard;
      guard = 0;
      while (header_queue.size() > 0 && guard < 200000) begin
        @(posedge vif.clk);
        guard++;
      end
    endtask

    // Stops traffic until every descriptor is out and every command has surely taken effect.
    task automatic quiesce();
      int guard;
      int saved_ready;
      saved_ready = ready_percent;
      wait_headers_sent();
      ready_percent = 100;
      guard = 0;
      // A command taken off the queue is on the link for a cycle before it is pending
      while ((expected.size() > 0 || command_queue.size() > 0 || next_upd_valid || vif.upd_valid || pending.size() > 0) &&
             guard < 20000) begin
        @(posedge vif.clk);
        guard++;
      end
      if (guard >= 20000) begin
        fail("quiesce", $sformatf("%0d descriptors, %0d queued and %0d pending commands still outstanding",
                                  expected.size(), command_queue.size(), pending.size()));
      end
      wait_cycles(4);
      ready_percent = saved_ready;
    endtask

    task automatic wait_init();
      int guard;
      guard = 0;
      while (!init_seen && guard < 4000) begin
        @(posedge vif.clk);
        guard++;
      end
      if (!init_seen) fail("init", "hdr_ready did not rise after reset");
    endtask

    // Reads every counter once traffic has stopped.
    task automatic check_counters();
      logic [11:0] addresses [7] = '{REG_LOOKUPS, REG_HITS, REG_STASH_HITS, REG_ECC_CORRECTED,
                                     REG_ECC_UNCORRECTABLE, REG_CMD_DONE, REG_CMD_REJECTED};
      quiesce();
      commit_all();
      foreach (addresses[i]) begin
        apb_expect(addresses[i], model.counter_value(addresses[i]), "counter");
      end
      if (credits != COMMAND_SLOTS) begin
        fail("credit", $sformatf("%0d credits held when idle, expected %0d", credits, COMMAND_SLOTS));
      end
    endtask

    // RESETS
    // Moves to a random phase of vif.clk, so that resets stay asynchronous to both clocks.
    task automatic random_phase();
      @(posedge vif.clk);
      #((100 + $urandom_range(780)) * 1ps);
    endtask

    task automatic pulse_core_reset(input int length_ps);
      random_phase();
      vif.rst_n = 1'b0;
      #(length_ps * 1ps);
      vif.rst_n = 1'b1;
    endtask

    task automatic pulse_apb_reset(input int length_ps);
      random_phase();
      vif.presetn = 1'b0;
      #(length_ps * 1ps);
      vif.presetn = 1'b1;
    endtask

    // A run that begins with power_up takes that test's own start
    task automatic start_up(input string test);
      if (test == "power_up" || test.substr(0, 8) == "power_up,") begin
        power_up();
        return;
      end
      vif.rst_n = 1'b0;
      vif.presetn = 1'b0;
      #(60ns);
      random_phase();
      vif.presetn = 1'b1;
      random_phase();
      vif.rst_n = 1'b1;
      wait_init();
    endtask

    // WORKLOAD
    // One roaming move every 512 lookups: eight relocations and the client's own ADD and DELETE.
    task automatic roaming_move();
      logic [63:0] key;
      logic [4:0] location;
      int moved;
      int tries;
      moved = 0;
      tries = 0;
      while (moved < 8 && tries < 64) begin
        int position;
        int queued;
        position = $urandom_range(clients.size() - 1);
        queued = command_queue.size();
        if (!clients[position].in_stash) begin
          relocate_client(position, 0);
        end
        if (command_queue.size() > queued) moved++;
        tries++;
      end
      key = random_key();
      if (find_free_table(key, location)) begin
        add_client(key, location, 1'b0);
      end
      delete_client($urandom_range(clients.size() - 2));
    endtask

    task automatic test_workload();
      longint window_start;
      int accepted_start;
      real rate;
      int lookups;
      lookups = 512 * 16;
      add_random_clients(700);
      quiesce();

      valid_percent = 100;
      ready_percent = 100;
      push_random_lookups(lookups + 64);
      wait_cycles(64);
      window_start = cycle;
      accepted_start = headers_accepted;
      worst_latency = 0;
      for (int move = 0; move < lookups / 512; move++) begin
        while (headers_accepted - accepted_start < 512 * move + 256) @(posedge vif.clk);
        roaming_move();
      end
      while (headers_accepted - accepted_start < lookups) @(posedge vif.clk);
      rate = real'(headers_accepted - accepted_start) / real'(cycle - window_start);
      quiesce();
      $display("FIGURE lookups_per_clock %0.4f", rate);
      $display("FIGURE latency_cycles %0d", worst_latency);
      if (rate < 0.95) fail("throughput", $sformatf("%0.4f lookups per clock, below 0.95", rate));
      if (worst_latency > 16) fail("latency", $sformatf("worst latency %0d cycles, above 16", worst_latency));
      check_counters();
    endtask

    // BACKPRESSURE
    task automatic random_commands(input int count);
      int choice;
      logic [63:0] key;
      logic [4:0] location;
      for (int i = 0; i < count; i++) begin
        choice = $urandom_range(99);
        if (choice < 30 || clients.size() < 20) begin
          key = random_key();
          if ($urandom_range(9) == 0 && find_free_stash(location)) begin
            add_client(key, location, 1'b1);
          end else if (find_free_table(key, location)) begin
            add_client(key, location, 1'b0);
          end
        end else if (choice < 50) begin
          delete_client($urandom_range(clients.size() - 1));
        end else begin
          relocate_client($urandom_range(clients.size() - 1), $urandom_range(5) == 0);
        end
      end
    endtask

    task automatic test_backpressure();
      add_random_clients(300);
      quiesce();
      for (int phase = 0; phase < 6; phase++) begin
        valid_percent = 40 + $urandom_range(60);
        ready_percent = phase % 2 == 0 ? 30 + $urandom_range(50) : 5;
        push_random_lookups(500);
        random_commands(60);
        wait_headers_sent();
        ready_percent = 100;
        wait_cycles(2);
        ready_percent = 0;
        wait_cycles(60);
        ready_percent = 50;
      end
      check_counters();
    endtask

    // COMMANDS
    // Two keys in one bucket of a way: the second ADD to the same slot must replace the first.
    function automatic logic [63:0] colliding_key(input int way, input logic [63:0] key);
      logic [63:0] other;
      do begin
        other = random_key();
      end while (other == key || bucket_of(way, other) != bucket_of(way, key));
      return other;
    endfunction

    task automatic check_collisions();
      logic [63:0] vectors [4] = '{64'h0000000000000000, 64'hFFFFFFFFFFFFFFFF,
                                   64'h0011223344550001, 64'h123456789ABCDEF0};
      logic [63:0] first;
      logic [63:0] second;
      logic [63:0] apart;
      int slot;
      for (int way = 0; way < 4; way++) begin
        for (int k = 0; k < 6; k++) begin
          first = k < 4 ? vectors[k] : random_key();
          second = colliding_key(way, first);
          do apart = random_key(); while (bucket_of(way, apart) == bucket_of(way, first));
          slot = $urandom_range(1);
          send_command(make_command(CMD_ADD, table_location(way, slot), 5'd0, random_entry(first)));
          send_command(make_command(CMD_ADD, table_location(way, slot), 5'd0, random_entry(apart)));
          quiesce();
          push_lookup(first);
          push_lookup(apart);
          send_command(make_command(CMD_ADD, table_location(way, slot), 5'd0, random_entry(second)));
          quiesce();
          push_lookup(first);
          push_lookup(second);
          push_lookup(apart);
          send_command(make_command(CMD_DELETE, table_location(way, slot), 5'd0, random_entry(second)));
          send_command(make_command(CMD_DELETE, table_location(way, slot), 5'd0, random_entry(apart)));
          quiesce();
          push_lookup(second);
          push_lookup(apart);
        end
      end
      quiesce();
    endtask

    // A key in the same bucket of the way that differs in bit b and in random bits of a window
    // of 16 bits away from b.
    function automatic logic [63:0] partner_key(input int way, input logic [63:0] key, input int b);
      logic [63:0] other;
      int window;
      window = b >= 32 ? 0 : 48;
      do begin
        other = key ^ (64'd1 << b);
        other[window +: 16] = 16'($urandom);
      end while (bucket_of(way, other) != bucket_of(way, key));
      return other;
    endfunction

    // A pair that collides by the specified hash for each key bit in every way. The first keys of
    // a way lie in distinct buckets and must coexist, and the second key of each pair must then
    // replace the first.
    task automatic check_collisions_by_bit();
      logic [63:0] first [64];
      logic [63:0] second [64];
      bit [511:0] used;
      for (int way = 0; way < 4; way++) begin
        used = '0;
        for (int b = 0; b < 64; b++) begin
          do first[b] = random_key(); while (used[bucket_of(way, first[b])] || !table_free(first[b], way, b % 2));
          used[bucket_of(way, first[b])] = 1'b1;
          second[b] = partner_key(way, first[b], b);
          send_command(make_command(CMD_ADD, table_location(way, b % 2), 5'd0, random_entry(first[b])));
        end
        quiesce();
        foreach (first[b]) push_lookup(first[b]);
        wait_headers_sent();
        foreach (second[b]) begin
          send_command(make_command(CMD_ADD, table_location(way, b % 2), 5'd0, random_entry(second[b])));
        end
        quiesce();
        foreach (first[b]) begin
          push_lookup(first[b]);
          push_lookup(second[b]);
        end
        wait_headers_sent();
        foreach (second[b]) begin
          send_command(make_command(CMD_DELETE, table_location(way, b % 2), 5'd0, random_entry(second[b])));
        end
        quiesce();
      end
    endtask

    // Both slots of one bucket hold the key: the newer version wins, slot 0 on equal versions.
    task automatic check_both_slots();
      logic [63:0] key;
      logic [114:0] entry;
      int way;
      for (int trial = 0; trial < 32; trial++) begin
        key = random_key();
        way = trial % 4;
        entry = random_entry(key);
        send_command(make_command(CMD_ADD, table_location(way, 0), 5'd0, entry));
        entry = random_entry(key);
        case (trial / 4 % 4)
          0: entry[114:112] = shadow.words[way][bucket_of(way, key)][0][114:112];
          1: entry[114:112] = shadow.words[way][bucket_of(way, key)][0][114:112] + 3'd1;
          2: entry[114:112] = shadow.words[way][bucket_of(way, key)][0][114:112] - 3'd1;
          default: entry[114:112] = shadow.words[way][bucket_of(way, key)][0][114:112] + 3'd4;
        endcase
        send_command(make_command(CMD_ADD, table_location(way, 1), 5'd0, entry));
        quiesce();
        push_lookup(key);
        push_lookup(key);

        // The DELETEs wait for both descriptors. A DELETE of slot 0 that could overtake a
        // lookup would make slot 1's entry an allowed outcome and hide a wrong slot choice.
        quiesce();
        send_command(make_command(CMD_DELETE, table_location(way, 0), 5'd0, entry));
        send_command(make_command(CMD_DELETE, table_location(way, 1), 5'd0, entry));
        quiesce();
      end
    endtask

    // Copies of one key in several ways and the stash, with random versions.
    task automatic check_merge_order();
      logic [63:0] key;
      logic [114:0] entry;
      for (int trial = 0; trial < 24; trial++) begin
        key = random_key();
        for (int way = 0; way < 4; way++) begin
          if ($urandom_range(1)) begin
            send_command(make_command(CMD_ADD, table_location(way, $urandom_range(1)), 5'd0, random_entry(key)));
          end
        end
        if ($urandom_range(1)) begin
          send_command(make_command(CMD_STASH_ADD, 5'($urandom_range(STASH_DEPTH - 1)), 5'd0, random_entry(key)));
          send_command(make_command(CMD_STASH_ADD, 5'($urandom_range(STASH_DEPTH - 1)), 5'd0, random_entry(key)));
        end
        quiesce();
        push_lookup(key);
        for (int way = 0; way < 4; way++) begin
          for (int slot = 0; slot < 2; slot++) begin
            send_command(make_command(CMD_DELETE, table_location(way, slot), 5'd0, random_entry(key)));
          end
        end
        for (int index = 0; index < STASH_DEPTH; index++) begin
          send_command(make_command(CMD_STASH_DELETE, 5'(index), 5'd0, '0));
        end
        quiesce();
      end
    endtask

    // Sends one command that must be rejected, then looks up the key that it names.
    task automatic expect_rejected(input logic [127:0] command, input logic [63:0] key, input string what);
      logic [31:0] before_count;
      logic [31:0] after_count;
      bit error;
      apb_read(REG_CMD_REJECTED, before_count, error);
      send_command(command);
      quiesce();
      push_lookup(key);
      quiesce();
      apb_read(REG_CMD_REJECTED, after_count, error);
      if (after_count != before_count + 1) begin
        fail("reject", $sformatf("%s (%h): CMD_REJECTED went from %0d to %0d", what, command, before_count,
                                 after_count));
      end
    endtask

    task automatic check_rejections();
      logic [63:0] key;
      logic [114:0] entry;
      logic [4:0] location;
      logic [4:0] stash_index;
      key = random_key();
      entry = random_entry(key);
      location = table_location(2, 1);
      stash_index = 5'(STASH_DEPTH - 1);
      send_command(make_command(CMD_ADD, location, 5'd0, entry));
      send_command(make_command(CMD_STASH_ADD, stash_index, 5'd0, random_entry(key)));
      send_command(make_command(CMD_STASH_DELETE, stash_index, 5'd0, '0));
      quiesce();

      // Reserved opcode and table locations out of range
      expect_rejected(make_command(3'd0, location, 5'd0, entry), key, "reserved opcode");
      expect_rejected(make_command(CMD_ADD, 5'b01010, 5'd0, entry), key, "ADD to location 01010");
      expect_rejected(make_command(CMD_ADD, 5'b10101, 5'd0, entry), key, "ADD to location 10101");
      expect_rejected(make_command(CMD_DELETE, 5'b11101, 5'd0, entry), key, "DELETE of location 11101");
      expect_rejected(make_command(CMD_MOVE, location, 5'b01000, entry), key, "MOVE to location 01000");
      expect_rejected(make_command(CMD_MOVE, 5'b10101, 5'd2, entry), key, "MOVE from location 10101");
      expect_rejected(make_command(CMD_MOVE_TO_STASH, 5'b01101, 5'd3, entry), key, "MOVE_TO_STASH from 01101");
      expect_rejected(make_command(CMD_MOVE_FROM_STASH, 5'd2, 5'b11101, entry), key, "MOVE_FROM_STASH to 11101");
      if (STASH_DEPTH < 32) begin
        expect_rejected(make_command(CMD_STASH_ADD, 5'(STASH_DEPTH), 5'd0, entry), key, "STASH_ADD past the stash");
        expect_rejected(make_command(CMD_STASH_DELETE, 5'd31, 5'd0, entry), key, "STASH_DELETE past the stash");
        expect_rejected(make_command(CMD_MOVE_TO_STASH, location, 5'(STASH_DEPTH), entry), key,
                        "MOVE_TO_STASH past the stash");
        expect_rejected(make_command(CMD_MOVE_FROM_STASH, 5'd31, location, entry), key,
                        "MOVE_FROM_STASH from past the stash");
      end

      // MOVE naming one location twice must leave the key where it was
      expect_rejected(make_command(CMD_MOVE, location, location, entry), key, "MOVE with equal locations");
      for (int i = 0; i < 8; i++) begin
        send_command(make_command(CMD_MOVE, location, location, entry));
        push_lookup(key);
      end
      quiesce();
      for (int i = 0; i < 8; i++) push_lookup(key);
      quiesce();
    endtask

    // Command bursts that use every credit, with headers flowing.
    task automatic check_bursts();
      add_random_clients(200);
      valid_percent = 100;
      ready_percent = 100;
      for (int burst = 0; burst < 12; burst++) begin
        while (credits != COMMAND_SLOTS) @(posedge vif.clk);
        push_random_lookups(48);
        random_commands(COMMAND_SLOTS);
        // Two commands to one location: the later wins
        begin
          logic [63:0] key;
          logic [4:0] location;
          key = random_key();
          if (find_free_table(key, location)) begin
            send_command(make_command(CMD_ADD, location, 5'd0, random_entry(key)));
            send_command(make_command(CMD_ADD, location, 5'd0, random_entry(key)));
            push_lookup(key);
          end
        end
        wait_cycles(40);
      end
      quiesce();
    endtask

    task automatic test_commands();
      check_rejections();
      check_collisions();
      check_collisions_by_bit();
      check_both_slots();
      check_merge_order();
      check_bursts();
      check_counters();
    endtask

    // BUCKET COLLISIONS
    // A random key with the same specified bucket of the way, found by search. Bit 63 differs
    // from the first key's when asked, and is equal otherwise.
    function automatic logic [63:0] bucket_partner(input int way, input logic [63:0] key, input bit flip_top);
      logic [63:0] other;
      do begin
        other = random_key();
        other[63] = key[63] ^ flip_top;
      end while (other == key || bucket_of(way, other) != bucket_of(way, key));
      return other;
    endfunction

    task automatic expect_keys(input logic [63:0] keys [$], input bit hit);
      foreach (keys[i]) begin
        if (hit) begin
          clean_keys[keys[i]] = "collision";
          missing_keys.delete(keys[i]);
        end else begin
          missing_keys[keys[i]] = "collision";
          clean_keys.delete(keys[i]);
        end
      end
    endtask

    task automatic forget_keys(input logic [63:0] keys [$]);
      foreach (keys[i]) begin
        clean_keys.delete(keys[i]);
        missing_keys.delete(keys[i]);
      end
    endtask

    // Pairs of keys that share a bucket by the specified hash of each way. The second ADD to the
    // same slot overwrites the first, so the first key must then miss, and a DELETE by either key
    // clears the location for both. A hash that differs from the specified one places the two
    // keys in different buckets, where the first key still hits.
    task automatic test_bucket_collisions();
      localparam int PAIRS = 16;
      logic [63:0] first [$];
      logic [63:0] second [$];
      logic [63:0] both [$];
      logic [63:0] key;
      logic [4:0] location [PAIRS];
      bit [511:0] used;
      for (int way = 0; way < 4; way++) begin
        first.delete();
        second.delete();
        used = '0;

        // Slot, bit 63 and the key of the DELETE take every combination
        for (int pair = 0; pair < PAIRS; pair++) begin
          location[pair] = table_location(way, pair % 2);
          do key = random_key(); while (used[bucket_of(way, key)] || !table_free(key, way, pair % 2));
          used[bucket_of(way, key)] = 1'b1;
          first.push_back(key);
          second.push_back(bucket_partner(way, key, pair / 2 % 2 == 0));
        end
        both = {first, second};

        // First keys alone
        foreach (first[pair]) begin
          send_command(make_command(CMD_ADD, location[pair], 5'd0, random_entry(first[pair])));
        end
        quiesce();
        expect_keys(first, 1'b1);
        expect_keys(second, 1'b0);
        foreach (both[i]) push_lookup(both[i]);
        quiesce();

        // Second keys overwrite
        foreach (second[pair]) begin
          send_command(make_command(CMD_ADD, location[pair], 5'd0, random_entry(second[pair])));
        end
        quiesce();
        expect_keys(first, 1'b0);
        expect_keys(second, 1'b1);
        foreach (both[i]) push_lookup(both[i]);
        quiesce();

        // DELETE by either key
        foreach (second[pair]) begin
          key = pair / 4 % 2 == 0 ? second[pair] : first[pair];
          send_command(make_command(CMD_DELETE, location[pair], 5'd0, random_entry(key)));
        end
        quiesce();
        expect_keys(both, 1'b0);
        foreach (both[i]) push_lookup(both[i]);
        quiesce();
        forget_keys(both);
      end
      check_counters();
    endtask

    // STASH
    // Keys one bit away from a key in the stash and from one in a way must miss, each bit once
    // set and once clear in the key held.
    task automatic check_near_misses();
      logic [63:0] stash_key;
      logic [63:0] table_key;
      logic [4:0] index;
      logic [4:0] location;
      stash_key = random_key();
      table_key = random_key();
      for (int trial = 0; trial < 2; trial++) begin
        if (trial == 1) begin
          stash_key = ~stash_key;
          table_key = ~table_key;
        end
        void'(find_free_stash(index));
        void'(find_free_table(table_key, location));
        send_command(make_command(CMD_STASH_ADD, index, 5'd0, random_entry(stash_key)));
        send_command(make_command(CMD_ADD, location, 5'd0, random_entry(table_key)));
        quiesce();
        for (int b = 0; b < 64; b++) begin
          push_lookup(stash_key ^ (64'd1 << b));
          push_lookup(table_key ^ (64'd1 << b));
        end
        push_lookup(stash_key);
        push_lookup(table_key);
        wait_headers_sent();
        send_command(make_command(CMD_STASH_DELETE, index, 5'd0, '0));
        send_command(make_command(CMD_DELETE, location, 5'd0, random_entry(table_key)));
        quiesce();
      end
    endtask

    task automatic test_stash();
      logic [63:0] key;
      logic [114:0] entry;
      logic [4:0] home;
      add_random_clients(200);
      quiesce();
      valid_percent = 100;
      check_near_misses();

      // Stash ADD, then lookups of the key in every cycle
      for (int trial = 0; trial < 16; trial++) begin
        key = random_key();
        entry = random_entry(key);
        for (int i = 0; i < 40; i++) push_lookup(key);
        wait_cycles(4);
        send_command(make_command(CMD_STASH_ADD, 5'(trial), 5'd0, entry));
        wait_headers_sent();
        for (int i = 0; i < 4; i++) push_lookup(key);
        quiesce();
      end

      // MOVE table to stash and back, lookups of the key in every cycle
      for (int trial = 0; trial < 16; trial++) begin
        key = random_key();
        entry = random_entry(key);
        void'(find_free_table(key, home));
        send_command(make_command(CMD_ADD, home, 5'd0, entry));
        quiesce();
        for (int i = 0; i < 160; i++) push_lookup(key);
        wait_cycles(8);
        send_command(make_command(CMD_STASH_DELETE, 5'(trial), 5'd0, '0));
        send_command(make_command(CMD_MOVE_TO_STASH, home, 5'(trial), entry));
        entry[114:112] = entry[114:112] + 3'd1;
        wait_cycles(20);
        void'(find_free_table(key, home));
        send_command(make_command(CMD_MOVE_FROM_STASH, 5'(trial), home, entry));
        entry[114:112] = entry[114:112] + 3'd1;
        wait_cycles(20);
        send_command(make_command(CMD_MOVE_TO_STASH, home, 5'(STASH_DEPTH - 1 - trial), entry));
        entry[114:112] = entry[114:112] + 3'd1;
        send_command(make_command(CMD_MOVE_FROM_STASH, 5'(STASH_DEPTH - 1 - trial), home, entry));
        quiesce();
        send_command(make_command(CMD_DELETE, home, 5'd0, entry));
      end

      // Several stash hits: the lowest index
      for (int trial = 0; trial < 8; trial++) begin
        key = random_key();
        for (int index = 0; index < STASH_DEPTH; index++) begin
          send_command(make_command(CMD_STASH_DELETE, 5'(index), 5'd0, '0));
        end
        for (int copy = 0; copy < 3; copy++) begin
          send_command(make_command(CMD_STASH_ADD, 5'($urandom_range(STASH_DEPTH - 1)), 5'd0, random_entry(key)));
        end
        quiesce();
        push_lookup(key);
        quiesce();
      end

      // Two stash hits where the higher index holds the newer version: still the lower index
      for (int trial = 0; trial < 8; trial++) begin
        int low;
        int high;
        key = random_key();
        low = $urandom_range(STASH_DEPTH - 2);
        high = low + 1 + $urandom_range(STASH_DEPTH - 2 - low);
        entry = random_entry(key);
        send_command(make_command(CMD_STASH_ADD, 5'(low), 5'd0, entry));
        entry = random_entry(key);
        entry[114:112] = shadow.stash[low][VERSION_HI:VERSION_LO] + 3'(1 + trial % 3);
        send_command(make_command(CMD_STASH_ADD, 5'(high), 5'd0, entry));
        quiesce();
        push_lookup(key);
        quiesce();
        send_command(make_command(CMD_STASH_DELETE, 5'(low), 5'd0, '0));
        send_command(make_command(CMD_STASH_DELETE, 5'(high), 5'd0, '0));
      end

      // Equal versions at two indexes that differ in one bit: the lower index wins
      // The lower index is written first, so a stash index bit that is inverted or stuck on its
      // way to the stash returns the other copy.
      for (int index = 0; index < STASH_DEPTH; index++) begin
        send_command(make_command(CMD_STASH_DELETE, 5'(index), 5'd0, '0));
      end
      for (int index_bit = 0; (1 << index_bit) < STASH_DEPTH; index_bit++) begin
        for (int trial = 0; trial < 2; trial++) begin
          int low;
          int high;
          logic [114:0] lower_entry;
          key = random_key();
          low = $urandom_range(STASH_DEPTH - 1) & ~(1 << index_bit);
          high = low | (1 << index_bit);
          lower_entry = random_entry(key);
          entry = random_entry(key);
          entry[114:112] = lower_entry[114:112];
          send_command(make_command(CMD_STASH_ADD, 5'(low), 5'd0, lower_entry));
          send_command(make_command(CMD_STASH_ADD, 5'(high), 5'd0, entry));
          quiesce();
          push_lookup(key);
          quiesce();
          send_command(make_command(CMD_STASH_DELETE, 5'(low), 5'd0, '0));
          quiesce();
          push_lookup(key);
          quiesce();
          send_command(make_command(CMD_STASH_DELETE, 5'(high), 5'd0, '0));
        end
      end
      check_counters();
    endtask

    // ECC
    task automatic set_injection(input logic [15:0] value);
      quiesce();
      apb_write(REG_ECC_INJECT, {16'h0, value});
      $display("cycle %0d: ECC_INJECT %h", cycle, value);
      wait_cycles(40);
      shadow.inject = value;
    endtask

    // New entries written under one ECC_INJECT setting, then looked up; one entry is moved.
    task automatic inject_phase(input logic [15:0] value, input int count);
      logic [63:0] key;
      logic [4:0] location;
      int added;
      set_injection(value);
      added = 0;
      for (int n = 0; n < count; n++) begin
        key = random_key();
        if (find_free_table(key, location)) begin
          add_client(key, location, 1'b0);
          added++;
        end
        push_lookup(key);
      end
      quiesce();
      for (int n = 0; n < added; n++) push_lookup(clients[clients.size() - 1 - n].key);
      relocate_client(clients.size() - 1, 0);
      push_lookup(clients[clients.size() - 1].key);
      push_random_lookups(40);
      quiesce();
    endtask

    // Cheaper than set_injection: only the commands must have left the FIFO, because the new
    // value cannot reach a write before the APB write completes.
    task automatic change_injection(input logic [15:0] value);
      while (command_queue.size() > 0 || credits != COMMAND_SLOTS) @(posedge vif.clk);
      apb_write(REG_ECC_INJECT, {16'h0, value});
      wait_cycles(40);
      shadow.inject = value;
    endtask

    // One new entry in each slot of every way under one setting, looked up once the writes have
    // surely taken effect, then cleared. The writes are spread over a rewrite of the same value.
    task automatic sweep_phase(input logic [15:0] value, input bit rewrite);
      logic [63:0] keys [8];
      logic [114:0] entries [8];
      change_injection(value);
      fork
        if (rewrite) apb_write(REG_ECC_INJECT, {16'h0, value});
        for (int n = 0; n < 8; n++) begin
          do keys[n] = random_key(); while (!table_free(keys[n], n / 2, n % 2));
          entries[n] = random_entry(keys[n]);
          send_command(make_command(CMD_ADD, table_location(n / 2, n % 2), 5'd0, entries[n]));
          wait_cycles(6);
        end
      join
      while (command_queue.size() > 0 || pending.size() > 0) @(posedge vif.clk);
      foreach (keys[n]) push_lookup(keys[n]);
      wait_headers_sent();
      foreach (keys[n]) begin
        send_command(make_command(CMD_DELETE, table_location(n / 2, n % 2), 5'd0, entries[n]));
      end
    endtask

    // Every codeword bit alone, then pairs whose syndrome is each single bit: a check bit with
    // the parity bit, and two positions that differ in that bit only
    task automatic sweep_positions();
      int position;
      for (int index = 0; index < 128; index++) begin
        sweep_phase({8'h00, 1'b1, 7'(index)}, index % 4 == 3);
      end
      for (int j = 0; j < 7; j++) begin
        sweep_phase({1'b1, 7'd123, 1'b1, 7'(116 + j)}, 1'b0);
        do position = $urandom_range(3, 123); while ((position ^ (1 << j)) > 123);
        sweep_phase({1'b1, 7'(index_of_position(position ^ (1 << j))), 1'b1, 7'(index_of_position(position))}, 1'b0);
      end
      quiesce();
    endtask

    function automatic int outside_key_field();
      int position;
      position = $urandom_range(59);
      return position < 48 ? position : position + 64;
    endfunction

    task automatic test_ecc();
      int positions [12] = '{0, 1, 47, 112, 114, 115, 116, 119, 122, 123, 124, 127};
      logic [63:0] key;
      add_random_clients(100);
      quiesce();
      apb_expect(REG_ECC_INJECT, 32'h0, "ECC_INJECT after reset");

      // Single errors: corrected, and the entry still hits
      foreach (positions[i]) begin
        inject_phase({8'h00, 1'b1, 7'(positions[i])}, 6);
      end

      // Double errors: uncorrectable, and the slot never hits
      for (int i = 0; i < 8; i++) begin
        int bit_a;
        int bit_b;
        bit_a = outside_key_field();
        do bit_b = outside_key_field(); while (bit_b == bit_a);
        inject_phase({1'b1, 7'(bit_b), 1'b1, 7'(bit_a)}, 4);
      end

      sweep_positions();

      // Equal positions flip their bit once; a position past the codeword flips nothing
      inject_phase({1'b1, 7'd40, 1'b1, 7'd40}, 4);
      inject_phase({1'b1, 7'd126, 1'b1, 7'd5}, 4);

      // Key bits last: the entry must still land in the bucket of the command's key
      inject_phase({8'h00, 1'b1, 7'd48}, 6);
      inject_phase({8'h00, 1'b1, 7'd111}, 6);
      inject_phase({1'b1, 7'd70, 1'b1, 7'd10}, 4);

      // Stash writes and clears are never changed
      set_injection({1'b1, 7'd3, 1'b1, 7'd60});
      key = random_key();
      send_command(make_command(CMD_STASH_ADD, 5'd9, 5'd0, random_entry(key)));
      quiesce();
      push_lookup(key);
      quiesce();
      set_injection(16'h0000);
      apb_expect(REG_ECC_INJECT, 32'h0, "ECC_INJECT cleared");
      add_random_clients(30);
      push_random_lookups(200);
      check_counters();
    endtask

    // ECC_INJECT CHANGE AGAINST A TABLE WRITE
    // Times are kept in ps, and clk edges are counted from the pclk edge at which the ECC_INJECT
    // write completes: edge 1 is the first clk edge after it, and an edge at the same instant is
    // edge 0.
    longint window_clk_ps = 0;
    longint window_pclk_ps = 0;
    longint window_reference_ps = 0;      // one rising edge of clk
    int window_push_edges = 8;            // clk edges from a command's push to its first slot
    int window_old_latest = -1000;
    int window_new_earliest = 1000;
    int window_offsets [int];             // trials at each measured clk edge
    window_trial window_trials [$];

    function automatic longint window_now();
      realtime now;
      now = $realtime;
      return longint'(now * 1000.0);
    endfunction

    // Hit, corrected and uncorrectable flags of a lookup whose buckets hold only this entry
    function automatic logic [2:0] window_flags(input logic [114:0] entry, input logic [15:0] inject);
      logic [115:0] seen;
      logic corrected;
      logic uncorrectable;
      seen = ecc_decode(inject_errors(ecc_encode({1'b1, entry}), inject), corrected, uncorrectable);
      return {!uncorrectable && seen[VALID_BIT] && seen[KEY_HI:KEY_LO] == entry[KEY_HI:KEY_LO], corrected,
              uncorrectable};
    endfunction

    // No written word in the key's buckets, and no bucket shared with a key of the batch, whose
    // entry may still come
    function automatic bit buckets_empty(input logic [63:0] key);
      for (int way = 0; way < 4; way++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (shadow.words[way][bucket_of(way, key)][slot] != '0) return 1'b0;
        end
        foreach (window_trials[i]) begin
          if (bucket_of(way, window_trials[i].key) == bucket_of(way, key)) return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Clean, one flip or two flips, on positions outside the key field
    function automatic logic [15:0] window_setting(input int kind);
      int position_a;
      int position_b;
      position_a = outside_key_field();
      do position_b = outside_key_field(); while (position_b == position_a);
      case (kind)
        0: return 16'h0000;
        1: return {8'h00, 1'b1, 7'(position_a)};
        default: return {1'b1, 7'(position_b), 1'b1, 7'(position_a)};
      endcase
    endfunction

    // One ADD whose slot is aimed at a clk edge of the write that changes ECC_INJECT from
    // trial.old_setting to trial.new_setting. The write starts at the first pclk edge that puts its completion
    // in the given quarter of the clk period.
    task automatic window_change(input window_trial trial, input int quarter);
      longint done_ps;
      longint phase_ps;
      longint push_ps;
      longint slot_ps;
      longint push_cycle;
      int command_index;
      bit found;

      while (command_queue.size() > 0 || credits != COMMAND_SLOTS || header_queue.size() > 0 ||
             expected.size() > 0 || pending.size() > 0) begin
        @(posedge vif.clk);
      end
      wait_cycles(4);

      // Start edge
      do begin
        @(posedge vif.pclk);
        done_ps = window_now() + 2 * window_pclk_ps;
        phase_ps = (done_ps - window_reference_ps) % window_clk_ps;
      end while (phase_ps * 4 / window_clk_ps != quarter);
      push_ps = done_ps - phase_ps + (longint'(trial.target) - window_push_edges) * window_clk_ps;

      fork
        begin
          logic [31:0] unused;
          bit error;
          bit aborted;
          apb_access(1'b1, REG_ECC_INJECT, {16'h0, trial.new_setting}, unused, error, aborted);
          if (error || aborted) fail("apb", $sformatf("ECC_INJECT write: error %b aborted %b", error, aborted));
        end
        begin
          do @(negedge vif.pclk); while (!(vif.apb_psel && vif.apb_penable && vif.apb_pwrite && vif.apb_pready));
          @(posedge vif.pclk);
          done_ps = window_now();
        end
        begin
          while (window_now() < push_ps) @(posedge vif.clk);
          command_index = next_command_index;
          push_cycle = cycle;
          send_command(make_command(CMD_ADD, trial.location, 5'd0, trial.entry));

          // First slot at the fourth edge after the one that samples the credit pulse
          do @(negedge vif.clk); while (!(vif.upd_ready && vif.upd_credit) && cycle < push_cycle + 200);
          repeat (4) @(posedge vif.clk);
          @(negedge vif.clk);
          if (vif.hdr_ready) fail("inject_window", $sformatf("hdr_ready high at the slot edge of the ADD of key %h", trial.key));
          @(posedge vif.clk);
          slot_ps = window_now();
          window_push_edges = int'(cycle - push_cycle);
        end
      join

      if (slot_ps > done_ps) begin
        trial.offset = int'((slot_ps - done_ps + window_clk_ps - 1) / window_clk_ps);
      end else begin
        trial.offset = -int'((done_ps - slot_ps) / window_clk_ps);
      end
      trial.phase_ps = int'((done_ps - window_reference_ps) % window_clk_ps);
      if (!window_offsets.exists(trial.offset)) window_offsets[trial.offset] = 0;
      window_offsets[trial.offset]++;

      // The scoreboard expects the old value up to the fifth edge, the new one from cycle 32, and
      // either in between
      found = 1'b0;
      foreach (pending[i]) begin
        if (pending[i].index == command_index) begin
          pending[i].inject = trial.offset >= INJECT_NEW_CYCLES ? trial.new_setting : trial.old_setting;
          if (trial.offset > INJECT_OLD_EDGES && trial.offset < INJECT_NEW_CYCLES) begin
            either_inject[trial.key] = new();
            either_inject[trial.key].command = pending[i].command;
            either_inject[trial.key].inject = trial.new_setting;
          end
          found = 1'b1;
        end
      end
      if (!found) fail("inject_window", $sformatf("ADD of key %h not seen on the update link", trial.key));

      // The new value settles before the next change
      while (window_now() < done_ps + 48 * window_clk_ps) @(posedge vif.clk);
      shadow.inject = trial.new_setting;
    endtask

    // Lookups of the batch's entries, judged by their flags, then the entries are deleted
    task automatic check_window_trials();
      logic [2:0] seen;
      logic [2:0] old_flags;
      logic [2:0] new_flags;
      string taken;
      while (command_queue.size() > 0 || pending.size() > 0) @(posedge vif.clk);
      foreach (window_trials[i]) push_lookup(window_trials[i].key);
      quiesce();

      foreach (window_trials[i]) begin
        window_trial trial;
        trial = window_trials[i];
        old_flags = window_flags(trial.entry, trial.old_setting);
        new_flags = window_flags(trial.entry, trial.new_setting);
        if (!watched_results.exists(trial.key)) begin
          fail("inject_window", $sformatf("no descriptor for key %h", trial.key));
          continue;
        end
        seen = {watched_results[trial.key][DESC_HIT], watched_results[trial.key][DESC_CORRECTED],
                watched_results[trial.key][DESC_UNCORRECTABLE]};
        taken = seen == old_flags ? "old" : seen == new_flags ? "new" : "neither";
        $display("inject_window: ECC_INJECT %h to %h, completion %0d ps after a clk edge, slot at clk edge %0d (aimed at %0d), %s value",
                 trial.old_setting, trial.new_setting, trial.phase_ps, trial.offset, trial.target, taken);
        if (seen == old_flags && trial.offset > window_old_latest) window_old_latest = trial.offset;
        if (seen == new_flags && trial.offset < window_new_earliest) window_new_earliest = trial.offset;
        if (trial.offset <= INJECT_OLD_EDGES && seen != old_flags) begin
          fail("inject_window", $sformatf("ADD of key %h with its slot at clk edge %0d of the change from %h to %h: hit %b corrected %b uncorrectable %b, expected the old value's %b %b %b",
                                          trial.key, trial.offset, trial.old_setting, trial.new_setting, seen[2], seen[1], seen[0],
                                          old_flags[2], old_flags[1], old_flags[0]));
        end else if (trial.offset >= INJECT_NEW_CYCLES && seen != new_flags) begin
          fail("inject_window", $sformatf("ADD of key %h with its slot at clk edge %0d of the change from %h to %h: hit %b corrected %b uncorrectable %b, expected the new value's %b %b %b",
                                          trial.key, trial.offset, trial.old_setting, trial.new_setting, seen[2], seen[1], seen[0],
                                          new_flags[2], new_flags[1], new_flags[0]));
        end else if (seen != old_flags && seen != new_flags) begin
          fail("inject_window", $sformatf("ADD of key %h with its slot at clk edge %0d of the change from %h to %h: hit %b corrected %b uncorrectable %b, neither value's flags",
                                          trial.key, trial.offset, trial.old_setting, trial.new_setting, seen[2], seen[1], seen[0]));
        end
      end

      foreach (window_trials[i]) begin
        send_command(make_command(CMD_DELETE, window_trials[i].location, 5'd0, window_trials[i].entry));
        either_inject.delete(window_trials[i].key);
        watched_keys.delete(window_trials[i].key);
        watched_results.delete(window_trials[i].key);
      end
      window_trials.delete();
    endtask

    // Six changes in a cycle (clean to one flip, one to two, two to clean, clean to two, two to
    // one, one to clean), one ADD per change, aimed from clk edge -3 to 40. Every offset meets each
    // change once, and offsets near either bound meet each change in every quarter of the clk
    // period.
    task automatic test_inject_window();
      int kinds [6] = '{0, 1, 2, 0, 2, 1};
      int targets [$];
      int quarters [$];
      logic [15:0] setting;
      longint first_ps;

      quiesce();
      @(posedge vif.clk);
      first_ps = window_now();
      @(posedge vif.clk);
      window_reference_ps = window_now();
      window_clk_ps = window_reference_ps - first_ps;
      @(posedge vif.pclk);
      first_ps = window_now();
      @(posedge vif.pclk);
      window_pclk_ps = window_now() - first_ps;

      for (int target = -3; target <= 40; target++) begin
        bit near_bound;
        near_bound = (target >= INJECT_OLD_EDGES - 1 && target <= INJECT_OLD_EDGES + 2) ||
                     (target >= INJECT_NEW_CYCLES - 2 && target <= INJECT_NEW_CYCLES + 1);
        for (int n = 0; n < (near_bound ? 24 : 6); n++) begin
          targets.push_back(target);
          quarters.push_back(near_bound ? n / 6 : (n + target + 4) % 4);
        end
      end

      change_injection(16'h0000);
      setting = 16'h0000;
      foreach (targets[i]) begin
        window_trial trial;
        int way;
        int slot;
        trial = new();
        way = i % 4;
        slot = (i / 4) % 2;
        do trial.key = random_key(); while (!buckets_empty(trial.key));
        trial.entry = random_entry(trial.key);
        trial.location = table_location(way, slot);
        trial.old_setting = setting;
        trial.new_setting = window_setting(kinds[(i + 1) % 6]);
        trial.target = targets[i];
        watched_keys[trial.key] = 1'b1;
        window_change(trial, quarters[i]);
        window_trials.push_back(trial);
        setting = trial.new_setting;
        if (window_trials.size() == 24) check_window_trials();
      end
      check_window_trials();

      $display("inject_window: %0d trials at clk %0d ps, old value seen up to clk edge %0d, new value from clk edge %0d",
               targets.size(), window_clk_ps, window_old_latest, window_new_earliest);
      for (int offset = -3; offset <= 40; offset++) begin
        if (!window_offsets.exists(offset)) fail("inject_window", $sformatf("no trial had its slot at clk edge %0d", offset));
      end
      change_injection(16'h0000);
      check_counters();
    endtask

    // PARSE ERRORS
    // Every HLEN with either T, for a key in the table
    task automatic check_hlen_limits();
      header_t header;
      logic [63:0] key;
      for (int t_bit = 0; t_bit < 2; t_bit++) begin
        for (int hlen = 0; hlen < 32; hlen++) begin
          key = clients[$urandom_range(clients.size() - 1)].key;
          header = lookup_header(key);
          header.window = build_header(key, 5'(hlen), 1'(t_bit), random_window());
          header_queue.push_back(header);
        end
      end
      quiesce();
    endtask

    task automatic test_parse();
      header_t header;
      logic [63:0] key;
      logic [4:0] location;
      add_random_clients(100);
      quiesce();
      valid_percent = 80;
      for (int i = 0; i < 600; i++) begin
        key = clients[$urandom_range(clients.size() - 1)].key;
        header = lookup_header(key);
        case ($urandom_range(10))
          0: header.window[511 -: 8] = 8'($urandom_range(1, 255));
          1: header.window[493 -: 5] = 5'($urandom_range(2, 31));
          2: header.window[503 -: 5] = 5'($urandom_range(1));
          3: header.window[483] = 1'b1;
          4: begin
            header.window[487] = 1'b1;
            header.window[463 -: 13] = 13'($urandom_range(1, 8191));
          end
          5: begin
            header.window[487] = 1'b1;
            header.window[463 -: 13] = 13'd1;
          end
          6: begin
            header.window[487] = 1'b1;
            header.window[463 -: 13] = 13'd0;
          end
          7: begin
            header.window = build_header(key, 5'($urandom_range(13, 31)), 1'b1, random_window());
          end
          8: begin
            header.window = build_header(key, 5'($urandom_range(14, 31)), 1'b0, random_window());
          end
          9: begin
            header.window = build_header(key, 5'(12), 1'b1, random_window());
            header.window[482] = 1'b1;
          end
          default: begin
            header.window = build_header(key, 5'(13), 1'b0, random_window());
          end
        endcase
        header_queue.push_back(header);
      end
      quiesce();
      check_hlen_limits();
      check_counters();
    endtask

    // CORE RESET
    // Fills the stash and table, queues a burst of commands and resets the core in mid-traffic.
    task automatic reset_in_traffic(input int length_ps, input bit apb_too);
      logic [63:0] old_keys [$];
      logic [63:0] key;
      logic [4:0] location;
      logic [31:0] read_data;
      bit error;

      for (int i = 0; i < 8; i++) begin
        key = random_key();
        send_command(make_command(CMD_STASH_ADD, 5'(i * 2), 5'd0, random_entry(key)));
        old_keys.push_back(key);
      end
      add_random_clients(40);
      foreach (clients[i]) old_keys.push_back(clients[i].key);
      quiesce();
      push_random_lookups(300);
      valid_percent = 90;
      while (credits != COMMAND_SLOTS) @(posedge vif.clk);
      random_commands(COMMAND_SLOTS);
      wait_cycles($urandom_range(2, 12));

      fork
        pulse_core_reset(length_ps);
        if (apb_too) pulse_apb_reset(length_ps);
      join
      clients.delete();
      shadow.core_reset();
      header_queue.delete();
      command_queue.delete();

      // Accesses in the first cycle after the reset ends: a header, a command on the first credit
      // and a read of a core register
      key = random_key();
      void'(find_free_table(key, location));
      add_client(key, location, 1'b0);
      push_lookup(old_keys[0]);
      apb_read(REG_CMD_DONE, read_data, error);
      if (read_data != 0) fail("register", $sformatf("CMD_DONE %0d just after a core reset", read_data));
      wait_init();
      foreach (old_keys[i]) push_lookup(old_keys[i]);
      quiesce();
      push_lookup(key);
      for (int i = 0; i < 20; i++) push_lookup(key);
      add_random_clients(20);
      push_random_lookups(100);
      check_counters();
    endtask

    // A sender that breaks the credit rule while the ways clear: the 17th command is dropped.
    task automatic check_overrun();
      logic [63:0] keys [$];
      logic [63:0] key;
      logic [4:0] location;
      pulse_core_reset(40000);
      clients.delete();
      shadow.core_reset();
      while (!(vif.upd_ready && credits == COMMAND_SLOTS)) @(posedge vif.clk);
      if (init_seen) fail("overrun", "the ways finished clearing before the credits came back");
      for (int i = 0; i < COMMAND_SLOTS + 1; i++) begin
        key = random_key();
        void'(find_free_table(key, location));
        keys.push_back(key);
        if (i < COMMAND_SLOTS) begin
          add_client(key, location, 1'b0);
        end else begin
          command_queue.push_back(make_command(CMD_ADD, location, 5'd0, random_entry(key)));
        end
      end
      while (command_queue.size() > 1) @(posedge vif.clk);
      overrun_next = 1'b1;
      while (command_queue.size() > 0) @(posedge vif.clk);
      wait_init();
      foreach (keys[i]) push_lookup(keys[i]);
      check_counters();
    endtask

    // Registers read while the core domain is held in reset.
    task automatic check_reads_in_reset();
      logic [31:0] read_data;
      bit error;
      random_phase();
      vif.rst_n = 1'b0;
      #(60ns);
      apb_read(REG_STATUS, read_data, error);
      if (error || read_data[1:0] != 2'b10) begin
        fail("register", $sformatf("STATUS %h error %b during a core reset, expected bits 1:0 = 10", read_data, error));
      end
      check_id("ID during a core reset");
      apb_read(REG_HITS, read_data, error);
      if (!error || read_data != 0) begin
        fail("register", $sformatf("HITS read during a core reset: data %h error %b, expected an error", read_data,
                                   error));
      end
      #(((5000 + $urandom_range(900)) * 1ps));
      vif.rst_n = 1'b1;
      clients.delete();
      shadow.core_reset();
      header_queue.delete();
      command_queue.delete();
      wait_init();
    endtask

    task automatic test_core_reset();
      add_random_clients(100);
      quiesce();
      check_reads_in_reset();
      reset_in_traffic(40000, 1'b0);
      reset_in_traffic(40000 + $urandom_range(30000), 1'b0);
      reset_in_traffic(200000, 1'b0);
      check_overrun();
    endtask

    // APB AND MONITOR
    task automatic check_register_map();
      logic [31:0] read_data;
      bit error;
      check_id("ID");
      apb_expect(REG_STATUS, 32'h1, "STATUS");
      apb_write(REG_ID, 32'hFFFFFFFF);
      check_id("ID after a write of ones");
      apb_write(REG_ID, 32'h00000000);
      check_id("ID after a write of zeros");
      apb_expect(12'h018, 32'h0, "unused address");
      apb_expect(12'h03C, 32'h0, "unused address");
      apb_expect(REG_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
      apb_expect(12'h060, 32'h0, "unused address");
      apb_expect(12'hFFC, 32'h0, "unused address");
      apb_write(12'h020, 32'h12345678);
      apb_write(12'h060, 32'h0000007F);
      apb_write(REG_ECC_INJECT, 32'h00007F7F);
      apb_expect(REG_ECC_INJECT, 32'h00007F7F, "ECC_INJECT");

      // Reads, idle cycles and writes elsewhere leave ECC_INJECT alone
      for (int i = 0; i < 4; i++) begin
        apb_expect(REG_ECC_INJECT, 32'h00007F7F, "ECC_INJECT read again");
      end
      apb_write(REG_STATUS, 32'h0000A5A5);
      apb_write(REG_MON_STATUS, 32'hFFFF5A5A);
      apb_write(12'h018, 32'h0000C3C3);
      apb_write(12'h054, 32'h00003C3C);
      apb_expect(REG_ECC_INJECT, 32'h00007F7F, "ECC_INJECT after writes to other registers");
      apb_write(REG_ECC_INJECT, 32'h0);
      apb_expect(REG_ECC_INJECT, 32'h0, "ECC_INJECT cleared");
      apb_expect(REG_ECC_INJECT, 32'h0, "ECC_INJECT cleared, read again");
      apb_write(REG_MON_CTRL, 32'h0000000E);
      apb_expect(REG_MON_CTRL, 32'h0000000E, "MON_CTRL");
      apb_write(REG_MON_CTRL, 32'h0);
      apb_write(REG_LOOKUPS, 32'hFFFFFFFF);
      apb_read(REG_LOOKUPS, read_data, error);
      if (error || read_data == 32'hFFFFFFFF) fail("register", "write to LOOKUPS changed it or failed");
    endtask

    task automatic check_monitor();
      logic [31:0] read_data;
      bit error;
      int polls;
      for (int select = 0; select < 8; select++) begin
        apb_write(REG_MON_CTRL, {28'h0, 3'(select), 1'b1});
        polls = 0;
        do begin
          apb_read(REG_MON_STATUS, read_data, error);
          polls++;
        end while (!read_data[16] && polls < 40);
        if (!read_data[16] || read_data[11:0] != procmon_stim_pkg::code_for_select[select]) begin
          fail("monitor", $sformatf("select %0d: MON_STATUS %h, expected done and code %h", select, read_data,
                                    procmon_stim_pkg::code_for_select[select]));
        end
        apb_write(REG_MON_CTRL, {28'h0, 3'(select), 1'b0});
        polls = 0;
        do begin
          apb_read(REG_MON_STATUS, read_data, error);
          polls++;
        end while (read_data[16] && polls < 40);
        if (read_data[16]) fail("monitor", $sformatf("select %0d: done stayed high after start fell", select));
      end
    endtask

    // Waits for vif.mon_alarm to reach level within a few vif.pclk periods.
    task automatic expect_alarm_port(input logic level, input string what);
      int waits;
      waits = 0;
      while (vif.mon_alarm !== level && waits < 4) begin
        @(posedge vif.pclk);
        waits++;
      end
      #1ns;
      if (vif.mon_alarm !== level) fail("alarm", $sformatf("%s: mon_alarm %b, expected %b", what, vif.mon_alarm, level));
    endtask

    task automatic check_alarm();
      logic [31:0] read_data;
      bit error;
      bit seen;
      apb_expect(REG_ALARM, 32'h0, "ALARM idle");

      // Pulse of two vif.pclk periods at a random phase
      for (int trial = 0; trial < 4; trial++) begin
        random_phase();
        seen = 1'b0;
        fork
          begin
            procmon_stim_pkg::alarm = 1'b1;
            #(20ns);
            procmon_stim_pkg::alarm = 1'b0;
          end
          begin
            repeat (6) begin
              @(posedge vif.pclk);
              #1ns;
              if (vif.mon_alarm) seen = 1'b1;
            end
          end
        join
        if (!seen) fail("alarm", "a pulse of two pclk periods did not reach mon_alarm");
        wait_cycles(20);
        apb_expect(REG_ALARM, 32'h1, "ALARM after a pulse");
        apb_write(REG_ALARM, 32'h1);
        apb_expect(REG_ALARM, 32'h0, "ALARM after clearing");
      end

      // Alarm held: STATUS shows the level, and clearing while high leaves it set
      procmon_stim_pkg::alarm = 1'b1;
      expect_alarm_port(1'b1, "held alarm");
      apb_read(REG_STATUS, read_data, error);
      if (!read_data[2]) fail("alarm", "STATUS bit 2 low with the alarm high");
      procmon_stim_pkg::alarm = 1'b0;
      expect_alarm_port(1'b0, "alarm released");
      apb_write(REG_ALARM, 32'h1);

      // Alarm during vif.presetn reaches the port
      fork
        pulse_apb_reset(80000);
        begin
          #(15ns);
          procmon_stim_pkg::alarm = 1'b1;
          expect_alarm_port(1'b1, "alarm during presetn");
          if (vif.presetn) fail("alarm", "presetn ended before the check");
        end
      join
      wait_cycles(40);
      apb_expect(REG_ALARM, 32'h1, "ALARM after presetn with the alarm high");
      procmon_stim_pkg::alarm = 1'b0;
      expect_alarm_port(1'b0, "alarm released after presetn");
      apb_write(REG_ALARM, 32'h1);
      apb_expect(REG_ALARM, 32'h0, "ALARM cleared");
    endtask

    // vif.presetn alone in mid-traffic: lookups and commands go on; APB registers clear.
    task automatic apb_reset_in_traffic(input int length_ps);
      logic [31:0] read_data;
      bit error;
      bit aborted;
      apb_write(REG_MON_CTRL, 32'h0000000A);
      apb_write(REG_ECC_INJECT, 32'h00007F7F);
      push_random_lookups(400);
      random_commands(30);
      wait_cycles($urandom_range(10, 60));
      fork
        pulse_apb_reset(length_ps);
        begin
          @(posedge vif.pclk);
          apb_access(1'b0, REG_LOOKUPS, '0, read_data, error, aborted);
        end
      join
      @(posedge vif.pclk);
      apb_access(1'b0, REG_ID, '0, read_data, error, aborted);
      if (aborted || error || read_data !== ID_VALUE) begin
        fail("apb_reset", $sformatf("first access after presetn: ID %h error %b aborted %b, expected %h", read_data,
                                    error, aborted, ID_VALUE));
      end
      apb_expect(REG_MON_CTRL, 32'h0, "MON_CTRL after presetn");
      apb_expect(REG_ECC_INJECT, 32'h0, "ECC_INJECT after presetn");
      apb_expect(REG_ALARM, 32'h0, "ALARM after presetn");
      quiesce();
      check_counters();
    endtask

    task automatic test_apb();
      check_register_map();
      check_monitor();
      check_alarm();
      add_random_clients(100);
      quiesce();
      valid_percent = 70;
      ready_percent = 80;
      apb_reset_in_traffic(40000);
      apb_reset_in_traffic(40000 + $urandom_range(100000));
      apb_write(REG_MON_CTRL, 32'h0);
    endtask

    // ECC_INJECT IN PRESETN
    // The reset's clear counts as a write at the fall of presetn, so entries added from
    // INJECT_CLEAN_CYCLES core cycles into the reset must be written clean. The number of writes
    // before it is varied because the core's copy follows a toggle whose parity depends on it.
    task automatic inject_reset_trial(input int writes, input int length_ps);
      logic [15:0] value;
      int trial_start;
      int first_client;
      int errors_before;

      // Setting from the given number of writes
      quiesce();
      trial_start = clients.size();
      for (int n = 1; n < writes; n++) begin
        apb_write(REG_ECC_INJECT, {16'h0, 8'h00, 1'b1, 7'(outside_key_field())});
      end
      value = {8'h00, 1'b1, 7'(outside_key_field())};
      apb_write(REG_ECC_INJECT, {16'h0, value});
      wait_cycles(40);
      shadow.inject = value;
      $display("cycle %0d: %0d ECC_INJECT writes, last %h, then presetn for %0d ns", cycle, writes, value,
               length_ps / 1000);
      errors_before = errors;

      // Entries under the setting
      first_client = clients.size();
      add_random_clients(4);
      quiesce();
      for (int n = first_client; n < clients.size(); n++) push_lookup(clients[n].key);
      quiesce();

      // Entries added during presetn
      // presetn falls just after a pclk edge, where the toggle flips latest, as late as for a
      // first stage that takes a fall just before that edge at the next one
      first_client = clients.size();
      fork
        begin
          @(posedge vif.pclk);
          #(SYNC_MARGIN_PS * 1ps);
          vif.presetn = 1'b0;
          #(length_ps * 1ps);
          vif.presetn = 1'b1;
        end
        begin
          @(negedge vif.presetn);
          wait_cycles(INJECT_CLEAN_CYCLES);
          shadow.inject = 16'h0000;
          add_random_clients(8);
          if (length_ps > 1000000) begin
            while (command_queue.size() > 0 || pending.size() > 0) @(posedge vif.clk);
            for (int n = first_client; n < clients.size(); n++) push_lookup(clients[n].key);
            wait_cycles(900);
            add_random_clients(8);
            while (command_queue.size() > 0 || pending.size() > 0) @(posedge vif.clk);
            for (int n = first_client; n < clients.size(); n++) push_lookup(clients[n].key);
            wait_headers_sent();
            if (vif.presetn) fail("inject_reset", "presetn ended before the lookups were sent");
          end
        end
      join
      quiesce();
      for (int n = first_client; n < clients.size(); n++) push_lookup(clients[n].key);
      quiesce();
      apb_expect(REG_ECC_INJECT, 32'h0, "ECC_INJECT after presetn");

      // A stale flip left in a bucket would mark the next trial's lookups as corrected
      while (clients.size() > trial_start) delete_client(clients.size() - 1);
      quiesce();
      $display("cycle %0d: %0d errors after %0d writes and presetn for %0d ns", cycle, errors - errors_before,
               writes, length_ps / 1000);
    endtask

    task automatic test_inject_reset();
      add_random_clients(100);
      quiesce();
      for (int writes = 1; writes <= 4; writes++) begin
        inject_reset_trial(writes, 40000);
        inject_reset_trial(writes, 2000000);
      end
      check_counters();
    endtask

    // ECC_INJECT ACROSS BOTH RESETS
    // The first entry of every batch written clean is the same ADD, in way 0 slot 0 with version 0.
    task automatic add_first_slot_client();
      client item;
      item = new();
      item.key = 64'h0011223344550001;
      item.entry = random_entry(item.key);
      item.entry[114:112] = 3'd0;
      item.in_stash = 1'b0;
      item.location = table_location(0, 0);
      clients.push_back(item);
      send_command(make_command(CMD_ADD, item.location, 5'd0, item.entry));
    endtask

    // Entries added once hdr_ready is up, each looked up after its ADD has surely taken effect and
    // checked as a clean hit in the given category. The entries are added after a core reset, so
    // the table and the client list start empty.
    task automatic add_clean_entries(input string category);
      add_first_slot_client();
      add_random_clients(COMMAND_SLOTS - 1);
      foreach (clients[n]) clean_keys[clients[n].key] = category;
      while (command_queue.size() > 0 || pending.size() > 0) @(posedge vif.clk);
      foreach (clients[n]) push_lookup(clients[n].key);
      quiesce();
    endtask

    // rst_n falls between clk edges, with presetn falling delay_ps later. Once the ways have
    // cleared, entries are added and looked up while presetn lasts, and looked up again after it.
    task automatic both_resets_trial(input int writes, input int delay_ps, input logic [15:0] value);
      int first_client;
      int errors_before;

      // Setting from the given number of writes
      quiesce();
      for (int n = 1; n < writes; n++) begin
        apb_write(REG_ECC_INJECT, {16'h0, 8'h00, 1'b1, 7'(outside_key_field())});
      end
      apb_write(REG_ECC_INJECT, {16'h0, value});
      wait_cycles(40);
      shadow.inject = value;
      $display("cycle %0d: %0d ECC_INJECT writes, last %h, then presetn %0d ps after rst_n", cycle, writes, value,
               delay_ps);
      errors_before = errors;

      // Entries under the setting
      first_client = clients.size();
      add_random_clients(4);
      quiesce();
      for (int n = first_client; n < clients.size(); n++) push_lookup(clients[n].key);
      quiesce();

      // Both resets, with entries added in presetn
      random_phase();
      fork
        begin
          vif.rst_n = 1'b0;
          #(RESET_MINIMUM_PS * 1ps);
          vif.rst_n = 1'b1;
        end
        begin
          #(delay_ps * 1ps);
          vif.presetn = 1'b0;
          #(LONG_PRESETN_PS * 1ps);
          vif.presetn = 1'b1;
        end
        begin
          @(posedge vif.rst_n);
          forget_core_state();
          shadow.inject = 16'h0000;
          wait_init();
          if (vif.presetn) fail("inject_reset", "presetn ended before hdr_ready rose");
          add_clean_entries("inject_reset");
          if (vif.presetn) fail("inject_reset", "presetn ended before the entries added in it were looked up");
        end
      join

      // Lookups after presetn
      foreach (clients[n]) push_lookup(clients[n].key);
      quiesce();
      apb_expect(REG_ECC_INJECT, 32'h0, "ECC_INJECT after both resets");
      clean_keys.delete();

      // A flawed entry left in a bucket would flag the next trial's lookups before its resets
      while (clients.size() > 0) delete_client(clients.size() - 1);
      quiesce();
      $display("cycle %0d: %0d errors after %0d writes and presetn %0d ps after rst_n", cycle, errors - errors_before,
               writes, delay_ps);
    endtask

    // rst_n alone leaves ECC_INJECT as it was, so entries added once the ways have cleared must
    // carry its flips. The core reset clears the core's copy, and only the APB side's
    // announcement after the core leaves reset restores it.
    task automatic core_reset_alone_trial(input logic [15:0] value);
      int errors_before;
      quiesce();
      apb_write(REG_ECC_INJECT, {16'h0, value});
      wait_cycles(40);
      shadow.inject = value;
      $display("cycle %0d: ECC_INJECT %h, then rst_n alone", cycle, value);
      errors_before = errors;

      pulse_core_reset(RESET_MINIMUM_PS);
      forget_core_state();
      wait_init();
      add_first_slot_client();
      add_random_clients(COMMAND_SLOTS - 1);
      while (command_queue.size() > 0 || pending.size() > 0) @(posedge vif.clk);
      foreach (clients[n]) push_lookup(clients[n].key);
      quiesce();
      apb_expect(REG_ECC_INJECT, {16'h0, value}, "ECC_INJECT after rst_n alone");

      // Clean table for what follows
      change_injection(16'h0000);
      while (clients.size() > 0) delete_client(clients.size() - 1);
      quiesce();
      $display("cycle %0d: %0d errors after rst_n alone", cycle, errors - errors_before);
    endtask

    // Every toggle parity at presetn's fall, from with rst_n to 20 ns into the core reset, then
    // rst_n alone
    task automatic test_inject_both_resets();
      int delays [5] = '{0, 5000, 10000, 15000, 20000};
      logic [15:0] value;
      add_random_clients(40);
      quiesce();
      for (int writes = 1; writes <= 4; writes++) begin
        foreach (delays[i]) begin
          if (writes == 1 && i == 0) begin
            value = 16'h8180;
          end else if ((writes + i) % 2 == 0) begin
            value = {1'b1, 7'(outside_key_field()), 1'b1, 7'(outside_key_field())};
          end else begin
            value = {8'h00, 1'b1, 7'(outside_key_field())};
          end
          both_resets_trial(writes, delays[i], value);
        end
      end
      core_reset_alone_trial({8'h00, 1'b1, 7'(outside_key_field())});
      core_reset_alone_trial({1'b1, 7'(outside_key_field()), 1'b1, 7'(outside_key_field())});
      check_counters();
    endtask

    // POWER-UP
    // Both resets are low from time 0. rst_n is released after about 60 ns and presetn 1 to 2 us
    // after time 0, so the table is cleared and written while the APB domain is still in reset.
    bit power_up_started = 1'b0;

    task automatic power_up();
      int presetn_ps;
      power_up_started = 1'b1;
      presetn_ps = LONG_PRESETN_PS + $urandom_range(LONG_PRESETN_PS);
      $display("power-up: presetn released at %0d ns", presetn_ps / 1000);
      fork
        begin
          #(presetn_ps * 1ps);
          vif.presetn = 1'b1;
        end
      join_none
      #(POWER_UP_CORE_RESET_NS * 1ns);
      random_phase();
      vif.rst_n = 1'b1;
      wait_init();
    endtask

    // ECC_INJECT is never written, so every entry must be written clean, whatever the flops held.
    task automatic test_power_up();
      if (!power_up_started) begin
        fail("bench", "power_up must be the first test of its run");
        return;
      end
      power_up_started = 1'b0;
      if (vif.presetn) fail("power_up", "presetn ended before hdr_ready rose");
      add_clean_entries("power_up");
      if (vif.presetn) fail("power_up", "presetn ended before the entries added in it were looked up");

      // Lookups after presetn
      wait (vif.presetn);
      foreach (clients[n]) push_lookup(clients[n].key);
      quiesce();
      apb_expect(REG_ECC_INJECT, 32'h0, "ECC_INJECT after power-up");
      clean_keys.delete();
      add_random_clients(20);
      push_random_lookups(100);
      check_counters();
    endtask

    // RESETS AT RANDOM POINTS
    task automatic test_resets();
      int kind;
      logic [31:0] read_data;
      bit error;
      add_random_clients(150);
      quiesce();
      for (int trial = 0; trial < 6; trial++) begin
        valid_percent = 50 + $urandom_range(50);
        ready_percent = 50 + $urandom_range(50);
        push_random_lookups(200);
        random_commands(20);
        wait_cycles($urandom_range(5, 150));
        kind = trial % 3;
        fork
          if (kind != 1) pulse_core_reset(40000 + (trial < 3 ? 0 : $urandom_range(20000)));
          if (kind != 0) pulse_apb_reset(40000 + (trial < 3 ? 0 : $urandom_range(20000)));
        join
        if (kind != 1) begin
          clients.delete();
          shadow.core_reset();
          header_queue.delete();
          command_queue.delete();
        end
        fork
          push_random_lookups(50);
          apb_read(REG_STATUS, read_data, error);
        join
        wait_init();
        add_random_clients(60);
        check_counters();
        apb_expect(REG_STATUS, 32'h1, "STATUS after the resets");
      end
    endtask

    // A core reset in each core cycle of an APB counter read, from before its setup to after it ends.
    task automatic test_counter_reset();
      logic [31:0] read_data;
      bit error;
      bit aborted;
      longint read_start;
      longint read_end;
      longint reset_start;
      longint reset_end;
      int read_cycles;
      int count;
      logic [11:0] address;

      // Length of an undisturbed read, in core cycles
      send_command(make_command(3'd0, 5'd0, 5'd0, '0));
      quiesce();
      commit_all();
      @(posedge vif.pclk);
      read_start = cycle;
      apb_access(1'b0, REG_CMD_REJECTED, '0, read_data, error, aborted);
      read_cycles = int'(cycle - read_start);
      if (read_data != 1 || error) begin
        fail("counter_read", $sformatf("CMD_REJECTED %0d error %b, expected 1", read_data, error));
      end
      $display("undisturbed counter read: %0d core cycles", read_cycles);

      for (int offset = 0; offset < read_cycles + 40; offset++) begin
        count = 1 + $urandom_range(6);
        address = offset % 2 == 0 ? REG_CMD_REJECTED : REG_LOOKUPS;
        for (int i = 0; i < count; i++) begin
          send_command(make_command(3'd0, 5'd0, 5'd0, '0));
          push_lookup(random_key());
        end
        quiesce();
        commit_all();
        count = model.counter_value(address);
        reset_start = 0;
        reset_end = 0;
        fork
          begin
            wait_cycles(12);
            @(posedge vif.pclk);
            read_start = cycle;
            apb_access(1'b0, address, '0, read_data, error, aborted);
            read_end = cycle;
          end
          begin
            wait_cycles(offset);
            #((100 + $urandom_range(700)) * 1ps);
            vif.rst_n = 1'b0;
            reset_start = cycle;
            #(40ns);
            vif.rst_n = 1'b1;
            reset_end = cycle;
          end
        join
        if (error && read_data != 0) begin
          fail("counter_read", $sformatf("offset %0d: error with apb_prdata %h", offset, read_data));
        end
        if (!error && read_data != count && read_data != 0) begin
          fail("counter_read", $sformatf("offset %0d: %h read, the counter held %h and then 0", offset, read_data,
                                         count));
        end
        if (!error && reset_start + 4 < read_start && reset_end > read_end) begin
          fail("counter_read", $sformatf("offset %0d: read during a core reset completed without an error", offset));
        end
        clients.delete();
        shadow.core_reset();
        wait_init();
        if (offset % 16 == 0) check_counters();
      end
      check_counters();
    endtask

    // FIRST CREDIT, BOTH SLOTS, FRAGMENTS AND COUNTER READS
    task automatic test_review();
      logic [63:0] key;
      logic [4:0] location;
      logic [31:0] read_data;
      bit error;
      int unsigned held;

      // An ADD on the first credit after reset is not lost
      for (int trial = 0; trial < 3; trial++) begin
        add_random_clients(20);
        push_random_lookups(60);
        wait_cycles($urandom_range(10, 40));
        pulse_core_reset(40000);
        clients.delete();
        shadow.core_reset();
        header_queue.delete();
        command_queue.delete();
        key = random_key();
        void'(find_free_table(key, location));
        add_client(key, location, 1'b0);
        wait_init();
        for (int i = 0; i < 8; i++) push_lookup(key);
        quiesce();
      end

      check_both_slots();
      test_parse_fragments();

      // Counter reads around a core reset
      for (int offset = 0; offset < 60; offset += 7) begin
        push_random_lookups(5);
        quiesce();
        commit_all();
        held = model.lookups;
        fork
          apb_read(REG_LOOKUPS, read_data, error);
          begin
            wait_cycles(offset);
            pulse_core_reset(40000);
          end
        join
        if (error && read_data != 0) fail("counter_read", "error with non-zero apb_prdata");
        if (!error && read_data != held && read_data != 0) begin
          fail("counter_read", $sformatf("LOOKUPS read %0d, held %0d and then 0", read_data, held));
        end
        clients.delete();
        shadow.core_reset();
        wait_init();
      end
      check_counters();
    endtask

    // Fragments with a non-zero offset and keep-alives of keys in the table.
    task automatic test_parse_fragments();
      header_t header;
      logic [63:0] key;
      logic [4:0] location;
      key = random_key();
      void'(find_free_table(key, location));
      add_client(key, location, 1'b0);
      quiesce();
      for (int i = 0; i < 24; i++) begin
        header = lookup_header(key);
        case (i % 4)
          0: begin
            header.window[487] = 1'b1;
            header.window[463 -: 13] = 13'($urandom_range(1, 8191));
          end
          1: header.window[483] = 1'b1;
          2: begin
            header.window[487] = 1'b1;
            header.window[483] = 1'b1;
          end
          default: begin
            header.window[487] = 1'b1;
            header.window[463 -: 13] = 13'd0;
          end
        endcase
        header_queue.push_back(header);
      end
      quiesce();
    endtask

    // COUNTER CARRIES
    // LOOKUPS is taken past 2^26 by headers with a bad preamble, which the model answers without
    // a table lookup. The run takes some 67 million cycles, so it stays out of sign-off.
    task automatic test_counter_carry();
      header_t header;
      int carry_bit;
      longint total;
      longint queued;
      if (!$value$plusargs("carry_bit=%d", carry_bit)) carry_bit = 26;
      total = (longint'(1) << carry_bit) + 64;
      queued = 0;
      scramble_idle = 1'b0;
      valid_percent = 100;
      ready_percent = 100;
      header = lookup_header(random_key());
      header.window[511 -: 8] = 8'hA5;
      while (queued < total) begin
        while (header_queue.size() < 64 && queued < total) begin
          header_queue.push_back(header);
          queued++;
        end
        @(posedge vif.clk);
      end
      check_counters();
    endtask

    // COUNTER CLEAR
    logic [63:0] counting_key;
    logic [4:0] spare_stash;

    function automatic logic [11:0] counter_address(input int index);
      return REG_LOOKUPS + 12'(4 * index);
    endfunction

    task automatic forget_core_state();
      clients.delete();
      shadow.core_reset();
      header_queue.delete();
      command_queue.delete();
    endtask

    // The clear edge of a transfer whose setup cycle starts at the pclk edge just passed. In
    // simulation no synchronizer stage resolves late, so it is the fourth clk edge after pclk
    // edge 1, not the fifth that the specification also allows.
    task automatic watch_clear_edge(output longint clear_edge);
      realtime edge_one;
      int seen;
      repeat (2) @(posedge vif.pclk);
      edge_one = $realtime;
      seen = 0;
      while (seen < 4) begin
        @(posedge vif.clk);
        if ($realtime > edge_one) seen++;
      end
      clear_edge = cycle;
    endtask

    // A write to COUNTER_CLEAR whose setup cycle starts at the pclk edge just passed. With apply
    // set, the model clears at the clear edge, after the descriptors taken up to it.
    task automatic clear_access(input logic [31:0] data, input bit apply, output bit error, output bit aborted,
                                output longint clear_edge);
      logic [31:0] read_data;
      fork
        apb_access(1'b1, REG_COUNTER_CLEAR, data, read_data, error, aborted);
        begin
          watch_clear_edge(clear_edge);
          if (apply) model.clear_counters(data[6:0]);
        end
      join
    endtask

    task automatic expect_taken(input string what, input bit error, input bit aborted);
      if (error || aborted || last_waits != 4) begin
        fail("clear", $sformatf("%s: error %b aborted %b, completed in access cycle %0d, expected the fifth", what,
                                error, aborted, last_waits + 1));
      end
    endtask

    task automatic clear_counters(input logic [31:0] data, input string what);
      bit error;
      bit aborted;
      longint clear_edge;
      @(posedge vif.pclk);
      clear_access(data, 1'b1, error, aborted, clear_edge);
      expect_taken(what, error, aborted);
    endtask

    task automatic expect_clear_register(input string what);
      logic [31:0] read_data;
      bit error;
      apb_read(REG_COUNTER_CLEAR, read_data, error);
      if (error || read_data != 0 || last_waits != 0) begin
        fail("clear", $sformatf("%s: COUNTER_CLEAR read %h error %b in access cycle %0d, expected zero in the first",
                                what, read_data, error, last_waits + 1));
      end
    endtask

    task automatic send_rejected(input int count);
      for (int i = 0; i < count; i++) begin
        send_command(make_command(3'd0, 5'($urandom), 5'($urandom), random_entry(random_key())));
      end
    endtask

    // A key whose every lookup counts in all five descriptor counters at one edge: a newer copy
    // in the stash hits, and its buckets hold a corrected and an uncorrectable copy in the ways.
    task automatic prepare_counting_key();
      logic [114:0] entry;
      logic [4:0] index;
      int unsigned counted [5];
      counting_key = random_key();
      entry = random_entry(counting_key);
      entry[114:112] = 3'd0;
      set_injection({8'h00, 1'b1, 7'd10});
      send_command(make_command(CMD_ADD, table_location(0, 0), 5'd0, entry));
      set_injection({1'b1, 7'd40, 1'b1, 7'd20});
      send_command(make_command(CMD_ADD, table_location(1, 1), 5'd0, entry));
      set_injection(16'h0000);
      void'(find_free_stash(index));
      entry[114:112] = 3'd1;
      send_command(make_command(CMD_STASH_ADD, index, 5'd0, entry));
      void'(find_free_stash(spare_stash));
      quiesce();
      commit_all();
      for (int i = 0; i < 5; i++) counted[i] = model.counter_value(counter_address(i));
      push_lookup(counting_key);
      quiesce();
      for (int i = 0; i < 5; i++) begin
        if (model.counter_value(counter_address(i)) != counted[i] + 1) begin
          fail("clear_setup", $sformatf("a lookup of the counting key left the counter at %h unchanged",
                                        counter_address(i)));
        end
      end
    endtask

    // Lookups of both kinds and commands that are executed or rejected, so that every counter moves.
    task automatic count_some_events();
      for (int i = 0; i < 3 + $urandom_range(4); i++) push_lookup(counting_key);
      push_random_lookups(3 + $urandom_range(6));
      send_rejected(1 + $urandom_range(3));
      for (int i = 0; i < 1 + $urandom_range(3); i++) begin
        send_command(make_command(CMD_STASH_DELETE, spare_stash, 5'd0, '0));
      end
      quiesce();
      commit_all();
    endtask

    // CLEARS ON THE REGISTER
    task automatic clears_in_a_row(input logic [6:0] first_mask, input logic [6:0] second_mask);
      bit error;
      bit aborted;
      longint first_edge;
      longint second_edge;
      quiesce();
      commit_all();
      for (int i = 0; i < 150; i++) push_lookup(counting_key);
      wait_cycles(2 + $urandom_range(10));
      @(posedge vif.pclk);
      clear_access({25'h0, first_mask}, 1'b1, error, aborted, first_edge);
      expect_taken("first of two clears", error, aborted);

      // The second setup cycle starts at the edge that ends the first write
      clear_access({25'h0, second_mask}, 1'b1, error, aborted, second_edge);
      expect_taken("second of two clears", error, aborted);
      check_counters();
    endtask

    task automatic test_counter_clear();
      logic [31:0] earlier;
      logic [31:0] later;
      logic [31:0] hits;
      logic [31:0] lookups;
      bit error;
      add_random_clients(60);
      quiesce();
      prepare_counting_key();
      valid_percent = 100;
      ready_percent = 100;

      // Each counter alone, then all of them, then random sets with random bits 31:7
      for (int index = 0; index < 7; index++) begin
        count_some_events();
        clear_counters({25'h0, 7'(1 << index)}, $sformatf("clear of the counter at %h", counter_address(index)));
        check_counters();
      end
      count_some_events();
      clear_counters({25'h0, ALL_COUNTERS}, "clear of every counter");
      check_counters();
      for (int trial = 0; trial < 6; trial++) begin
        count_some_events();
        clear_counters({25'($urandom), 7'($urandom)}, "clear with bits 31:7 set");
        check_counters();
      end

      // Writes that name no counter complete the handshake and clear nothing
      count_some_events();
      clear_counters(32'h0, "write of zero");
      clear_counters(32'hFFFFFF80, "write of bits 31:7 alone");
      check_counters();

      // A read before a clear returns the count before it, and a read after it the count since
      count_some_events();
      for (int index = 0; index < 7; index++) begin
        apb_read(counter_address(index), earlier, error);
        if (error || earlier != model.counter_value(counter_address(index)) || earlier == 0) begin
          fail("clear", $sformatf("read of %h before its clear: %h error %b, expected %h and not zero",
                                  counter_address(index), earlier, error, model.counter_value(counter_address(index))));
        end
        clear_counters({25'h0, 7'(1 << index)}, "clear between two reads");
        apb_read(counter_address(index), later, error);
        if (error || later != 0) begin
          fail("clear", $sformatf("read of %h after its clear: %h error %b, expected zero", counter_address(index),
                                  later, error));
        end
      end

      // After a clear of LOOKUPS alone, HITS runs ahead of it
      count_some_events();
      clear_counters({25'h0, 7'h01}, "clear of LOOKUPS");
      for (int i = 0; i < 4; i++) push_lookup(counting_key);
      check_counters();
      apb_read(REG_HITS, hits, error);
      apb_read(REG_LOOKUPS, lookups, error);
      if (hits <= lookups) fail("clear", $sformatf("HITS %0d not above LOOKUPS %0d after a clear of LOOKUPS", hits,
                                                   lookups));

      // Reads never clear, whatever mask the last write left held
      count_some_events();
      clear_counters({25'h0, 7'h55}, "clear of alternate counters");
      count_some_events();
      check_counters();
      check_counters();

      // Writes back to back, with lookups in every cycle
      clears_in_a_row(7'h03, 7'h02);
      clears_in_a_row(7'h1F, 7'h1F);
      clears_in_a_row(7'h01, 7'h10);

      // Reads of COUNTER_CLEAR stay on the pclk side
      expect_clear_register("read of COUNTER_CLEAR");

      // A counter read and a clear take the same five access cycles
      apb_read(REG_LOOKUPS, earlier, error);
      if (error || last_waits != 4) begin
        fail("clear", $sformatf("counter read completed in access cycle %0d, expected the fifth", last_waits + 1));
      end
      count_some_events();
      check_counters();
    endtask

    // EVENTS IN THE CYCLE OF A CLEAR
    // Lookups of the counting key in every cycle, so that descriptors count at the clear edge and
    // at the edges either side of it in all five descriptor counters.
    task automatic descriptor_race(input logic [6:0] mask);
      bit error;
      bit aborted;
      bit raced;
      longint clear_edge;
      quiesce();
      commit_all();
      accept_edges.delete();
      log_edges = 1'b1;
      for (int i = 0; i < 120; i++) push_lookup(counting_key);
      wait_cycles(2 + $urandom_range(12));
      @(posedge vif.pclk);
      clear_access({25'($urandom), mask}, 1'b1, error, aborted, clear_edge);
      log_edges = 1'b0;
      expect_taken($sformatf("clear of %b among lookups", mask), error, aborted);
      raced = 1'b0;
      foreach (accept_edges[i]) begin
        if (accept_edges[i] + DESCRIPTOR_COUNT_EDGE == clear_edge) raced = 1'b1;
      end
      if (!raced) fail("clear_setup", $sformatf("no descriptor counted at clear edge %0d", clear_edge));
      check_counters();
    endtask

    // Sixteen commands sent together, whose take-outs fall in every cycle across the clear.
    // Executed commands count in CMD_DONE and reserved opcodes in CMD_REJECTED. The model takes
    // every command in after the clear edge, so those counted before it are taken off again.
    task automatic command_race(input logic [6:0] mask, input int rejected_percent);
      bit rejected [$];
      bit error;
      bit aborted;
      bit raced;
      longint clear_edge;
      longint count_edge;
      int unsigned early [2];
      int guard;
      quiesce();
      commit_all();
      credit_edges.delete();
      log_edges = 1'b1;
      for (int i = 0; i < 60; i++) push_lookup(counting_key);
      @(posedge vif.pclk);
      fork
        clear_access({25'($urandom), mask}, 1'b1, error, aborted, clear_edge);
        begin
          wait_cycles(9 + $urandom_range(6));
          for (int i = 0; i < COMMAND_SLOTS; i++) begin
            rejected.push_back($urandom_range(99) < rejected_percent);
            if (rejected[i]) begin
              send_rejected(1);
            end else begin
              send_command(make_command(CMD_STASH_DELETE, spare_stash, 5'd0, '0));
            end
          end
        end
      join
      expect_taken($sformatf("clear of %b among commands", mask), error, aborted);
      guard = 0;
      while (credit_edges.size() < COMMAND_SLOTS && guard < 1000) begin
        @(posedge vif.clk);
        guard++;
      end
      log_edges = 1'b0;
      if (credit_edges.size() < COMMAND_SLOTS) begin
        fail("clear_setup", $sformatf("%0d credits back for %0d commands", credit_edges.size(), COMMAND_SLOTS));
        return;
      end

      early = '{0, 0};
      raced = 1'b0;
      foreach (rejected[i]) begin
        count_edge = credit_edges[i] + (rejected[i] ? REJECTION_COUNT_EDGE : EXECUTION_COUNT_EDGE);
        if (count_edge < clear_edge) early[rejected[i]]++;
        if (count_edge == clear_edge) raced = 1'b1;
      end
      if (!raced && (rejected_percent == 0 || rejected_percent == 100)) begin
        fail("clear_setup", $sformatf("no command counted at clear edge %0d", clear_edge));
      end
      quiesce();
      commit_all();
      if (mask[5]) model.cmd_done -= early[0];
      if (mask[6]) model.cmd_rejected -= early[1];
      check_counters();
    endtask

    // Commands sent past the credits while the ways clear after a core reset are dropped and
    // count in CMD_REJECTED one per cycle across the clear.
    task automatic drop_race();
      bit error;
      bit aborted;
      bit raced;
      longint clear_edge;
      longint release_cycle;
      int unsigned early;
      quiesce();
      pulse_core_reset(40000);
      forget_core_state();
      release_cycle = cycle;
      while (!(vif.upd_ready && credits == COMMAND_SLOTS)) @(posedge vif.clk);
      send_rejected(COMMAND_SLOTS);
      while (command_queue.size() > 0) @(posedge vif.clk);

      // The setup cycle starts well past the four pclk cycles after rst_n rises
      while (cycle < release_cycle + 70) @(posedge vif.clk);
      send_edges.delete();
      log_edges = 1'b1;
      @(posedge vif.pclk);
      fork
        clear_access({25'($urandom), 7'h40}, 1'b1, error, aborted, clear_edge);
        begin
          wait_cycles(12 + $urandom_range(6));
          for (int i = 0; i < 24; i++) begin
            send_rejected(1);
            overrun_next = 1'b1;
            @(posedge vif.clk);
          end
        end
      join
      wait_cycles(4);
      log_edges = 1'b0;
      expect_taken("clear among dropped commands", error, aborted);
      if (init_seen) fail("clear_setup", "the ways finished clearing before the dropped commands");

      early = 0;
      raced = 1'b0;
      foreach (send_edges[i]) begin
        if (send_edges[i] + DROP_COUNT_EDGE < clear_edge) early++;
        if (send_edges[i] + DROP_COUNT_EDGE == clear_edge) raced = 1'b1;
      end
      if (!raced) fail("clear_setup", $sformatf("no drop counted at clear edge %0d", clear_edge));
      wait_init();
      quiesce();
      commit_all();
      model.cmd_rejected -= early;
      check_counters();
    endtask

    task automatic test_clear_events();
      add_random_clients(60);
      quiesce();
      prepare_counting_key();
      valid_percent = 100;
      ready_percent = 100;
      for (int index = 0; index < 5; index++) descriptor_race(7'(1 << index));
      descriptor_race(7'h1F);
      for (int trial = 0; trial < 4; trial++) descriptor_race(7'($urandom_range(1, 31)));
      for (int trial = 0; trial < 2; trial++) begin
        command_race(7'h20, 0);
        command_race(7'h40, 100);
      end
      command_race(7'h61, 50);
      command_race(ALL_COUNTERS, 50);
      drop_race();
      drop_race();
      add_random_clients(20);
      push_random_lookups(50);
      check_counters();
    endtask

    // CLEARS AROUND A CORE RESET
    task automatic clear_in_core_reset();
      bit error;
      bit aborted;
      longint clear_edge;
      send_rejected(3);
      quiesce();
      random_phase();
      vif.rst_n = 1'b0;
      #(30ns);
      @(posedge vif.pclk);
      clear_access({25'h0, ALL_COUNTERS}, 1'b0, error, aborted, clear_edge);
      if (!error || aborted || last_waits != 0) begin
        fail("clear_reset", $sformatf("write 30 ns into a core reset: error %b aborted %b in access cycle %0d, expected an error in the first",
                                      error, aborted, last_waits + 1));
      end
      expect_clear_register("read of COUNTER_CLEAR in a core reset");
      #(20ns);
      vif.rst_n = 1'b1;
      forget_core_state();
      wait_init();
      check_counters();
    endtask

    // rst_n falls at an offset from pclk edge 2 of a write to COUNTER_CLEAR, or of a counter read,
    // for 40 to 60 ns. The setup cycle starts 30 ns before edge 2.
    task automatic core_reset_in_access(input int offset_ps, input bit read);
      logic [31:0] read_data;
      bit error;
      bit aborted;
      bit must_fail;
      bit may_fail;
      longint clear_edge;
      int unsigned held;
      string what;
      wait_init();
      send_rejected(2 + $urandom_range(3));
      push_random_lookups(3);
      quiesce();
      commit_all();
      held = model.cmd_rejected;
      what = $sformatf("%s with rst_n falling %0d ps from edge 2", read ? string'("counter read") : string'("clear"),
                       offset_ps);
      @(posedge vif.pclk);
      fork
        begin
          #((80000 + offset_ps) * 1ps);
          vif.rst_n = 1'b0;
          #((40000 + $urandom_range(20000)) * 1ps);
          vif.rst_n = 1'b1;
        end
        begin
          repeat (5) @(posedge vif.pclk);
          if (read) begin
            apb_access(1'b0, REG_CMD_REJECTED, '0, read_data, error, aborted);
          end else begin
            clear_access({25'h0, ALL_COUNTERS}, 1'b0, error, aborted, clear_edge);
          end
        end
      join
      $display("cycle %0d: %s: error %b in access cycle %0d", cycle, what, error, last_waits + 1);
      must_fail = offset_ps < -4000;
      may_fail = offset_ps <= 0;
      if (aborted) fail("clear_reset", $sformatf("%s: aborted", what));
      if (must_fail && !error) fail("clear_reset", $sformatf("%s: completed without an error", what));
      if (offset_ps <= -54000 && last_waits != 0) begin
        fail("clear_reset", $sformatf("%s: error in access cycle %0d, expected the first", what, last_waits + 1));
      end
      if (!may_fail && (error || last_waits != 4)) begin
        fail("clear_reset", $sformatf("%s: error %b in access cycle %0d, expected no error in the fifth", what, error,
                                      last_waits + 1));
      end
      if (read && error && read_data != 0) fail("clear_reset", $sformatf("%s: error with data %h", what, read_data));
      if (read && !error && read_data != held && read_data != 0) begin
        fail("clear_reset", $sformatf("%s: %h read, the counter held %h and then 0", what, read_data, held));
      end
      forget_core_state();
      wait_init();
      check_counters();

      // The handshake is free again for a clear that is taken
      send_rejected(2);
      quiesce();
      commit_all();
      clear_counters({25'h0, 7'h40}, $sformatf("clear after a %s", what));
      check_counters();
    endtask

    // A write whose setup cycle is the k-th pclk cycle after rst_n rises.
    task automatic clear_after_core_reset(input int k);
      bit error;
      bit aborted;
      longint clear_edge;
      quiesce();
      random_phase();
      vif.rst_n = 1'b0;
      #((40000 + $urandom_range(10000)) * 1ps);
      vif.rst_n = 1'b1;
      forget_core_state();
      repeat (k) @(posedge vif.pclk);
      clear_access({25'h0, ALL_COUNTERS}, 1'b0, error, aborted, clear_edge);
      $display("cycle %0d: write in pclk cycle %0d after rst_n rises: error %b in access cycle %0d", cycle, k, error,
               last_waits + 1);
      if (aborted || (k == 1 && !error) || (k >= 4 && error) || (!error && last_waits != 4)) begin
        fail("clear_reset", $sformatf("write in pclk cycle %0d after rst_n rises: error %b aborted %b in access cycle %0d",
                                      k, error, aborted, last_waits + 1));
      end
      wait_init();
      check_counters();
    endtask

    // Both resets fall in cycle m of a write, 0 being the setup cycle, for 40 to 60 ns.
    task automatic both_resets_in_access(input int m);
      bit error;
      bit aborted;
      longint clear_edge;
      wait_init();
      send_rejected(3);
      push_random_lookups(3);
      quiesce();
      commit_all();
      @(posedge vif.pclk);
      fork
        begin
          #((10000 * (m + 1) + 500 + $urandom_range(9000)) * 1ps);
          vif.rst_n = 1'b0;
          vif.presetn = 1'b0;
          #((40000 + $urandom_range(20000)) * 1ps);
          vif.presetn = 1'b1;
          vif.rst_n = 1'b1;
        end
        begin
          @(posedge vif.pclk);
          clear_access({25'h0, ALL_COUNTERS}, 1'b0, error, aborted, clear_edge);
        end
      join
      $display("cycle %0d: both resets in cycle %0d of a write: %s", cycle, m,
               aborted ? string'("aborted") : string'("completed"));
      if (!aborted && error) fail("clear_reset", $sformatf("both resets in cycle %0d of a write: error", m));
      forget_core_state();
      wait_init();
      check_counters();
      send_rejected(2);
      quiesce();
      commit_all();
      clear_counters({25'h0, 7'h40}, "clear after both resets");
      check_counters();
    endtask

    task automatic test_clear_core_reset();
      add_random_clients(40);
      quiesce();
      valid_percent = 100;
      ready_percent = 100;
      clear_in_core_reset();

      // From 66 ns before pclk edge 2, 36 ns before the setup cycle, to the fifth access cycle
      for (int trial = 0; trial < 32; trial++) begin
        core_reset_in_access(-66000 + 3000 * trial + $urandom_range(2000), trial % 2);
      end

      // Closer around the 4 ns before edge 2 where either outcome may occur
      for (int trial = 0; trial < 10; trial++) begin
        core_reset_in_access(-8000 + 1000 * trial + $urandom_range(900), trial % 2);
      end
      for (int k = 1; k <= 6; k++) begin
        for (int trial = 0; trial < 3; trial++) clear_after_core_reset(k);
      end
      for (int m = 0; m <= 5; m++) begin
        for (int trial = 0; trial < 2; trial++) both_resets_in_access(m);
      end
      add_random_clients(20);
      push_random_lookups(50);
      check_counters();
    endtask

    // CLEARS AROUND THE APB RESET
    // presetn falls in cycle m of a write, 0 being the setup cycle, that names two or more
    // descriptor counters, with lookups of the counting key in every cycle. A clear at any one
    // edge leaves the named counters equal.
    task automatic apb_reset_in_clear(input int m);
      logic [6:0] mask;
      logic [31:0] seen [7];
      logic [31:0] common;
      bit error;
      bit aborted;
      longint clear_edge;
      int cleared;
      string what;
      do mask = 7'($urandom_range(1, 31)); while ($countones(mask) < 2);
      what = $sformatf("presetn in cycle %0d of a clear of %b", m, mask);
      push_random_lookups(6);
      quiesce();
      commit_all();

      // The handshake captures the counter of the last read, here a non-zero one, which must
      // not reach apb_prdata in any cycle of the write
      apb_read(REG_LOOKUPS, seen[0], error);
      for (int i = 0; i < 140; i++) push_lookup(counting_key);
      wait_cycles(2 + $urandom_range(8));
      @(posedge vif.pclk);
      fork
        begin
          #((10000 * m + 500 + $urandom_range(9000)) * 1ps);
          vif.presetn = 1'b0;
          #((40000 + $urandom_range(20000)) * 1ps);
          vif.presetn = 1'b1;
        end
        clear_access({25'($urandom), mask}, 1'b0, error, aborted, clear_edge);
      join
      if (!aborted && (error || last_waits != 4)) begin
        fail("clear_apb_reset", $sformatf("%s: error %b in access cycle %0d", what, error, last_waits + 1));
      end
      quiesce();
      commit_all();
      foreach (seen[index]) begin
        apb_read(counter_address(index), seen[index], error);
        if (error) fail("clear_apb_reset", $sformatf("%s: error reading %h", what, counter_address(index)));
      end

      // Named counters all cleared at one edge or all left alone
      cleared = 0;
      common = '0;
      foreach (seen[index]) begin
        if (seen[index] != model.counter_value(counter_address(index))) begin
          if (!mask[index]) begin
            fail("clear_apb_reset", $sformatf("%s: counter at %h not named, read %h, expected %h", what,
                                              counter_address(index), seen[index],
                                              model.counter_value(counter_address(index))));
          end else begin
            if (cleared > 0 && seen[index] != common) begin
              fail("clear_apb_reset", $sformatf("%s: named counters read %h and %h, not cleared at one edge", what,
                                                common, seen[index]));
            end
            if (seen[index] > model.counter_value(counter_address(index))) begin
              fail("clear_apb_reset", $sformatf("%s: counter at %h read %h, above %h", what, counter_address(index),
                                                seen[index], model.counter_value(counter_address(index))));
            end
            common = seen[index];
            cleared++;
          end
        end
      end
      if (cleared != 0 && cleared != $countones(mask)) begin
        fail("clear_apb_reset", $sformatf("%s: %0d of %0d named counters cleared", what, cleared, $countones(mask)));
      end
      $display("cycle %0d: %s, %s", cycle, what, cleared == 0 ? string'("none cleared") : string'("all cleared"));
      clear_counters({25'h0, ALL_COUNTERS}, "clear after presetn");
    endtask

    // A write in the first pclk cycle after presetn rises is taken late.
    task automatic clear_after_apb_reset();
      logic [6:0] mask;
      bit error;
      bit aborted;
      longint clear_edge;
      count_some_events();
      mask = 7'($urandom_range(1, 127));
      random_phase();
      vif.presetn = 1'b0;
      #((40000 + $urandom_range(10000)) * 1ps);
      vif.presetn = 1'b1;
      @(posedge vif.pclk);
      clear_access({25'h0, mask}, 1'b1, error, aborted, clear_edge);
      if (error || aborted || last_waits < 5 || last_waits > 6) begin
        fail("clear_apb_reset", $sformatf("write in the first pclk cycle after presetn: error %b aborted %b in access cycle %0d, expected the sixth or seventh",
                                          error, aborted, last_waits + 1));
      end
      check_counters();
    endtask

    // The same with the core domain still in reset: the write gets an error.
    task automatic clear_after_apb_reset_in_core_reset();
      bit error;
      bit aborted;
      longint clear_edge;
      quiesce();
      random_phase();
      vif.rst_n = 1'b0;
      vif.presetn = 1'b0;
      #((50000 + $urandom_range(10000)) * 1ps);
      vif.presetn = 1'b1;
      @(posedge vif.pclk);
      clear_access({25'h0, ALL_COUNTERS}, 1'b0, error, aborted, clear_edge);
      if (!error || aborted) begin
        fail("clear_apb_reset", $sformatf("write after presetn in a core reset: error %b aborted %b", error, aborted));
      end
      vif.rst_n = 1'b1;
      forget_core_state();
      wait_init();
      check_counters();
    endtask

    // A master that holds a write through presetn has it taken again afterwards, so the
    // counters that it names are cleared a second time.
    task automatic clear_held_through_apb_reset();
      longint first_edge;
      logic [31:0] seen [5];
      int unsigned since_first;
      int waits;
      bit error;
      quiesce();
      commit_all();
      accept_edges.delete();
      log_edges = 1'b1;
      for (int i = 0; i < 220; i++) push_lookup(counting_key);
      wait_cycles(4);
      @(posedge vif.pclk);
      fork
        watch_clear_edge(first_edge);
        begin
          #(APB_DRIVE_DELAY);
          vif.apb_psel = 1'b1;
          vif.apb_penable = 1'b0;
          vif.apb_pwrite = 1'b1;
          vif.apb_paddr = REG_COUNTER_CLEAR;
          vif.apb_pwdata = {25'h0, 7'h1F};
          @(posedge vif.pclk);
          #(APB_DRIVE_DELAY);
          vif.apb_penable = 1'b1;
          repeat (2) @(posedge vif.pclk);
          #((2000 + $urandom_range(6000)) * 1ps);
          vif.presetn = 1'b0;
          #((40000 + $urandom_range(10000)) * 1ps);
          vif.presetn = 1'b1;
          waits = 0;
          do begin
            @(negedge vif.pclk);
            waits++;
          end while (!vif.apb_pready && waits < 40);
          error = vif.apb_pslverr;
          @(posedge vif.pclk);
          #(APB_DRIVE_DELAY);
          vif.apb_psel = 1'b0;
          vif.apb_penable = 1'b0;
          vif.apb_pwrite = 1'b0;
          if (!vif.presetn || waits >= 40 || error) begin
            fail("clear_apb_reset", $sformatf("write held through presetn: pready %b error %b", vif.apb_pready, error));
          end
        end
      join
      log_edges = 1'b0;
      since_first = 0;
      foreach (accept_edges[i]) begin
        if (accept_edges[i] + DESCRIPTOR_COUNT_EDGE >= first_edge) since_first++;
      end
      quiesce();
      commit_all();
      foreach (seen[index]) begin
        apb_read(counter_address(index), seen[index], error);
        if (error || seen[index] != seen[0] || seen[index] >= since_first || seen[index] == 0) begin
          fail("clear_apb_reset", $sformatf("write held through presetn: counter at %h read %h, expected below the %0d counted since the first clear and equal to LOOKUPS %h",
                                            counter_address(index), seen[index], since_first, seen[0]));
        end
      end
      clear_counters({25'h0, ALL_COUNTERS}, "clear after a write held through presetn");
    endtask

    task automatic test_clear_apb_reset();
      add_random_clients(60);
      quiesce();
      prepare_counting_key();
      valid_percent = 100;
      ready_percent = 100;
      for (int m = 0; m <= 5; m++) begin
        for (int trial = 0; trial < 3; trial++) apb_reset_in_clear(m);
      end
      for (int trial = 0; trial < 4; trial++) clear_after_apb_reset();
      clear_held_through_apb_reset();
      clear_after_apb_reset_in_core_reset();
      add_random_clients(20);
      push_random_lookups(50);
      check_counters();
    endtask

    // READY PORTS IN RESET
    realtime clk_period = 0;
    realtime pclk_period = 0;
    longint watched_clear [2];

    task automatic measure_periods();
      realtime first;
      @(posedge vif.clk);
      first = $realtime;
      @(posedge vif.clk);
      clk_period = $realtime - first;
      @(posedge vif.pclk);
      first = $realtime;
      @(posedge vif.pclk);
      pclk_period = $realtime - first;
    endtask

    // Clear edge of a request that leaves the pclk side at the pclk edge just passed.
    task automatic watch_clear(input int index);
      realtime leave_time;
      int seen;
      leave_time = $realtime;
      watched_clear[index] = -1;
      seen = 0;
      while (seen < 4) begin
        @(posedge vif.clk);
        if ($realtime > leave_time) seen++;
      end
      watched_clear[index] = cycle;
    endtask

    function automatic int unsigned counted_since(input longint clear_edge);
      int unsigned count;
      count = 0;
      foreach (accept_edges[i]) begin
        if (accept_edges[i] + DESCRIPTOR_COUNT_EDGE >= clear_edge) count++;
      end
      return count;
    endfunction

    function automatic string kind_name(input transfer_kind_t kind);
      case (kind)
        LOCAL_READ: return "MON_CTRL read";
        LOCAL_WRITE: return "MON_CTRL write";
        COUNTER_READ: return "CMD_REJECTED read";
        default: return "COUNTER_CLEAR write";
      endcase
    endfunction

    // A transfer whose cycle m sees presetn fall, 0 being its setup cycle and a negative m a cycle
    // before it. The first stage of the APB reset synchronizer takes the fall at the pclk edge that
    // ends cycle m or, with late, at the next one. The master holds the transfer until apb_pready,
    // or with drop lets it go once the APB logic is in reset, as a master in its own reset does.
    // Cycles are numbered from the setup cycle and checked at every edge.
    task automatic apb_reset_in_transfer(input transfer_kind_t kind, input int m, input bit late, input bit drop);
      logic [11:0] address;
      logic [31:0] write_data;
      logic [31:0] before_reset;         // data of a read that completes before the reset
      logic [31:0] after_reset;          // and of one taken again after it
      logic [31:0] expected_data;
      logic [31:0] seen [5];
      bit read;
      bit write;
      bit active;
      bit ending;
      bit rise_late;
      bit first_clear;
      bit second_clear;
      int last_cycle;
      int hold_cycle;
      int run_cycle;
      int rise_cycle;
      int done_cycle;
      int unsigned expected_count;
      bit error;
      longint last_clear;
      realtime fall_time;
      realtime rise_time;
      string what;

      read = kind == LOCAL_READ || kind == COUNTER_READ;
      write = !read;
      address = kind == COUNTER_READ ? REG_CMD_REJECTED : kind == CLEAR_WRITE ? REG_COUNTER_CLEAR : REG_MON_CTRL;
      write_data = kind == CLEAR_WRITE ? {25'($urandom), 7'h1F} : 32'h0000000A;
      last_cycle = (kind == COUNTER_READ || kind == CLEAR_WRITE) ? 5 : 1;
      what = $sformatf("%s, presetn in cycle %0d, %s-edge outcome%s", kind_name(kind), m,
                       late ? string'("second") : string'("first"), drop ? string'(", dropped") : string'(""));

      // Edges of the reset, presetn lasting 50 or 60 ns
      rise_cycle = m + 5 + $urandom_range(1);
      rise_late = 1'($urandom_range(1));
      hold_cycle = m + 1 + late + APB_HOLD_EDGES;
      run_cycle = rise_cycle + 1 + rise_late + APB_HOLD_EDGES + 1;
      if (last_cycle < hold_cycle) begin
        done_cycle = last_cycle;
      end else if (drop) begin
        done_cycle = -100;
      end else begin
        done_cycle = run_cycle + last_cycle - 1;
      end

      // Register values before the transfer
      case (kind)
        LOCAL_READ: begin
          apb_write(REG_MON_CTRL, 32'h0000000E);
          before_reset = 32'h0000000E;
          after_reset = 32'h0;
        end
        LOCAL_WRITE: begin
          apb_write(REG_MON_CTRL, 32'h00000004);
        end
        COUNTER_READ: begin
          send_rejected(1 + $urandom_range(2));
          quiesce();
          commit_all();
          before_reset = model.counter_value(REG_CMD_REJECTED);
          after_reset = before_reset;
        end
        CLEAR_WRITE: begin
          clear_counters({25'h0, ALL_COUNTERS}, "clear before a COUNTER_CLEAR in presetn");
          quiesce();
          commit_all();
          accept_edges.delete();
          log_edges = 1'b1;
          for (int i = 0; i < 400; i++) push_lookup(counting_key);
          wait_cycles(4);
        end
      endcase

      // Three idle cycles, the transfer and the reset
      @(posedge vif.pclk);
      fall_time = pclk_period * (m + 4) + (late ? 1ps : -1ps) * SYNC_MARGIN_PS;
      rise_time = pclk_period * (rise_cycle + 4) + (rise_late ? 1ps : -1ps) * SYNC_MARGIN_PS;
      active = 1'b0;
      ending = 1'b0;
      fork
        begin
          #(fall_time);
          vif.presetn = 1'b0;
          #(rise_time - fall_time);
          vif.presetn = 1'b1;
        end
        for (int c = -3; c <= run_cycle + last_cycle + 3; c++) begin
          if (c > -3) @(posedge vif.pclk);
          if (kind == CLEAR_WRITE && c == 2) begin
            fork
              watch_clear(0);
            join_none
          end
          if (kind == CLEAR_WRITE && c == run_cycle + 1) begin
            fork
              watch_clear(1);
            join_none
          end
          #(APB_DRIVE_DELAY);
          if (c == 0) begin
            vif.apb_psel = 1'b1;
            vif.apb_penable = 1'b0;
            vif.apb_pwrite = write;
            vif.apb_paddr = address;
            vif.apb_pwdata = write ? write_data : $urandom;
            active = 1'b1;
          end else if (c == 1) begin
            vif.apb_penable = 1'b1;
          end
          if (active && (ending || (drop && c == hold_cycle + 1))) begin
            vif.apb_psel = 1'b0;
            vif.apb_penable = 1'b0;
            vif.apb_pwrite = 1'b0;
            vif.apb_pwdata = $urandom;
            active = 1'b0;
          end

          // Ports as the edge that ends cycle c sees them
          @(negedge vif.pclk);
          if (vif.apb_pready !== 1'(c == done_cycle)) begin
            fail("ready_apb", $sformatf("%s: apb_pready %b in cycle %0d, expected %b (APB logic in reset in cycles %0d to %0d)",
                                        what, vif.apb_pready, c, c == done_cycle, hold_cycle, run_cycle - 1));
          end
          if (vif.apb_pready && vif.apb_pslverr !== 1'b0) begin
            fail("ready_apb", $sformatf("%s: apb_pslverr %b in cycle %0d", what, vif.apb_pslverr, c));
          end
          if (read && vif.apb_pready) begin
            expected_data = c <= hold_cycle ? before_reset : after_reset;
            if (vif.apb_prdata !== expected_data) begin
              fail("ready_apb", $sformatf("%s: apb_prdata %h with apb_pready in cycle %0d, expected %h", what,
                                          vif.apb_prdata, c, expected_data));
            end
          end else if (read && c == hold_cycle && c == last_cycle) begin
            if (vif.apb_prdata !== '0 && vif.apb_prdata !== before_reset) begin
              fail("ready_apb", $sformatf("%s: apb_prdata %h in cycle %0d, where the reset cuts the read off, expected 0 or %h",
                                          what, vif.apb_prdata, c, before_reset));
            end
          end else if (vif.apb_prdata !== '0) begin
            fail("ready_apb", $sformatf("%s: apb_prdata %h in cycle %0d without apb_pready", what, vif.apb_prdata, c));
          end
          if (active && c >= 1 && vif.apb_pready) ending = 1'b1;
        end
      join
      if (active) begin
        fail("ready_apb", $sformatf("%s: no apb_pready by cycle %0d", what, run_cycle + last_cycle + 3));
        vif.apb_psel = 1'b0;
        vif.apb_penable = 1'b0;
        vif.apb_pwrite = 1'b0;
      end

      // Effects of the transfer
      case (kind)
        LOCAL_WRITE: begin
          apb_expect(REG_MON_CTRL, done_cycle == last_cycle ? 32'h0 : write_data,
                     $sformatf("%s, MON_CTRL after", what));
        end
        CLEAR_WRITE: begin
          quiesce();
          commit_all();
          log_edges = 1'b0;
          // The request leaves at the edge that ends access cycle 1, if the APB logic still runs there
          first_clear = hold_cycle >= 2;
          second_clear = done_cycle > last_cycle;
          last_clear = second_clear ? watched_clear[1] : first_clear ? watched_clear[0] : -1;
          expected_count = last_clear >= 0 ? counted_since(last_clear) : model.counter_value(REG_LOOKUPS);
          foreach (seen[index]) begin
            apb_read(counter_address(index), seen[index], error);
            if (seen[index] !== expected_count) begin
              fail("ready_apb", $sformatf("%s: counter at %h read %0d, expected %0d from %s", what,
                                          counter_address(index), seen[index], expected_count,
                                          last_clear >= 0 ? $sformatf("a clear at edge %0d", last_clear)
                                                          : string'("no clear")));
            end
          end
          $display("cycle %0d: %s: %0d clears, counters read %0d", cycle, what, int'(first_clear) + int'(second_clear),
                   seen[0]);
          clear_counters({25'h0, ALL_COUNTERS}, "clear after a COUNTER_CLEAR in presetn");
        end
        default: ;
      endcase
      wait_cycles(2);
    endtask

    task automatic test_ready_apb();
      transfer_kind_t kind;
      measure_periods();
      add_random_clients(40);
      quiesce();
      prepare_counting_key();
      valid_percent = 100;
      ready_percent = 100;
      for (int k = 0; k < 4; k++) begin
        kind = transfer_kind_t'(k);
        for (int m = -2; m <= (k < 2 ? 1 : 5); m++) begin
          for (int late = 0; late < 2; late++) begin
            apb_reset_in_transfer(kind, m, 1'(late), 1'b0);
            if (kind == CLEAR_WRITE) apb_reset_in_transfer(kind, m, 1'(late), 1'b1);
          end
        end
      end
      apb_write(REG_MON_CTRL, 32'h0);
      check_counters();
    endtask

    // A command offered on the update link at edge fall_edge of a core reset, and another offered
    // without a credit at edge rise_edge of upd_ready's rise, 0 being the first edge that sees it
    // high. Edges of the reset are counted from 0 at the first edge after rst_n falls, which the
    // first stage of the core reset synchronizer takes or, with late, misses, and are printed from
    // 1. The rise of rst_n takes its outcome from rise_late.
    task automatic core_reset_around_command(input int fall_edge, input bit late, input int rise_edge, input bit rise_late);
      logic [63:0] fall_key;
      logic [63:0] rise_key;
      logic [127:0] fall_command;
      logic [127:0] rise_command;
      logic [4:0] location;
      logic expected;
      bit fall_taken;
      bit rise_taken;
      int hold_edge;
      int release_edge;
      int open_edge;
      int rise_offer;
      int credits_before;
      realtime fall_time;
      realtime rise_time;
      string what;

      what = $sformatf("rst_n with the %s-edge outcome, command at edge %0d", late ? string'("second") : string'("first"),
                       fall_edge + 1);
      push_random_lookups(30);
      quiesce();
      if (credits != COMMAND_SLOTS) begin
        fail("ready_update", $sformatf("%s: %0d credits held before the reset, expected %0d", what, credits,
                                       COMMAND_SLOTS));
      end
      fall_key = random_key();
      void'(find_free_table(fall_key, location));
      fall_command = make_command(CMD_ADD, location, 5'd0, random_entry(fall_key));
      rise_key = random_key();
      void'(find_free_table(rise_key, location));
      rise_command = make_command(CMD_ADD, location, 5'd0, random_entry(rise_key));
      push_random_lookups(20);

      // Edges hold_edge + 1 to open_edge - 1 see upd_ready low, and the top's logic runs again
      // from the edge before open_edge
      hold_edge = int'(late) + CORE_HOLD_EDGES;
      release_edge = 46 + $urandom_range(4);
      open_edge = release_edge + int'(rise_late) + CORE_HOLD_EDGES + 2;
      rise_offer = open_edge + rise_edge;
      fall_taken = fall_edge <= hold_edge;
      rise_taken = rise_offer >= open_edge;

      @(posedge vif.clk);
      fall_time = clk_period * 3 + (late ? 1ps : -1ps) * SYNC_MARGIN_PS;
      rise_time = clk_period * (release_edge + 3) + (rise_late ? 1ps : -1ps) * SYNC_MARGIN_PS;
      fork
        begin
          #(fall_time);
          vif.rst_n = 1'b0;
          #(rise_time - fall_time);
          vif.rst_n = 1'b1;
        end
        for (int j = -3; j <= open_edge + 4; j++) begin
          if (j > -3) @(posedge vif.clk);
          if (j == fall_edge - 2) begin
            offer_data = fall_command;
            offer_command = 1'b1;
          end
          if (j == rise_offer - 2) begin
            offer_data = rise_command;
            offer_command = 1'b1;
            credits_before = credit_pulses;
          end

          // upd_ready as edge j + 1 sees it
          @(negedge vif.clk);
          expected = j + 1 <= hold_edge || j + 1 >= open_edge;
          if (vif.upd_ready !== expected) begin
            fail("ready_update", $sformatf("%s: upd_ready %b at edge %0d, expected %b (low from edge %0d to edge %0d)",
                                           what, vif.upd_ready, j + 2, expected, hold_edge + 2, open_edge));
          end
        end
      join
      forget_core_state();
      if (rise_taken) shadow.apply_command(rise_command);

      // Commands that the FIFO took: lookups after every command has taken effect follow the
      // model, and every command taken after the reset returns a credit besides the sixteen
      wait_init();
      quiesce();
      push_lookup(fall_key);
      push_lookup(rise_key);
      push_random_lookups(10);
      quiesce();
      if (credit_pulses - credits_before != COMMAND_SLOTS + int'(rise_taken)) begin
        fail("ready_update", $sformatf("%s: %0d credits after the reset with a command at edge %0d of upd_ready, expected %0d",
                                       what, credit_pulses - credits_before, rise_edge, COMMAND_SLOTS + int'(rise_taken)));
      end
      $display("cycle %0d: %s %s, command at edge %0d of upd_ready %s", cycle, what,
               fall_taken ? string'("taken") : string'("ignored"), rise_edge,
               rise_taken ? string'("taken") : string'("ignored"));
    endtask

    task automatic test_ready_update();
      measure_periods();
      add_random_clients(40);
      quiesce();
      valid_percent = 100;
      ready_percent = 100;
      for (int fall_edge = 0; fall_edge <= 5; fall_edge++) begin
        for (int late = 0; late < 2; late++) begin
          core_reset_around_command(fall_edge, 1'(late), fall_edge % 3 - 1, 1'((fall_edge + late) % 2));
        end
      end
      add_random_clients(20);
      push_random_lookups(50);
      check_counters();
    endtask

    function automatic void finish_bench();
      if (vif.scan_out !== '0) fail("scan", $sformatf("scan_out %h in functional mode", vif.scan_out));
      $display("%0d headers, %0d descriptors, %0d commands, %0d core resets, %0d credits returned",
               headers_accepted, results_taken, commands_sent, core_resets, credit_pulses);
      foreach (category_errors[name]) begin
        $display("FAILED %s: %0d", name, category_errors[name]);
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    // RUN SELECTION
    // A run may name several tests separated by commas, which run one after another.
    task automatic run(input string test);
      int start;
      start = 0;
      for (int i = 0; i <= test.len(); i++) begin
        if (i == test.len() || test[i] == ",") begin
          run_test(test.substr(start, i - 1));
          start = i + 1;
        end
      end
      quiesce();
      finish_bench();
    endtask

    task automatic run_test(input string test);
      $display("cycle %0d: test %s", cycle, test);
      case (test)
        "workload": test_workload();
        "backpressure": test_backpressure();
        "commands": test_commands();
        "bucket_collisions": test_bucket_collisions();
        "stash": test_stash();
        "ecc": test_ecc();
        "inject_window": test_inject_window();
        "parse": test_parse();
        "core_reset": test_core_reset();
        "apb": test_apb();
        "resets": test_resets();
        "counter_reset": test_counter_reset();
        "review": test_review();
        "inject_reset": test_inject_reset();
        "inject_both_resets": test_inject_both_resets();
        "power_up": test_power_up();
        "counter_carry": test_counter_carry();
        "counter_clear": test_counter_clear();
        "clear_events": test_clear_events();
        "clear_core_reset": test_clear_core_reset();
        "clear_apb_reset": test_clear_apb_reset();
        "ready_apb": test_ready_apb();
        "ready_update": test_ready_update();
        default: fail("bench", $sformatf("unknown test %s", test));
      endcase
    endtask
  endclass

endpackage
