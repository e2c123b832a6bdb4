// Unit testbench of clt_way against its own table model and encoder.
module clt_way_tb;
  import clt_pkg::*;

  localparam logic [1:0] WAY = 2'd2;
  localparam int LATENCY = 5;                 // falling edges from driving a request to sampling its result

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [1:0]             scan_out;
  logic [2:0]             req_op = REQ_IDLE;
  logic [LOC_BITS-1:0]    req_loc = '0;
  logic [WORD_BITS-1:0]   req_word = '0;
  logic [BUCKET_BITS-1:0] req_bucket = '0;
  logic [ENTRY_BITS-1:0]  lkp_entry;
  logic                   lkp_hit;
  logic                   lkp_slot;
  logic                   lkp_corrected;
  logic                   lkp_uncorrectable;
  logic                   init_done;

  always #1 clk = ~clk;

  clt_way dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out),
    .way_index        (WAY),
    .req_op           (req_op),
    .req_loc          (req_loc),
    .req_word         (req_word),
    .req_bucket       (req_bucket),
    .lkp_entry        (lkp_entry),
    .lkp_hit          (lkp_hit),
    .lkp_slot         (lkp_slot),
    .lkp_corrected    (lkp_corrected),
    .lkp_uncorrectable(lkp_uncorrectable),
    .init_done        (init_done)
  );

  // ENCODER
  // Check bits as the XOR of the positions of the set data bits, parity over the rest.
  function automatic logic [WORD_BITS-1:0] encode(logic [ENTRY_BITS-1:0] entry);
    logic [WORD_BITS-1:0] word;
    logic [6:0]           check;
    int                   index;
    check = '0;
    index = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (entry[index]) begin
          check ^= 7'(position);
        end
        index++;
      end
    end
    word = {1'b0, check, entry};
    word[WORD_BITS-1] = ^word[WORD_BITS-2:0];
    return word;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] make_entry(logic valid, logic [2:0] version, logic [KEY_BITS-1:0] key,
                                                       logic [47:0] payload);
    return {valid, version, key, payload};
  endfunction

  // TABLE MODEL
  logic [ENTRY_BITS-1:0] model_entry [2][2][256];  // bank, slot, row
  int                    model_flips [2][2][256];

  task automatic model_clear_all();
    for (int bank = 0; bank < 2; bank++) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int row = 0; row < 256; row++) begin
          model_entry[bank][slot][row] = '0;
          model_flips[bank][slot][row] = 0;
        end
      end
    end
  endtask

  // EXPECTED RESULTS
  typedef struct packed {
    logic                  lookup;
    logic [ENTRY_BITS-1:0] entry;
    logic                  hit;
    logic                  slot;
    logic                  corrected;
    logic                  uncorrectable;
  } result_t;

  result_t expected [LATENCY];
  int      errors = 0;
  int      lookups_checked = 0;
  int      hits_seen [2];

  function automatic logic newer(logic [2:0] a, logic [2:0] b);
    logic [2:0] step;
    step = a - b;
    return (step == 3'd1) || (step == 3'd2) || (step == 3'd3);
  endfunction

  function automatic result_t predict_lookup(logic [BUCKET_BITS-1:0] bucket, logic [KEY_BITS-1:0] key);
    result_t               result;
    logic [1:0]            hit;
    logic [ENTRY_BITS-1:0] entry [2];
    logic                  bank;
    logic [7:0]            row;
    bank = bucket[8];
    row = bucket[7:0];
    result = '0;
    result.lookup = 1'b1;
    for (int slot = 0; slot < 2; slot++) begin
      entry[slot] = model_entry[bank][slot][row];
      hit[slot] = (model_flips[bank][slot][row] < 2) && entry[slot][VALID_BIT] && (entry[slot][KEY_HI:KEY_LO] == key);
      if (model_flips[bank][slot][row] == 1) begin
        result.corrected = 1'b1;
      end
      if (model_flips[bank][slot][row] == 2) begin
        result.uncorrectable = 1'b1;
      end
    end
    if (hit[0] && hit[1]) begin
      result.slot = newer(entry[1][VERSION_HI:VERSION_LO], entry[0][VERSION_HI:VERSION_LO]);
    end else begin
      result.slot = hit[1];
    end
    result.hit = hit[0] | hit[1];
    if (result.hit) begin
      result.entry = entry[result.slot];
    end
    return result;
  endfunction

  // REQUEST DRIVER
  // Each call takes one slot: it checks the result due at this falling edge and drives one request.
  task automatic step(logic [2:0] op, logic [LOC_BITS-1:0] location, logic [WORD_BITS-1:0] word,
                      logic [BUCKET_BITS-1:0] bucket, result_t prediction);
    result_t due;
    @(negedge clk);
    due = expected[LATENCY-1];
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      expected[stage] = expected[stage-1];
    end
    expected[0] = prediction;
    if (due.lookup) begin
      lookups_checked++;
      if (lkp_hit) begin
        hits_seen[lkp_slot]++;
      end
    end
    if ({lkp_entry, lkp_hit, lkp_slot, lkp_corrected, lkp_uncorrectable}
        !== {due.entry, due.hit, due.slot, due.corrected, due.uncorrectable}) begin
      errors++;
      $error("result at %0t: hit %b slot %b corrected %b uncorrectable %b entry %h, expected %b %b %b %b %h",
             $time, lkp_hit, lkp_slot, lkp_corrected, lkp_uncorrectable, lkp_entry,
             due.hit, due.slot, due.corrected, due.uncorrectable, due.entry);
    end
    if (scan_out !== 2'b00) begin
      errors++;
      $error("scan_out is %b", scan_out);
    end
    req_op = op;
    req_loc = location;
    req_word = word;
    req_bucket = bucket;
  endtask

  task automatic idle();
    step(REQ_IDLE, '0, '0, '0, '0);
  endtask

  task automatic lookup(logic [BUCKET_BITS-1:0] bucket, logic [KEY_BITS-1:0] key);
    logic [WORD_BITS-1:0] word;
    word = '0;
    word[KEY_HI:KEY_LO] = key;
    step(REQ_LOOKUP, '0, word, bucket, predict_lookup(bucket, key));
  endtask

  // Writes entry to way and slot of bucket, with the codeword bits in flip_mask inverted.
  task automatic write(logic [1:0] way, logic slot, logic [BUCKET_BITS-1:0] bucket, logic [ENTRY_BITS-1:0] entry,
                       logic [WORD_BITS-1:0] flip_mask);
    if (way == WAY) begin
      model_entry[bucket[8]][slot][bucket[7:0]] = entry;
      model_flips[bucket[8]][slot][bucket[7:0]] = $countones(flip_mask);
    end
    step(REQ_TABLE_WRITE, {2'b00, way, slot}, encode(entry) ^ flip_mask, bucket, '0);
  endtask

  task automatic clear(logic [1:0] way, logic slot, logic [BUCKET_BITS-1:0] bucket, logic [KEY_BITS-1:0] key);
    logic [WORD_BITS-1:0] word;
    word = '0;
    word[KEY_HI:KEY_LO] = key;
    if (way == WAY) begin
      model_entry[bucket[8]][slot][bucket[7:0]] = '0;
      model_flips[bucket[8]][slot][bucket[7:0]] = 0;
    end
    step(REQ_TABLE_CLEAR, {2'b00, way, slot}, word, bucket, '0);
  endtask

  task automatic drain();
    repeat (LATENCY) begin
      idle();
    end
  endtask

  function automatic logic [WORD_BITS-1:0] bit_mask(int position);
    return WORD_BITS'(1) << position;
  endfunction

  // RESET AND CLEAR
  task automatic check_outputs_zero();
    if ({lkp_entry, lkp_hit, lkp_slot, lkp_corrected, lkp_uncorrectable, init_done, scan_out} !== '0) begin
      errors++;
      $error("outputs at %0t not zero: hit %b slot %b corrected %b uncorrectable %b init_done %b entry %h",
             $time, lkp_hit, lkp_slot, lkp_corrected, lkp_uncorrectable, init_done, lkp_entry);
    end
  endtask

  task automatic reset_and_wait();
    int cycles;
    @(negedge clk);
    rst_n = 1'b0;
    for (int stage = 0; stage < LATENCY; stage++) begin
      expected[stage] = '0;
    end
    repeat (3) begin
      @(negedge clk);
    end
    // From the third edge of the reset on, every output is known and zero.
    repeat (5) begin
      check_outputs_zero();
      @(negedge clk);
    end
    if (init_done !== 1'b0) begin
      errors++;
      $error("init_done is %b during reset", init_done);
    end
    rst_n = 1'b1;
    cycles = 0;
    while (init_done !== 1'b1) begin
      check_outputs_zero();
      @(negedge clk);
      cycles++;
      if (cycles > 300) begin
        $fatal(1, "init_done did not rise");
      end
    end
    // One cycle in the pin register, then 256 rows.
    if (cycles != 257) begin
      errors++;
      $error("init_done rose %0d cycles after reset release, expected 257", cycles);
    end
    model_clear_all();
  endtask

  logic init_seen = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      init_seen <= 1'b0;
    end else if (init_done === 1'b1) begin
      init_seen <= 1'b1;
    end else if (init_seen) begin
      errors++;
      $error("init_done fell without a reset");
    end
  end

  // SCENARIOS
  localparam logic [KEY_BITS-1:0] KEY_A = 64'h0011_2233_4455_0001;
  localparam logic [KEY_BITS-1:0] KEY_B = 64'h1234_5678_9ABC_DEF0;
  localparam logic [KEY_BITS-1:0] KEY_C = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [KEY_BITS-1:0] KEY_D = 64'h8000_0000_0000_0001;

  logic [ENTRY_BITS-1:0] entry_a;
  logic [ENTRY_BITS-1:0] entry_b;

  task automatic check_sram_word(string name, logic [SRAM_BITS-1:0] actual, logic [WORD_BITS-1:0] word);
    if (actual !== {4'b0000, word}) begin
      errors++;
      $error("%s holds %h, expected %h", name, actual, {4'b0000, word});
    end
  endtask

  task automatic version_pair(logic [BUCKET_BITS-1:0] bucket, logic [2:0] version0, logic [2:0] version1);
    write(WAY, 1'b0, bucket, make_entry(1'b1, version0, KEY_D, 48'h1111_2222_3333), '0);
    write(WAY, 1'b1, bucket, make_entry(1'b1, version1, KEY_D, 48'h4444_5555_6666), '0);
    lookup(bucket, KEY_D);
  endtask

  task automatic directed();
    // Hits in slot 0 and slot 1, both banks at one row
    entry_a = make_entry(1'b1, 3'd2, KEY_A, 48'h2345_6789_ABCD);
    entry_b = make_entry(1'b1, 3'd5, KEY_B, 48'h0FED_CBA9_8765);
    write(WAY, 1'b0, 9'h005, entry_a, '0);
    write(WAY, 1'b1, 9'h105, entry_b, '0);
    lookup(9'h005, KEY_A);
    lookup(9'h105, KEY_B);
    lookup(9'h005, KEY_B);
    lookup(9'h105, KEY_A);
    lookup(9'h006, KEY_A);
    drain();
    check_sram_word("bank 0 slot 0 row 5", dut.u_sram_bank0_slot0.u_ram.mem[5], encode(entry_a));
    check_sram_word("bank 1 slot 1 row 5", dut.u_sram_bank1_slot1.u_ram.mem[5], encode(entry_b));
    check_sram_word("bank 1 slot 0 row 5", dut.u_sram_bank1_slot0.u_ram.mem[5], '0);
    check_sram_word("bank 0 slot 1 row 5", dut.u_sram_bank0_slot1.u_ram.mem[5], '0);

    // Rows 0 and 255, back to back
    write(WAY, 1'b1, 9'h000, make_entry(1'b1, 3'd0, KEY_C, 48'h0000_0000_0001), '0);
    write(WAY, 1'b0, 9'h1FF, make_entry(1'b1, 3'd7, KEY_C, 48'hFFFF_FFFF_FFFF), '0);
    lookup(9'h000, KEY_C);
    lookup(9'h1FF, KEY_C);
    lookup(9'h000, KEY_C);

    // Writes addressed to other ways change nothing
    write(2'd0, 1'b0, 9'h033, make_entry(1'b1, 3'd1, KEY_A, 48'h0), '0);
    write(2'd1, 1'b1, 9'h033, make_entry(1'b1, 3'd1, KEY_A, 48'h0), '0);
    write(2'd3, 1'b0, 9'h033, make_entry(1'b1, 3'd1, KEY_A, 48'h0), '0);
    lookup(9'h033, KEY_A);
    write(WAY, 1'b1, 9'h033, make_entry(1'b1, 3'd1, KEY_A, 48'h0000_0000_0033), '0);
    lookup(9'h033, KEY_A);

    // Invalid entry with the lookup key
    write(WAY, 1'b0, 9'h044, make_entry(1'b0, 3'd3, KEY_B, 48'h5), '0);
    lookup(9'h044, KEY_B);

    // Both slots hit: newer version wins, slot 0 when neither is newer
    version_pair(9'h077, 3'd3, 3'd4);
    version_pair(9'h077, 3'd5, 3'd4);
    version_pair(9'h077, 3'd7, 3'd0);
    version_pair(9'h077, 3'd0, 3'd7);
    version_pair(9'h077, 3'd2, 3'd5);
    version_pair(9'h077, 3'd6, 3'd1);
    version_pair(9'h077, 3'd1, 3'd5);
    version_pair(9'h077, 3'd5, 3'd1);
    version_pair(9'h177, 3'd4, 3'd4);

    // Single errors are corrected: data, valid, key, check bits and parity
    entry_a = make_entry(1'b1, 3'd6, KEY_A, 48'h8765_4321_0FED);
    for (int position = 0; position < WORD_BITS; position += 9) begin
      write(WAY, 1'b0, 9'h0A0, entry_a, bit_mask(position));
      lookup(9'h0A0, KEY_A);
    end
    for (int position = ENTRY_BITS; position < WORD_BITS; position++) begin
      write(WAY, 1'b1, 9'h1A0, entry_a, bit_mask(position));
      lookup(9'h1A0, KEY_A);
    end
    write(WAY, 1'b0, 9'h0A1, entry_a, bit_mask(VALID_BIT));
    lookup(9'h0A1, KEY_A);
    write(WAY, 1'b0, 9'h0A1, entry_a, bit_mask(KEY_LO + 17));
    lookup(9'h0A1, KEY_A);

    // Error in the slot that does not hit still raises the flag
    write(WAY, 1'b0, 9'h0A2, make_entry(1'b1, 3'd0, KEY_B, 48'h7), bit_mask(100));
    write(WAY, 1'b1, 9'h0A2, entry_a, '0);
    lookup(9'h0A2, KEY_A);

    // Double errors are uncorrectable and never hit
    write(WAY, 1'b0, 9'h0B0, entry_a, bit_mask(3) | bit_mask(60));
    lookup(9'h0B0, KEY_A);
    write(WAY, 1'b0, 9'h0B0, entry_a, bit_mask(118) | bit_mask(WORD_BITS - 1));
    lookup(9'h0B0, KEY_A);
    write(WAY, 1'b0, 9'h0B0, entry_a, bit_mask(0) | bit_mask(WORD_BITS - 1));
    lookup(9'h0B0, KEY_A);
    write(WAY, 1'b1, 9'h0B0, make_entry(1'b1, 3'd5, KEY_A, 48'hCAFE_0000_BEEF), '0);
    lookup(9'h0B0, KEY_A);
    write(WAY, 1'b1, 9'h0B0, make_entry(1'b1, 3'd5, KEY_A, 48'hCAFE_0000_BEEF), bit_mask(20));
    lookup(9'h0B0, KEY_A);

    // A clear writes an all-zero word even though the request carries the key
    clear(WAY, 1'b0, 9'h005, KEY_A);
    lookup(9'h005, KEY_A);
    clear(WAY, 1'b1, 9'h0B0, KEY_A);
    clear(2'd1, 1'b0, 9'h0B0, KEY_A);
    lookup(9'h0B0, KEY_A);
    drain();
    check_sram_word("bank 0 slot 0 row 5 after clear", dut.u_sram_bank0_slot0.u_ram.mem[5], '0);
    check_sram_word("bank 0 slot 1 row 176 after clear", dut.u_sram_bank0_slot1.u_ram.mem[176], '0);
  endtask

  // Requests that arrive while the rows are cleared are dropped. Rows still to be
  // cleared hold hits for the lookups, and the write goes to a row already cleared.
  task automatic requests_during_clear();
    int wait_cycles;
    for (int row = 0; row < 64; row++) begin
      write(WAY, 1'b0, {1'b0, 8'(row)}, make_entry(1'b1, 3'd1, KEY_A, 48'(row)), '0);
      write(WAY, 1'b1, {1'b1, 8'(row)}, make_entry(1'b1, 3'd1, KEY_A, 48'(row)), '0);
    end
    lookup(9'h020, KEY_A);
    lookup(9'h120, KEY_A);
    drain();
    @(negedge clk);
    rst_n = 1'b0;
    for (int stage = 0; stage < LATENCY; stage++) begin
      expected[stage] = '0;
    end
    repeat (4) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    model_clear_all();
    repeat (20) begin
      idle();
    end
    step(REQ_TABLE_WRITE, {2'b00, WAY, 1'b0}, encode(make_entry(1'b1, 3'd1, KEY_B, 48'h1)), 9'h105, '0);
    for (int row = 30; row < 38; row++) begin
      step(REQ_LOOKUP, '0, {12'b0, KEY_A, 48'b0}, {row[0], 8'(row)}, '{lookup: 1'b1, default: '0});
    end
    wait_cycles = 0;
    while (init_done !== 1'b1) begin
      idle();
      wait_cycles++;
      if (wait_cycles > 300) begin
        $fatal(1, "init_done did not rise");
      end
    end
    for (int bucket = 0; bucket < 512; bucket++) begin
      lookup(9'(bucket), KEY_B);
    end
    lookup(9'h020, KEY_A);
    lookup(9'h120, KEY_A);
    drain();
  endtask

  task automatic random_traffic(int cycles);
    logic [2:0]             other_ops [3];
    logic [KEY_BITS-1:0]    keys [4];
    logic [BUCKET_BITS-1:0] buckets [4];
    logic [BUCKET_BITS-1:0] bucket;
    logic [WORD_BITS-1:0]   flips;
    int                     choice;
    other_ops = '{REQ_IDLE, REQ_STASH_WRITE, REQ_STASH_CLEAR};
    keys = '{KEY_A, KEY_B, KEY_C, KEY_D};
    buckets = '{9'h010, 9'h110, 9'h0FF, 9'h1FF};
    for (int cycle = 0; cycle < cycles; cycle++) begin
      bucket = buckets[$urandom_range(3)];
      choice = $urandom_range(99);
      if (choice < 50) begin
        lookup(bucket, keys[$urandom_range(3)]);
      end else if (choice < 85) begin
        flips = '0;
        case ($urandom_range(9))
          0: flips = bit_mask($urandom_range(WORD_BITS - 1));
          1: begin
            int first;
            int second;
            first = $urandom_range(WORD_BITS - 1);
            second = (first + 1 + $urandom_range(WORD_BITS - 2)) % WORD_BITS;
            flips = bit_mask(first) | bit_mask(second);
          end
          default: flips = '0;
        endcase
        write(2'($urandom_range(3)), 1'($urandom_range(1)), bucket,
              make_entry(1'($urandom_range(7) != 0), 3'($urandom), keys[$urandom_range(3)], 48'({$urandom, $urandom})),
              flips);
      end else if (choice < 93) begin
        clear(2'($urandom_range(3)), 1'($urandom_range(1)), bucket, keys[$urandom_range(3)]);
      end else begin
        step(other_ops[$urandom_range(2)], 5'($urandom), WORD_BITS'({$urandom, $urandom, $urandom, $urandom}), bucket, '0);
      end
    end
    drain();
  endtask

  initial begin
    hits_seen = '{0, 0};
    reset_and_wait();
    directed();
    random_traffic(3000);

    // A second reset clears what was written
    write(WAY, 1'b0, 9'h055, make_entry(1'b1, 3'd1, KEY_C, 48'h1), '0);
    drain();
    reset_and_wait();
    lookup(9'h055, KEY_C);
    lookup(9'h005, KEY_A);
    drain();

    requests_during_clear();
    random_traffic(2000);

    if (hits_seen[0] == 0 || hits_seen[1] == 0) begin
      errors++;
      $error("no hit seen in slot %0d", hits_seen[0] == 0 ? 0 : 1);
    end
    if (errors == 0) begin
      $display("PASS clt_way_tb: %0d lookups checked, %0d hits in slot 0, %0d in slot 1",
               lookups_checked, hits_seen[0], hits_seen[1]);
    end else begin
      $display("FAIL clt_way_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
