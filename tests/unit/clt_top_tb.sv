// Smoke test of clt_top: reset, init, table and stash commands, lookups and APB reads.

module clt_top_tb;

  import clt_pkg::*;

  localparam int CLK_PERIOD = 941;
  localparam int PCLK_PERIOD = 10000;
  localparam int LATENCY = 13;
  localparam logic [31:0] ID_VALUE = 32'h434C5450;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic hdr_valid = 1'b0;
  logic [511:0] hdr_data = '0;
  logic [63:0] hdr_meta = '0;
  logic hdr_ready;
  logic res_valid;
  logic [127:0] res_data;
  logic res_ready = 1'b1;
  logic upd_valid = 1'b0;
  logic [127:0] upd_data = '0;
  logic upd_credit;
  logic upd_ready;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic mon_alarm;
  logic [23:0] scan_out;

  clt_top u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .hdr_valid  (hdr_valid),
    .hdr_data   (hdr_data),
    .hdr_meta   (hdr_meta),
    .hdr_ready  (hdr_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .upd_valid  (upd_valid),
    .upd_data   (upd_data),
    .upd_credit (upd_credit),
    .upd_ready  (upd_ready),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .mon_alarm  (mon_alarm),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (24'd0),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  // CYCLE COUNT AND FAILURES
  int cycle = 0;
  int failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    failures++;
    $display("FAIL at cycle %0d: %s", cycle, what);
  endtask

  // CREDITS OF THE UPDATE LINK
  int credits = 0;
  int credits_returned = 0;

  always @(posedge clk) begin
    if (!upd_ready) begin
      credits <= 0;
    end else begin
      credits <= credits + (upd_credit ? 1 : 0) - (upd_valid ? 1 : 0);
    end
    if (upd_credit) begin
      credits_returned <= credits_returned + 1;
    end
  end

  // RESULT CHECKER
  // While streaming, descriptors are collected and checked against the slot order
  logic streaming = 1'b0;
  logic [127:0] streamed [$];
  int stream_lookups = 0;
  int lookups_before_write = -1;

  always @(posedge clk) begin
    if (streaming && u_dut.req_op == REQ_LOOKUP) begin
      stream_lookups <= stream_lookups + 1;
    end
    if (streaming && u_dut.req_op == REQ_STASH_WRITE) begin
      lookups_before_write <= stream_lookups;
    end
  end

  logic [127:0] expected [$];
  int accepted_at [$];
  int descriptors = 0;
  int worst_latency = 0;

  always @(posedge clk) begin
    if (hdr_valid && hdr_ready) begin
      accepted_at.push_back(cycle);
    end
    if (res_valid && res_ready && streaming) begin
      streamed.push_back(res_data);
    end else if (res_valid && res_ready) begin
      if (expected.size() == 0) begin
        fail("descriptor with none expected");
      end else begin
        logic [127:0] want;
        int latency;
        want = expected.pop_front();
        latency = cycle - accepted_at.pop_front();
        descriptors++;
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (res_data !== want) begin
          fail($sformatf("descriptor %h, expected %h", res_data, want));
        end
      end
    end
  end

  // Latency of an isolated lookup, from the accepting edge to the edge that sets res_valid.
  // Both are counted as the pipeline counts its stages, so the edge at which
  // res_valid is first sampled high is one later.
  int first_valid_latency = -1;
  int probe_accept = -1;

  always @(posedge clk) begin
    if (probe_accept >= 0 && res_valid && first_valid_latency < 0) begin
      first_valid_latency = cycle - 1 - probe_accept;
    end
  end

  // STIMULUS HELPERS
  function automatic logic [127:0] command(input logic [2:0] opcode, input logic [4:0] location_a,
                                           input logic [4:0] location_b, input logic [114:0] payload);
    return {opcode, location_a, location_b, payload};
  endfunction

  function automatic logic [114:0] payload_of(input logic [2:0] version, input logic [63:0] key,
                                              input logic [3:0] role, input logic [11:0] vlan,
                                              input logic [19:0] policy, input logic [11:0] key_cache);
    return {version, key, role, vlan, policy, key_cache};
  endfunction

  function automatic logic [4:0] table_location(input int way, input int slot);
    return {2'b00, 2'(way), 1'(slot)};
  endfunction

  task automatic send_command(input logic [127:0] word);
    int waited = 0;
    @(negedge clk);
    while (credits == 0 || !upd_ready) begin
      waited++;
      if (waited > 1000) begin
        fail("no update credit");
        return;
      end
      @(negedge clk);
    end
    upd_valid = 1'b1;
    upd_data = word;
    @(negedge clk);
    upd_valid = 1'b0;
  endtask

  // CAPWAP header, HLEN 2, carrying an 802.3 frame (T = 0) or an 802.11 frame (T = 1)
  function automatic logic [511:0] header(input logic [47:0] mac, input logic [4:0] rid, input logic native);
    logic [7:0] bytes [64];
    logic [511:0] window;
    int mac_offset;
    for (int i = 0; i < 64; i++) begin
      bytes[i] = 8'(i * 7 + 1);
    end
    bytes[0] = 8'h00;
    bytes[1] = {5'd2, rid[4:2]};
    bytes[2] = {rid[1:0], 5'd1, native};
    bytes[3] = 8'h00;
    bytes[6] = 8'h00;
    bytes[7] = 8'h00;
    mac_offset = native ? 18 : 14;
    for (int i = 0; i < 6; i++) begin
      bytes[mac_offset + i] = mac[47 - 8 * i -: 8];
    end
    for (int i = 0; i < 64; i++) begin
      window[511 - 8 * i -: 8] = bytes[i];
    end
    return window;
  endfunction

  function automatic logic [63:0] key_of(input logic [47:0] mac, input logic [10:0] tunnel, input logic [4:0] rid);
    return {mac, tunnel, rid};
  endfunction

  function automatic logic [127:0] hit_descriptor(input int source, input int slot, input logic [114:0] payload,
                                                  input logic [63:0] meta);
    return {1'b1, 3'(source), 1'(slot), payload[114:112], payload[47:0], 8'd0, meta};
  endfunction

  function automatic logic [127:0] miss_descriptor(input logic [63:0] meta);
    return {64'd0, meta};
  endfunction

  task automatic send_header(input logic [511:0] window, input logic [63:0] meta, input logic [127:0] want);
    int waited = 0;
    @(negedge clk);
    expected.push_back(want);
    hdr_valid = 1'b1;
    hdr_data = window;
    hdr_meta = meta;
    @(posedge clk);
    while (!hdr_ready) begin
      waited++;
      if (waited > 1000) begin
        fail("header never accepted");
        break;
      end
      @(posedge clk);
    end
    @(negedge clk);
    hdr_valid = 1'b0;
  endtask

  task automatic lookup(input logic [47:0] mac, input logic [10:0] tunnel, input logic [4:0] rid,
                        input logic [127:0] want);
    logic [63:0] meta;
    meta = {want[63:11], tunnel};
    send_header(header(mac, rid, 1'b0), meta, {want[127:64], meta});
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    while (expected.size() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d descriptors missing", expected.size()));
      expected.delete();
      accepted_at.delete();
    end
  endtask

  // APB
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] data, output logic error);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (!apb_pready && waited < 100) begin
      waited++;
      @(posedge pclk);
    end
    if (!apb_pready) begin
      fail($sformatf("APB access to %h never completed", address));
    end
    data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error || data !== want) begin
      fail($sformatf("APB read %h gave %h error %b, expected %h", address, data, error, want));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic error;
    apb_access(1'b1, address, value, data, error);
    if (error) begin
      fail($sformatf("APB write %h gave an error", address));
    end
  endtask

  // ENCODER CHECK
  // Syndrome and overall parity of the top's encoder output must both be zero
  logic [ENTRY_BITS-1:0] probe_entry;
  logic [WORD_BITS-1:0] probe_word;

  clt_ecc_encode u_probe_encode (
    .entry   (probe_entry),
    .codeword(probe_word)
  );

  function automatic logic [6:0] syndrome(input logic [WORD_BITS-1:0] word);
    logic [6:0] result;
    int position;
    result = '0;
    position = 2;
    for (int k = 0; k < ENTRY_BITS; k++) begin
      position++;
      if ((position & (position - 1)) == 0) begin
        position++;
      end
      if (word[k]) begin
        result = result ^ 7'(position);
      end
    end
    for (int j = 0; j < 7; j++) begin
      if (word[ENTRY_BITS + j]) begin
        result = result ^ 7'(1 << j);
      end
    end
    return result;
  endfunction

  task automatic check_encoder();
    for (int i = 0; i < 200; i++) begin
      probe_entry = (i == 0) ? '0 : ENTRY_BITS'({$urandom, $urandom, $urandom, $urandom});
      #1;
      if (syndrome(probe_word) != 7'd0 || (^probe_word) != 1'b0) begin
        fail($sformatf("codeword %h of entry %h is not a codeword", probe_word, probe_entry));
      end
      if (i == 0 && probe_word != '0) begin
        fail("zero entry does not give the zero codeword");
      end
    end
  endtask

  // TEST SEQUENCE
  localparam logic [47:0] MAC_A = 48'h0011_2233_4455;
  localparam logic [47:0] MAC_B = 48'h02AB_CDEF_0102;
  localparam logic [47:0] MAC_C = 48'h0A0B_0C0D_0E0F;
  localparam logic [47:0] MAC_D = 48'h1C1D_1E1F_2021;
  localparam logic [47:0] MAC_F = 48'h2A2B_2C2D_2E2F;
  localparam logic [47:0] MAC_E = 48'h3A3B_3C3D_3E3F;
  localparam logic [10:0] TUNNEL = 11'h2A5;
  localparam logic [4:0] RID = 5'd9;

  logic [114:0] entry_a;
  logic [114:0] entry_b;
  logic [114:0] entry_c;
  logic [114:0] entry_d;
  logic [114:0] entry_e;
  logic [31:0] read_value;
  logic read_error;
  int lookups = 0;
  int hits = 0;
  int stash_hits = 0;
  int rejected = 0;
  int init_cycle = 0;
  logic [31:0] id_expected = ID_VALUE;

  initial begin
    // +id=HEX replaces the expected ID, so that a run can be made to fail on purpose
    void'($value$plusargs("id=%h", id_expected));
    entry_a = payload_of(3'd2, key_of(MAC_A, TUNNEL, RID), 4'd5, 12'h123, 20'hABCDE, 12'h456);
    entry_b = payload_of(3'd6, key_of(MAC_B, TUNNEL, RID), 4'd9, 12'h0FE, 20'h13579, 12'h9AB);
    entry_c = payload_of(3'd0, key_of(MAC_C, TUNNEL, RID), 4'd1, 12'h001, 20'h00042, 12'h777);
    entry_d = payload_of(3'd5, key_of(MAC_D, TUNNEL, RID), 4'd2, 12'h222, 20'h22222, 12'h222);
    entry_e = payload_of(3'd7, key_of(MAC_E, TUNNEL, RID), 4'd3, 12'h333, 20'h33333, 12'h333);

    check_encoder();

    // Reset both domains, then wait for the ways to clear their SRAMs
    repeat (60) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    apb_expect(12'h000, id_expected);
    while (!hdr_ready && cycle < 2000) begin
      @(posedge clk);
    end
    init_cycle = cycle;
    if (!hdr_ready) begin
      fail("init never finished");
    end
    if (credits_returned != 16) begin
      fail($sformatf("%0d initial credits, expected 16", credits_returned));
    end
    repeat (3) @(posedge pclk);
    apb_expect(12'h004, 32'h1);

    // Miss on an empty table
    lookup(MAC_A, TUNNEL, RID, miss_descriptor(64'h1111_0000_0000_0000));
    lookups++;
    drain(100);

    // ADD, then a hit in way 1 slot 0, and the isolated latency
    send_command(command(CMD_ADD, table_location(1, 0), 5'd0, entry_a));
    repeat (20) @(posedge clk);
    @(negedge clk);
    fork
      lookup(MAC_A, TUNNEL, RID, hit_descriptor(1, 0, entry_a, 64'h2222_0000_0000_0000));
      begin
        @(posedge clk);
        while (!(hdr_valid && hdr_ready)) begin
          @(posedge clk);
        end
        probe_accept = cycle;
      end
    join
    lookups++;
    hits++;
    drain(100);
    if (first_valid_latency != LATENCY) begin
      fail($sformatf("latency %0d, expected %0d", first_valid_latency, LATENCY));
    end

    // MOVE to way 3 slot 1 bumps the version, lookups back to back around it
    send_command(command(CMD_MOVE, table_location(1, 0), table_location(3, 1), entry_a));
    repeat (20) @(posedge clk);
    entry_a[114:112] = 3'd3;
    lookup(MAC_A, TUNNEL, RID, hit_descriptor(3, 1, entry_a, 64'h3333_0000_0000_0000));
    lookups++;
    hits++;
    drain(100);

    // Stash add and lookup
    send_command(command(CMD_STASH_ADD, 5'd5, 5'd0, entry_b));
    repeat (20) @(posedge clk);
    lookup(MAC_B, TUNNEL, RID, hit_descriptor(4, 0, entry_b, 64'h4444_0000_0000_0000));
    lookups++;
    hits++;
    stash_hits++;
    drain(100);

    // Move from the table to the stash: the stash copy is newer
    send_command(command(CMD_MOVE_TO_STASH, table_location(3, 1), 5'd2, entry_a));
    repeat (20) @(posedge clk);
    entry_a[114:112] = 3'd4;
    lookup(MAC_A, TUNNEL, RID, hit_descriptor(4, 0, entry_a, 64'h5555_0000_0000_0000));
    lookups++;
    hits++;
    stash_hits++;
    drain(100);

    // Rejected commands: a MOVE to its own location, a reserved opcode, a table location
    // beyond way 3, and a stash index beyond the stash where the 5-bit field allows one
    send_command(command(CMD_MOVE, table_location(2, 0), table_location(2, 0), entry_c));
    send_command(command(3'd0, 5'd0, 5'd0, entry_c));
    send_command(command(CMD_ADD, 5'd8, 5'd0, entry_c));
    rejected = 3;
    if (STASH_DEPTH < 32) begin
      send_command(command(CMD_STASH_ADD, 5'(STASH_DEPTH), 5'd0, entry_c));
      rejected++;
    end
    repeat (20) @(posedge clk);
    lookup(MAC_C, TUNNEL, RID, miss_descriptor(64'h6666_0000_0000_0000));
    lookups++;
    drain(100);

    // One injected bit error: the entry reads back corrected
    apb_write(12'h014, 32'h0000_0085);
    apb_expect(12'h014, 32'h0000_0085);
    repeat (40) @(posedge clk);
    send_command(command(CMD_ADD, table_location(0, 1), 5'd0, entry_c));
    repeat (20) @(posedge clk);
    lookup(MAC_C, TUNNEL, RID, hit_descriptor(0, 1, entry_c, 64'h7777_0000_0000_0000) | (128'd1 << 71));
    lookups++;
    hits++;
    drain(100);
    apb_write(12'h014, 32'h0);

    // Unparseable header: wrong preamble
    send_header(header(MAC_A, RID, 1'b0) | (512'hFF << 504), 64'h8888_0000_0000_0000,
                {58'd0, 1'b1, 5'd0, 64'h8888_0000_0000_0000});
    lookups++;
    drain(100);

    // Two copies of a key: the newer wins, versions compared modulo 8
    send_command(command(CMD_ADD, table_location(2, 0), 5'd0, entry_d));
    send_command(command(CMD_STASH_ADD, 5'd7, 5'd0, {3'd4, entry_d[111:48], 4'd15, entry_d[43:0]}));
    send_command(command(CMD_ADD, table_location(1, 1), 5'd0, entry_e));
    send_command(command(CMD_STASH_ADD, 5'(STASH_DEPTH - 1), 5'd0, {3'd0, entry_e[111:0]}));
    repeat (20) @(posedge clk);
    lookup(MAC_D, TUNNEL, RID, hit_descriptor(2, 0, entry_d, 64'hAAAA_0000_0000_0000));
    lookup(MAC_E, TUNNEL, RID, hit_descriptor(4, 0, {3'd0, entry_e[111:0]}, 64'hBBBB_0000_0000_0000));
    lookups += 2;
    hits += 2;
    stash_hits++;
    drain(100);

    // Stash re-add: the newer copy in the higher index wins over the older one
    send_command(command(CMD_STASH_ADD, 5'd2, 5'd0, payload_of(3'd7, key_of(MAC_F, TUNNEL, RID), 4'd3, 12'h333, 20'h33333, 12'h333)));
    send_command(command(CMD_STASH_ADD, 5'd3, 5'd0, payload_of(3'd0, key_of(MAC_F, TUNNEL, RID), 4'd4, 12'h444, 20'h44444, 12'h444)));
    repeat (20) @(posedge clk);
    lookup(MAC_F, TUNNEL, RID, hit_descriptor(4, 0, payload_of(3'd0, key_of(MAC_F, TUNNEL, RID), 4'd4, 12'h444, 20'h44444, 12'h444), 64'hCCCC_0000_0000_0000));
    lookups++;
    hits++;
    stash_hits++;
    drain(100);

    // Lookups back to back while the stash entry that they hit is rewritten:
    // each one sees the entry as it was at its own slot
    streaming = 1'b1;
    fork
      begin
        @(negedge clk);
        hdr_valid = 1'b1;
        hdr_data = header(MAC_B, RID, 1'b0);
        hdr_meta = {53'd0, TUNNEL};
        repeat (12) begin
          @(posedge clk);
          while (!hdr_ready) begin
            @(posedge clk);
          end
        end
        @(negedge clk);
        hdr_valid = 1'b0;
      end
      begin
        repeat (3) @(posedge clk);
        send_command(command(CMD_STASH_ADD, 5'd5, 5'd0, {3'd1, entry_b[111:48], 4'd7, entry_b[43:0]}));
      end
    join
    repeat (40) @(posedge clk);
    streaming = 1'b0;
    if (streamed.size() != 12 || lookups_before_write < 1 || lookups_before_write > 11) begin
      fail($sformatf("stream gave %0d descriptors, write after %0d lookups", streamed.size(), lookups_before_write));
    end
    for (int i = 0; i < streamed.size(); i++) begin
      logic [114:0] seen;
      seen = (i < lookups_before_write) ? entry_b : {3'd1, entry_b[111:48], 4'd7, entry_b[43:0]};
      if (streamed[i] !== hit_descriptor(4, 0, seen, {53'd0, TUNNEL})) begin
        fail($sformatf("streamed lookup %0d gave %h", i, streamed[i]));
      end
    end
    accepted_at.delete();
    lookups += 12;
    hits += 12;
    stash_hits += 12;

    // Counters over APB
    repeat (10) @(posedge clk);
    apb_expect(12'h040, 32'(lookups));
    apb_expect(12'h044, 32'(hits));
    apb_expect(12'h048, 32'(stash_hits));
    apb_expect(12'h04C, 32'd1);
    apb_expect(12'h050, 32'd0);
    apb_expect(12'h054, 32'd12);
    apb_expect(12'h058, 32'(rejected));
    if (credits_returned != 16 + 12 + rejected) begin
      fail($sformatf("%0d credits returned, expected %0d", credits_returned, 16 + 12 + rejected));
    end

    // Core reset alone: counter reads end in an error, then work again
    rst_n = 1'b0;
    repeat (50) @(posedge clk);
    apb_access(1'b0, 12'h040, 32'd0, read_value, read_error);
    if (!read_error || read_value != 32'd0) begin
      fail("counter read during core reset did not give an error");
    end
    if (upd_ready || res_valid || hdr_ready) begin
      fail("link open during core reset");
    end
    rst_n = 1'b1;
    repeat (400) @(posedge clk);
    apb_expect(12'h040, 32'd0);
    apb_expect(12'h004, 32'h1);

    // The stash was cleared by the reset
    lookup(MAC_B, TUNNEL, RID, miss_descriptor(64'h9999_0000_0000_0000));
    drain(100);

    $display("init done at cycle %0d, isolated latency %0d, worst accept-to-pop %0d, %0d descriptors",
             init_cycle, first_valid_latency, worst_latency, descriptors);
    if (failures == 0) begin
      $display("PASS clt_top_tb");
    end else begin
      $display("FAIL clt_top_tb: %0d failures", failures);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL clt_top_tb: timeout");
    $fatal(1);
  end

endmodule
