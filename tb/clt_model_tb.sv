// Self-test of the reference model against the hash vectors and the code's rules.
module clt_model_tb;

  import clt_pkg::*;
  import clt_model_pkg::*;

  int errors = 0;

  task automatic expect_equal(input string what, input logic [127:0] seen, input logic [127:0] expected);
    if (seen !== expected) begin
      $display("ERROR %s: seen %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // HASH VECTORS
  task automatic check_hashes();
    logic [63:0] keys [4] = '{64'h0000000000000000, 64'hFFFFFFFFFFFFFFFF,
                              64'h0011223344550001, 64'h123456789ABCDEF0};
    int buckets [4][4] = '{'{318, 208, 421, 245}, '{479, 241, 21, 170},
                           '{290, 245, 174, 129}, '{292, 463, 507, 496}};
    for (int k = 0; k < 4; k++) begin
      for (int way = 0; way < 4; way++) begin
        expect_equal($sformatf("hash way %0d key %h", way, keys[k]), 128'(bucket_of(way, keys[k])),
                     128'(buckets[k][way]));
      end
    end
  endtask

  // Syndrome by the definition, bit by bit, to cross-check the mask form.
  function automatic int plain_syndrome(input logic [123:0] word);
    int syndrome;
    syndrome = 0;
    for (int i = 0; i < 124; i++) begin
      if (word[i]) syndrome ^= codeword_position(i);
    end
    return syndrome;
  endfunction

  // CODE RULES
  task automatic check_code();
    logic [115:0] entry;
    logic [115:0] decoded;
    logic [123:0] word;
    logic [123:0] damaged;
    logic corrected;
    logic uncorrectable;

    expect_equal("position of d0", 128'(codeword_position(0)), 128'd3);
    expect_equal("position of d115", 128'(codeword_position(115)), 128'd123);
    expect_equal("position of c6", 128'(codeword_position(122)), 128'd64);
    expect_equal("position of p", 128'(codeword_position(123)), 128'd0);
    expect_equal("all-zero codeword", 128'(ecc_encode('0)), 128'd0);

    for (int trial = 0; trial < 40; trial++) begin
      entry = {$urandom, $urandom, $urandom, $urandom};
      word = ecc_encode(entry);
      expect_equal("syndrome of a codeword", 128'(plain_syndrome(word)), 128'd0);
      expect_equal("parity of a codeword", 128'(^word), 128'd0);
      decoded = ecc_decode(word, corrected, uncorrectable);
      expect_equal("clean decode", {corrected, uncorrectable, decoded}, {2'b00, entry});

      for (int bit_a = 0; bit_a < 124; bit_a++) begin
        damaged = word;
        damaged[bit_a] = ~damaged[bit_a];
        expect_equal("single-error syndrome", 128'(plain_syndrome(damaged)), 128'(codeword_position(bit_a)));
        decoded = ecc_decode(damaged, corrected, uncorrectable);
        expect_equal($sformatf("single error at %0d", bit_a), {corrected, uncorrectable, decoded},
                     {2'b10, entry});
      end

      for (int pair = 0; pair < 60; pair++) begin
        int bit_a;
        int bit_b;
        bit_a = $urandom_range(123);
        bit_b = (bit_a + 1 + $urandom_range(122)) % 124;
        damaged = word;
        damaged[bit_a] = ~damaged[bit_a];
        damaged[bit_b] = ~damaged[bit_b];
        decoded = ecc_decode(damaged, corrected, uncorrectable);
        expect_equal($sformatf("double error at %0d and %0d", bit_a, bit_b), {corrected, uncorrectable},
                     2'b01);
      end
    end

    // Three errors whose syndrome is above 123 leave the data as read.
    word = ecc_encode('0);
    word[codeword_position_index(127 ^ 3 ^ 5)] = 1'b1;
    word[0] = 1'b1;
    word[1] = 1'b1;
    decoded = ecc_decode(word, corrected, uncorrectable);
    expect_equal("syndrome 127", 128'(plain_syndrome(word)), 128'd127);
    expect_equal("triple error outside the word", {corrected, uncorrectable, decoded}, {2'b10, word[115:0]});
  endtask

  function automatic int codeword_position_index(input int position);
    int index;
    index = 0;
    for (int i = 0; i < 124; i++) begin
      if (codeword_position(i) == position) index = i;
    end
    return index;
  endfunction

  // PARSING
  task automatic check_parse();
    logic [511:0] window;
    logic [511:0] filler;
    logic [63:0] key;
    logic [63:0] meta;
    logic [7:0] expected;
    int mac_start;
    parsed_header_t parsed;

    for (int trial = 0; trial < 200; trial++) begin
      key = {$urandom, $urandom};
      meta = {$urandom, $urandom};
      meta[10:0] = key[15:5];
      for (int i = 0; i < 16; i++) filler[32 * i +: 32] = $urandom;
      window = build_header(key, 5'($urandom_range(2, 12)), 1'($urandom_range(1)), filler);
      parsed = parse_header(window, meta);
      expect_equal("parse of a built header", {parsed.parse_error, parsed.key}, {1'b0, key});
    end

    // Window edges
    key = 64'h0011223344550001;
    meta = 64'h0;
    filler = '0;
    window = build_header(key, 5'd12, 1'b1, filler);
    expect_equal("T = 1, MAC ends at byte 63", 128'(parse_header(window, meta).parse_error), 128'd0);
    window[503 -: 5] = 5'd13;
    expect_equal("T = 1, MAC past the window", 128'(parse_header(window, meta).parse_error), 128'd1);
    window = build_header(key, 5'd13, 1'b0, filler);
    expect_equal("T = 0, MAC ends at byte 63", 128'(parse_header(window, meta).parse_error), 128'd0);
    window[503 -: 5] = 5'd14;
    expect_equal("T = 0, MAC past the window", 128'(parse_header(window, meta).parse_error), 128'd1);
    window = build_header(key, 5'd2, 1'b1, filler);
    window[487] = 1'b1;
    expect_equal("first fragment", 128'(parse_header(window, meta).parse_error), 128'd0);
    window[456] = 1'b1;
    expect_equal("later fragment", 128'(parse_header(window, meta).parse_error), 128'd1);
    window = build_header(key, 5'd2, 1'b1, filler);
    window[482] = 1'b1;
    expect_equal("flag bit beside K", 128'(parse_header(window, meta).parse_error), 128'd0);
    window[483] = 1'b1;
    expect_equal("keep-alive", 128'(parse_header(window, meta).parse_error), 128'd1);
    window = build_header(key, 5'd1, 1'b1, filler);
    expect_equal("HLEN 1", 128'(parse_header(window, meta).parse_error), 128'd1);

    // Every HLEN with either T
    for (int t_bit = 0; t_bit < 2; t_bit++) begin
      for (int hlen = 2; hlen < 32; hlen++) begin
        for (int i = 0; i < 16; i++) filler[32 * i +: 32] = $urandom;
        window = build_header(key, 5'(hlen), 1'(t_bit), filler);
        mac_start = 4 * hlen + (t_bit == 1 ? 10 : 6);
        expect_equal($sformatf("HLEN %0d T %0d, first word", hlen, t_bit), 128'(window[511 -: 32]),
                     128'({8'h00, 5'(hlen), key[4:2], key[1:0], 5'd1, 1'(t_bit), filler[487 -: 8] & 8'h77}));
        for (int index = 4; index < 64; index++) begin
          expected = index >= mac_start && index < mac_start + 6 ? key[63 - 8 * (index - mac_start) -: 8]
                                                                 : filler[511 - 8 * index -: 8];
          expect_equal($sformatf("HLEN %0d T %0d, byte %0d", hlen, t_bit, index),
                       128'(window[511 - 8 * index -: 8]), 128'(expected));
        end
        expect_equal($sformatf("HLEN %0d T %0d, parse error", hlen, t_bit),
                     128'(parse_header(window, meta).parse_error), 128'(mac_start + 6 > 64));
      end
    end
  endtask

  // MERGE RULES
  task automatic check_merge();
    logic [7:0][123:0] words;
    logic [STASH_DEPTH-1:0][115:0] stash;
    logic [63:0] key;
    logic [115:0] entry;
    logic [127:0] descriptor;

    key = 64'h123456789ABCDEF0;
    entry = '0;
    entry[VALID_BIT] = 1'b1;
    entry[KEY_HI:KEY_LO] = key;
    words = '0;
    stash = '0;

    // Both slots of one way: the newer wins, slot 0 on a tie, wrap at 8
    entry[VERSION_HI:VERSION_LO] = 3'd7;
    words[2] = ecc_encode(entry);
    entry[VERSION_HI:VERSION_LO] = 3'd0;
    words[3] = ecc_encode(entry);
    descriptor = merge_lookup(key, 64'h0, words, stash);
    expect_equal("wrap to 0 wins", descriptor[127:120], {1'b1, 3'd1, 1'b1, 3'd0});
    words[3] = words[2];
    descriptor = merge_lookup(key, 64'h0, words, stash);
    expect_equal("tie takes slot 0", descriptor[127:120], {1'b1, 3'd1, 1'b0, 3'd7});
    entry[VERSION_HI:VERSION_LO] = 3'd3;
    words[3] = ecc_encode(entry);
    descriptor = merge_lookup(key, 64'h0, words, stash);
    expect_equal("distance 4 takes slot 0", descriptor[127:120], {1'b1, 3'd1, 1'b0, 3'd7});

    // Stash newer than the ways; the newer of two stash copies
    entry[VERSION_HI:VERSION_LO] = 3'd1;
    stash[9] = entry;
    entry[VERSION_HI:VERSION_LO] = 3'd2;
    stash[12] = entry;
    descriptor = merge_lookup(key, 64'h0, words, stash);
    expect_equal("stash newer", descriptor[127:120], {1'b1, 3'd4, 1'b0, 3'd2});

    // Equal stash versions: the lower index, told apart by the role
    entry[ROLE_HI:ROLE_LO] = 4'd5;
    stash[3] = entry;
    descriptor = merge_lookup(key, 64'h0, words, stash);
    expect_equal("stash tie takes the lower index", descriptor[119:116], 4'd5);
    stash[3] = '0;
    entry[ROLE_HI:ROLE_LO] = stash[12][ROLE_HI:ROLE_LO];
    words[1] = ecc_encode(entry);
    descriptor = merge_lookup(key, 64'h0, words, stash);
    expect_equal("way 0 newer than the stash", descriptor[127:120], {1'b1, 3'd0, 1'b1, 3'd2});
  endtask

  // COUNTERS
  // A partial clear leaves a counter above the one that it is a subset of.
  task automatic check_counter_clear();
    clt_model model;
    logic [127:0] hit;
    logic [127:0] miss;
    model = new();
    hit = '0;
    hit[DESC_HIT] = 1'b1;
    hit[DESC_CORRECTED] = 1'b1;
    miss = '0;
    miss[DESC_UNCORRECTABLE] = 1'b1;
    for (int i = 0; i < 3; i++) model.count_descriptor(hit);
    model.count_descriptor(miss);
    model.apply_command(make_command(3'd0, 5'd0, 5'd0, '0));
    model.clear_counters(7'b1001001);
    model.count_descriptor(hit);
    expect_equal("LOOKUPS after its clear", 128'(model.counter_value(REG_LOOKUPS)), 128'd1);
    expect_equal("HITS kept", 128'(model.counter_value(REG_HITS)), 128'd4);
    expect_equal("ECC_CORRECTED after its clear", 128'(model.counter_value(REG_ECC_CORRECTED)), 128'd1);
    expect_equal("ECC_UNCORRECTABLE kept", 128'(model.counter_value(REG_ECC_UNCORRECTABLE)), 128'd1);
    expect_equal("CMD_REJECTED after its clear", 128'(model.counter_value(REG_CMD_REJECTED)), 128'd0);
    expect_equal("COUNTER_CLEAR reads zero", 128'(model.counter_value(REG_COUNTER_CLEAR)), 128'd0);
    model.clear_counters(7'h00);
    expect_equal("write of zero", 128'(model.counter_value(REG_HITS)), 128'd4);
  endtask

  initial begin
    check_hashes();
    check_code();
    check_parse();
    check_merge();
    check_counter_clear();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
