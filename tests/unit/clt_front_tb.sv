// Unit testbench of clt_front against its own parser, CRC and credit model.
module clt_front_tb;
  import clt_pkg::*;

  localparam int LATENCY = 5;                  // accepting edge to the request register
  localparam int WRITE_LATENCY = 6;            // inj_valid pin edge to the request register
  localparam int RESULT_SLOTS = 24;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [3:0]             scan_out;
  logic                   hdr_valid = 1'b0;
  logic [511:0]           hdr_data = '0;
  logic [63:0]            hdr_meta = '0;
  logic                   hdr_ready;
  logic                   inj_valid = 1'b0;
  logic [2:0]             inj_op = '0;
  logic [LOC_BITS-1:0]    inj_loc = '0;
  logic [WORD_BITS-1:0]   inj_word = '0;
  logic [15:0]            inj_flip = '0;
  logic                   credit_return = 1'b0;
  logic                   init_done = 1'b0;
  logic [2:0]             req_op;
  logic [LOC_BITS-1:0]    req_loc;
  logic [35:0]            req_bucket;
  logic [WORD_BITS-1:0]   req_word;
  logic [63:0]            req_meta;
  logic                   req_parse_error;

  always #1 clk = ~clk;

  clt_front dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .hdr_valid      (hdr_valid),
    .hdr_data       (hdr_data),
    .hdr_meta       (hdr_meta),
    .hdr_ready      (hdr_ready),
    .inj_valid      (inj_valid),
    .inj_op         (inj_op),
    .inj_loc        (inj_loc),
    .inj_word       (inj_word),
    .inj_flip       (inj_flip),
    .credit_return  (credit_return),
    .init_done      (init_done),
    .req_op         (req_op),
    .req_loc        (req_loc),
    .req_bucket     (req_bucket),
    .req_word       (req_word),
    .req_meta       (req_meta),
    .req_parse_error(req_parse_error)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endfunction

  // HASH MODEL
  localparam logic [15:0] POLY [4] = '{16'h1021, 16'h8005, 16'h3D65, 16'h8BB7};

  function automatic logic [8:0] crc_bucket(logic [63:0] key, logic [15:0] poly);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      if (crc[15] ^ key[bit_index]) begin
        crc = (crc << 1) ^ poly;
      end else begin
        crc = crc << 1;
      end
    end
    return crc[8:0];
  endfunction

  function automatic logic [35:0] all_buckets(logic [63:0] key);
    logic [35:0] buckets;
    for (int way = 0; way < 4; way++) begin
      buckets[9*way +: 9] = crc_bucket(key, POLY[way]);
    end
    return buckets;
  endfunction

  // Test vectors of the hash functions, way 0 first
  localparam logic [63:0] VECTOR_KEY [4] = '{64'h0000000000000000, 64'hFFFFFFFFFFFFFFFF,
                                             64'h0011223344550001, 64'h123456789ABCDEF0};
  localparam int VECTOR_BUCKET [4][4] = '{'{318, 208, 421, 245}, '{479, 241, 21, 170},
                                          '{290, 245, 174, 129}, '{292, 463, 507, 496}};

  // HEADER MODEL
  typedef struct {
    logic [7:0]  preamble;
    int          hlen;
    logic [4:0]  rid;
    logic [4:0]  wbid;
    logic        native;
    logic        fragment;
    logic        keepalive;
    logic [12:0] offset;
    logic [47:0] mac;
  } header_t;

  function automatic header_t good_header(int hlen, logic native);
    header_t header;
    header.preamble = 8'h00;
    header.hlen = hlen;
    header.rid = 5'($urandom);
    header.wbid = 5'd1;
    header.native = native;
    header.fragment = 1'b0;
    header.keepalive = 1'b0;
    header.offset = 13'($urandom);
    header.mac = {16'($urandom), 32'($urandom)};
    return header;
  endfunction

  function automatic int max_hlen(logic native);
    return native ? 12 : 13;
  endfunction

  // Random bytes everywhere, then the CAPWAP fields and the MAC where it fits
  function automatic logic [511:0] build_window(header_t header);
    logic [511:0] window;
    int           mac_start;
    for (int word = 0; word < 16; word++) begin
      window[32*word +: 32] = $urandom;
    end
    window[511:504] = header.preamble;
    window[503:499] = 5'(header.hlen);
    window[498:494] = header.rid;
    window[493:489] = header.wbid;
    window[488] = header.native;
    window[487] = header.fragment;
    window[483] = header.keepalive;
    window[463:451] = header.offset;
    mac_start = 4 * header.hlen + (header.native ? 10 : 6);
    for (int index = 0; index < 6; index++) begin
      if (mac_start + index < 64) begin
        window[511 - 8 * (mac_start + index) -: 8] = header.mac[47 - 8 * index -: 8];
      end
    end
    return window;
  endfunction

  // Parse a window as the interface specifies it, independently of the builder
  function automatic void parse_window(logic [511:0] window, logic [63:0] meta, output logic error,
                                       output logic [63:0] key);
    logic [7:0]  window_byte [64];
    logic [4:0]  hlen;
    logic [4:0]  rid;
    logic [4:0]  wbid;
    logic        native;
    logic        fragment;
    logic        keepalive;
    logic [12:0] offset;
    int          mac_start;
    for (int index = 0; index < 64; index++) begin
      window_byte[index] = window[511 - 8 * index -: 8];
    end
    hlen = window_byte[1][7:3];
    rid = {window_byte[1][2:0], window_byte[2][7:6]};
    wbid = window_byte[2][5:1];
    native = window_byte[2][0];
    fragment = window_byte[3][7];
    keepalive = window_byte[3][3];
    offset = {window_byte[6], window_byte[7][7:3]};
    mac_start = 4 * int'(hlen) + (native ? 10 : 6);
    error = (window_byte[0] != 8'h00) || (wbid != 5'd1) || (hlen < 5'd2) || keepalive
         || (fragment && offset != 13'd0) || (mac_start + 6 > 64);
    key = '0;
    if (!error) begin
      for (int index = 0; index < 6; index++) begin
        key[63 - 8 * index -: 8] = window_byte[mac_start + index];
      end
    end
    key[15:5] = meta[10:0];
    key[4:0] = rid;
  endfunction

  // EXPECTED REQUESTS BY THE EDGE THAT LOADS THEM
  // Positions of ECC_INJECT as the interface specification gives them
  function automatic logic [WORD_BITS-1:0] flip_mask(input logic [15:0] flip);
    logic [WORD_BITS-1:0] mask;
    mask = '0;
    if (flip[7] && flip[6:0] < 7'(WORD_BITS)) mask[flip[6:0]] = 1'b1;
    if (flip[15] && flip[14:8] < 7'(WORD_BITS)) mask[flip[14:8]] = 1'b1;
    return mask;
  endfunction

  typedef struct {
    logic [2:0]           op;
    logic [LOC_BITS-1:0]  loc;
    logic [WORD_BITS-1:0] word;
    logic [KEY_BITS-1:0]  hashed_key;
    logic [63:0]          meta;
    logic                 parse_error;
  } request_t;

  request_t expected [int];
  int       edge_count = 0;
  int       lookups_seen = 0;
  int       writes_seen = 0;
  int       parse_errors_seen = 0;
  int       vector_checks = 0;
  int       headers_accepted = 0;
  int       credits_returned = 0;
  int       outstanding = 0;

  function automatic void expect_request(int due, request_t request);
    if (expected.exists(due)) begin
      fail($sformatf("two requests due at edge %0d", due));
    end
    expected[due] = request;
  endfunction

  function automatic void check_request(int due);
    request_t want;
    if (!expected.exists(due)) begin
      if (req_op !== REQ_IDLE) begin
        fail($sformatf("edge %0d: unexpected request op %0d", due, req_op));
      end
      return;
    end
    want = expected[due];
    expected.delete(due);
    if (req_op !== want.op) begin
      fail($sformatf("edge %0d: op %0d, expected %0d", due, req_op, want.op));
      return;
    end
    // A parse error carries no meaningful key, so its buckets follow the word sent
    if (req_bucket !== all_buckets(want.parse_error ? req_word[KEY_HI:KEY_LO] : want.hashed_key)) begin
      fail($sformatf("edge %0d: buckets %h do not match key %h", due, req_bucket, want.hashed_key));
    end
    for (int vector = 0; vector < 4; vector++) begin
      if (req_word[KEY_HI:KEY_LO] === VECTOR_KEY[vector]) begin
        vector_checks++;
        for (int way = 0; way < 4; way++) begin
          if (int'(req_bucket[9*way +: 9]) != VECTOR_BUCKET[vector][way]) begin
            fail($sformatf("key %h way %0d: bucket %0d, vector gives %0d", VECTOR_KEY[vector], way,
                           req_bucket[9*way +: 9], VECTOR_BUCKET[vector][way]));
          end
        end
      end
    end
    if (want.op == REQ_LOOKUP) begin
      lookups_seen++;
      if (req_parse_error !== want.parse_error) begin
        fail($sformatf("edge %0d: parse error %b, expected %b", due, req_parse_error, want.parse_error));
      end
      if (req_meta !== want.meta) begin
        fail($sformatf("edge %0d: meta %h, expected %h", due, req_meta, want.meta));
      end
      if (req_word[123:112] !== '0 || req_word[47:0] !== '0) begin
        fail($sformatf("edge %0d: lookup word %h has bits outside the key", due, req_word));
      end
      if (want.parse_error) begin
        parse_errors_seen++;
      end else if (req_word !== want.word) begin
        fail($sformatf("edge %0d: key %h, expected %h", due, req_word[KEY_HI:KEY_LO], want.word[KEY_HI:KEY_LO]));
      end
    end else begin
      writes_seen++;
      if (req_word !== want.word || req_loc !== want.loc || req_meta !== '0 || req_parse_error !== 1'b0) begin
        fail($sformatf("edge %0d: write loc %0d word %h, expected loc %0d word %h", due, req_loc, req_word,
                       want.loc, want.word));
      end
    end
  endfunction

  // HDR_READY MODEL
  // Registered reset, init_done and credit return as at the pins; the next
  // value counts a header accepted on this edge.
  logic model_rst_q = 1'b0;
  logic model_init_q = 1'b0;
  logic model_return_q = 1'b0;
  logic model_ready = 1'b0;
  int   model_credits = RESULT_SLOTS;
  bit   model_known = 1'b0;
  bit   injected_last_edge = 1'b0;

  // MONITOR
  // Inputs change only on falling edges, so on a rising edge they and the
  // outputs of the previous edge are stable.
  always @(posedge clk) begin
    logic     taken;
    int       credits_next;
    request_t request;
    logic     error;
    logic [63:0] key;

    edge_count++;
    if (edge_count > 2) begin
      check_request(edge_count - 1);
    end

    if (model_known && hdr_ready !== model_ready) begin
      fail($sformatf("edge %0d: hdr_ready %b, model %b (credits %0d)", edge_count, hdr_ready, model_ready,
                     model_credits));
    end
    if (injected_last_edge && hdr_ready !== 1'b0) begin
      fail($sformatf("edge %0d: hdr_ready high in the slot of a write", edge_count));
    end

    taken = hdr_valid && hdr_ready;
    if (taken) begin
      if (outstanding >= RESULT_SLOTS) begin
        fail($sformatf("edge %0d: header accepted with all %0d result slots taken", edge_count, RESULT_SLOTS));
      end
      headers_accepted++;
      outstanding++;
      parse_window(hdr_data, hdr_meta, error, key);
      request.op = REQ_LOOKUP;
      request.loc = '0;
      request.word = {12'd0, key, 48'd0};
      request.hashed_key = key;
      request.meta = hdr_meta;
      request.parse_error = error;
      expect_request(edge_count + LATENCY, request);
    end
    injected_last_edge = inj_valid;
    if (inj_valid) begin
      request.op = inj_op;
      request.loc = inj_loc;
      request.word = inj_word ^ flip_mask(inj_flip);
      request.hashed_key = inj_word[KEY_HI:KEY_LO];
      request.meta = '0;
      request.parse_error = 1'b0;
      expect_request(edge_count + WRITE_LATENCY, request);
    end
    if (credit_return) begin
      credits_returned++;
      outstanding--;
    end

    // A request in flight when the reset is seen at the pin is discarded.
    if (!rst_n) begin
      foreach (expected[due]) begin
        if (due > edge_count) begin
          expected.delete(due);
        end
      end
      outstanding = 0;
    end

    if (!model_rst_q) begin
      model_credits = RESULT_SLOTS;
      model_ready = 1'b0;
      model_init_q = 1'b0;
      model_return_q = 1'b0;
      model_known = 1'b1;
    end else begin
      credits_next = model_credits - int'(taken) + int'(model_return_q);
      if (credits_next > RESULT_SLOTS) begin
        credits_next = RESULT_SLOTS;
      end
      model_ready = rst_n && model_init_q && !inj_valid && credits_next > 0;
      model_credits = credits_next;
      model_init_q = init_done;
      model_return_q = credit_return;
    end
    model_rst_q = rst_n;
  end

  // RESULT SLOT RETURN
  // Stands in for the result FIFO: each lookup that leaves the front frees
  // its slot a random few cycles later, unless returns are held.
  bit return_enable = 1'b1;
  int owed_credits = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      owed_credits = 0;
      credit_return = 1'b0;
    end else begin
      if (req_op == REQ_LOOKUP) begin
        owed_credits++;
      end
      credit_return = return_enable && owed_credits > 0 && ($urandom_range(3) != 0);
      if (credit_return) begin
        owed_credits--;
      end
    end
  end

  // DRIVERS
  task automatic send_window(logic [511:0] window, logic [63:0] meta);
    @(negedge clk);
    hdr_valid = 1'b1;
    hdr_data = window;
    hdr_meta = meta;
    while (!hdr_ready) begin
      @(negedge clk);
    end
  endtask

  task automatic send_header(header_t header, logic [63:0] meta);
    send_window(build_window(header), meta);
  endtask

  task automatic idle_header(int cycles);
    @(negedge clk);
    hdr_valid = 1'b0;
    hdr_data = {$urandom, 480'd0} ^ hdr_data;
    repeat (cycles - 1) begin
      @(negedge clk);
    end
  endtask

  task automatic inject(int count);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      inj_valid = 1'b1;
      inj_op = 3'($urandom_range(5, 2));
      inj_loc = 5'($urandom);
      inj_word = {28'($urandom), $urandom, $urandom, $urandom};
      inj_flip = ($urandom_range(1, 0) == 1) ? 16'($urandom) : 16'd0;
    end
    @(negedge clk);
    inj_valid = 1'b0;
    inj_flip = 16'd0;
  endtask

  task automatic wait_for_ready();
    while (!hdr_ready) begin
      @(negedge clk);
    end
  endtask

  task automatic drain();
    idle_header(LATENCY + 4);
    if (expected.size() != 0) begin
      fail($sformatf("%0d requests never left the front", expected.size()));
    end
  endtask

  task automatic reset_and_init(int reset_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    init_done = 1'b0;
    repeat (reset_cycles) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    repeat (20) begin
      @(negedge clk);
      if (hdr_ready !== 1'b0) begin
        fail("hdr_ready high before init_done");
      end
    end
    init_done = 1'b1;
    wait_for_ready();
  endtask

  // TESTS
  logic [63:0] random_meta;
  header_t     header;
  int          accepted_before;
  bit          sender_done;

  initial begin
    reset_and_init(8);

    // Hash vectors through headers of both kinds and several lengths
    for (int vector = 0; vector < 4; vector++) begin
      for (int native = 0; native < 2; native++) begin
        for (int choice = 0; choice < 3; choice++) begin
          header = good_header(choice == 0 ? 2 : (choice == 1 ? 5 : max_hlen(1'(native))), 1'(native));
          header.mac = VECTOR_KEY[vector][63:16];
          header.rid = VECTOR_KEY[vector][4:0];
          random_meta = {$urandom, 21'($urandom), VECTOR_KEY[vector][15:5]};
          send_header(header, random_meta);
        end
      end
    end
    drain();
    if (vector_checks != 24) begin
      fail($sformatf("%0d hash vector checks, expected 24", vector_checks));
    end

    // Back-to-back headers of every length that parses
    for (int index = 0; index < 400; index++) begin
      logic native;
      native = 1'($urandom);
      header = good_header($urandom_range(max_hlen(native), 2), native);
      header.fragment = ($urandom_range(3) == 0);
      header.offset = header.fragment ? 13'd0 : header.offset;
      send_header(header, {$urandom, $urandom});
    end
    drain();
    if (parse_errors_seen != 0) begin
      fail($sformatf("%0d parse errors on good headers", parse_errors_seen));
    end

    // One header for each parse error
    header = good_header(4, 1'b1);
    header.preamble = 8'h10;
    send_header(header, {$urandom, $urandom});
    header = good_header(4, 1'b0);
    header.wbid = 5'd0;
    send_header(header, {$urandom, $urandom});
    header = good_header(4, 1'b1);
    header.wbid = 5'd3;
    send_header(header, {$urandom, $urandom});
    header = good_header(0, 1'b1);
    send_header(header, {$urandom, $urandom});
    header = good_header(1, 1'b0);
    send_header(header, {$urandom, $urandom});
    header = good_header(3, 1'b1);
    header.keepalive = 1'b1;
    send_header(header, {$urandom, $urandom});
    header = good_header(3, 1'b0);
    header.fragment = 1'b1;
    header.offset = 13'd1;
    send_header(header, {$urandom, $urandom});
    header = good_header(13, 1'b1);
    send_header(header, {$urandom, $urandom});
    header = good_header(14, 1'b0);
    send_header(header, {$urandom, $urandom});
    header = good_header(31, 1'b1);
    send_header(header, {$urandom, $urandom});
    drain();
    if (parse_errors_seen != 10) begin
      fail($sformatf("%0d parse errors, expected 10", parse_errors_seen));
    end

    // First fragment and the longest headers that still hold the MAC
    header = good_header(6, 1'b1);
    header.fragment = 1'b1;
    header.offset = 13'd0;
    send_header(header, {$urandom, $urandom});
    send_header(good_header(12, 1'b1), {$urandom, $urandom});
    send_header(good_header(13, 1'b0), {$urandom, $urandom});
    drain();
    if (parse_errors_seen != 10) begin
      fail("a first fragment or a header at the window limit gave a parse error");
    end

    // Writes into continuous header traffic: single, MOVE pairs and a burst of 18
    fork
      begin
        for (int index = 0; index < 200; index++) begin
          logic native;
          native = 1'($urandom);
          send_header(good_header($urandom_range(max_hlen(native), 2), native), {$urandom, $urandom});
        end
      end
      begin
        repeat (10) @(negedge clk);
        inject(1);
        repeat (7) @(negedge clk);
        inject(2);
        inject(2);
        repeat (5) @(negedge clk);
        inject(18);
        repeat (3) @(negedge clk);
        inject(1);
      end
    join
    drain();
    if (writes_seen != 24) begin
      fail($sformatf("%0d writes left the front, expected 24", writes_seen));
    end

    // Credit exhaustion: hold every return, then free them
    return_enable = 1'b0;
    accepted_before = headers_accepted;
    fork
      begin
        for (int index = 0; index < 40; index++) begin
          send_header(good_header(2, 1'b1), {$urandom, $urandom});
        end
      end
      begin
        repeat (120) @(negedge clk);
        if (outstanding != RESULT_SLOTS) begin
          fail($sformatf("%0d result slots taken with returns held, expected %0d", outstanding, RESULT_SLOTS));
        end
        if (hdr_ready !== 1'b0) begin
          fail("hdr_ready high with no result slot free");
        end
        return_enable = 1'b1;
      end
    join
    drain();

    // Reset in mid-traffic with writes in flight. The sender holds a header
    // through the reset, so it is taken in the first cycle of hdr_ready, and
    // with returns held exactly 24 are taken afterwards.
    sender_done = 1'b0;
    fork
      begin
        for (int index = 0; index < 60; index++) begin
          send_header(good_header(5, 1'b0), {$urandom, $urandom});
        end
        sender_done = 1'b1;
      end
      begin
        repeat (12) @(negedge clk);
        inject(2);
      end
    join_none
    repeat (16) @(negedge clk);
    return_enable = 1'b0;
    reset_and_init(44);
    accepted_before = headers_accepted;
    if (hdr_valid !== 1'b1) begin
      fail("no header waiting when hdr_ready rose after the reset");
    end
    @(negedge clk);
    if (headers_accepted != accepted_before + 1) begin
      fail("the header was not taken in the first cycle after the reset");
    end
    repeat (60) @(negedge clk);
    if (headers_accepted - accepted_before != RESULT_SLOTS || hdr_ready !== 1'b0) begin
      fail($sformatf("%0d headers taken after the reset with returns held, expected %0d",
                     headers_accepted - accepted_before, RESULT_SLOTS));
    end
    return_enable = 1'b1;
    while (!sender_done) begin
      @(negedge clk);
    end
    drain();

    repeat (40) @(negedge clk);
    $display("%0d lookups (%0d parse errors), %0d writes, %0d vector checks, %0d result slots returned",
             lookups_seen, parse_errors_seen, writes_seen, vector_checks, credits_returned);
    if (errors != 0) begin
      $fatal(1, "clt_front_tb FAILED with %0d errors", errors);
    end
    $display("clt_front_tb PASSED");
    $finish;
  end

endmodule
