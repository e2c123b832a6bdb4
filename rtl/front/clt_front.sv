// Front partition: CAPWAP parse, tunnel strip, key, four hashes and write injection.
module clt_front
  import clt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   scan_en,       // reaches the scan flops when chains are stitched
  input  logic [3:0]             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]             scan_out,

  // HEADER LINK
  input  logic                   hdr_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [511:0]           hdr_data,      // fragment ID, bytes 8 to 13 and most flags unused
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0]            hdr_meta,
  output logic                   hdr_ready,

  // INJECTED WRITES AND CREDITS
  input  logic                   inj_valid,
  input  logic [2:0]             inj_op,
  input  logic [LOC_BITS-1:0]    inj_loc,
  input  logic [WORD_BITS-1:0]   inj_word,
  input  logic [15:0]            inj_flip,      // ECC_INJECT positions, for table writes only
  input  logic                   credit_return,
  input  logic                   init_done,

  // REQUEST BUS
  output logic [2:0]             req_op,
  output logic [LOC_BITS-1:0]    req_loc,
  output logic [WAYS*BUCKET_BITS-1:0] req_bucket,
  output logic [WORD_BITS-1:0]   req_word,
  output logic [63:0]            req_meta,
  output logic                   req_parse_error
);

  localparam int RESULT_SLOTS = 24;
  localparam int TAIL_BITS = 400;                 // window bytes 14 to 63, the only ones that can hold the MAC
  localparam int LANE_BITS = 80;                  // ten bytes hold either MAC position
  localparam int LANES = 3;

  assign scan_out = '0;

  // PIN REGISTERS
  logic                 rst_n_q;
  logic                 init_done_q;
  logic                 credit_return_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      init_done_q <= 1'b0;
      credit_return_q <= 1'b0;
    end else begin
      init_done_q <= init_done;
      credit_return_q <= credit_return;
    end
  end

  // STAGE 0: HEADER INPUT REGISTER
  logic                    in_accept;
  logic [7:0]              in_preamble;
  logic [4:0]              in_hlen;
  logic [4:0]              in_rid;
  logic [4:0]              in_wbid;
  logic                    in_native;       // T
  logic                    in_fragment;     // F
  logic                    in_keepalive;    // K
  logic [12:0]             in_frag_offset;
  logic [TAIL_BITS-1:0]    in_tail;
  logic [63:0]             in_meta;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      in_accept <= 1'b0;
    end else begin
      in_accept <= hdr_valid && hdr_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_preamble <= hdr_data[511:504];
    in_hlen <= hdr_data[503:499];
    in_rid <= hdr_data[498:494];
    in_wbid <= hdr_data[493:489];
    in_native <= hdr_data[488];
    in_fragment <= hdr_data[487];
    in_keepalive <= hdr_data[483];
    in_frag_offset <= hdr_data[463:451];
    in_tail <= hdr_data[TAIL_BITS-1:0];
    in_meta <= hdr_meta;
  end

  // INJECTED WRITE: PIN REGISTER AND SLOT REGISTER
  // The slot register holds the write for the cycle in which hdr_ready was
  // held low, so that it enters the parse stage in that header's place.
  logic                 inj_valid_q;
  logic [2:0]           inj_op_q;
  logic [LOC_BITS-1:0]  inj_loc_q;
  logic [WORD_BITS-1:0] inj_word_q;
  logic [15:0]          inj_flip_q;
  logic [15:0]          write_flip;
  logic                 write_valid;
  logic [2:0]           write_op;
  logic [LOC_BITS-1:0]  write_loc;
  logic [WORD_BITS-1:0] write_word;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      inj_valid_q <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      inj_valid_q <= inj_valid;
      write_valid <= inj_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    inj_op_q <= inj_op;
    inj_loc_q <= inj_loc;
    inj_word_q <= inj_word;
    inj_flip_q <= inj_flip;
    write_op <= inj_op_q;
    write_loc <= inj_loc_q;
    write_word <= inj_word_q;
    write_flip <= inj_flip_q;
  end

  // CREDITS AND HDR_READY
  // hdr_ready takes rst_n and inj_valid straight from their pins, so that it
  // is already low for the first edge at which the logic is in reset or a
  // write owns the slot.
  logic [4:0] credit_count;
  logic       header_taken;
  logic [5:0] credit_sum;
  logic [4:0] credit_next;

  assign header_taken = hdr_valid && hdr_ready;
  assign credit_sum = 6'(credit_count) + 6'(credit_return_q) - 6'(header_taken);
  assign credit_next = (credit_sum > 6'(RESULT_SLOTS)) ? 5'(RESULT_SLOTS) : credit_sum[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      credit_count <= 5'(RESULT_SLOTS);
      hdr_ready <= 1'b0;
    end else begin
      credit_count <= credit_next;
      hdr_ready <= rst_n && init_done_q && !inj_valid && (credit_next != 5'd0);
    end
  end

  // STAGE 1: PARSE
  logic header_error;
  logic mac_outside;

  // MAC bytes must end inside the window: P + 16 <= 64 (T = 1) or P + 12 <= 64 (T = 0)
  assign mac_outside = in_native ? (in_hlen > 5'd12) : (in_hlen > 5'd13);

  assign header_error = (in_preamble != 8'h00)
                     || (in_wbid != 5'd1)
                     || (in_hlen < 5'd2)
                     || in_keepalive
                     || (in_fragment && (in_frag_offset != 13'd0))
                     || mac_outside;

  logic [2:0]              parse_op;
  logic [LOC_BITS-1:0]     parse_loc;
  logic                    parse_error;
  logic                    parse_native;
  logic [4:0]              parse_rid;
  logic [3:0]              parse_shift;     // MAC offset into the tail in 4-byte words, HLEN - 2
  logic [TAIL_BITS-1:0]    parse_tail;
  logic [63:0]             parse_meta;
  logic [15:0]             parse_flip;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      parse_op <= REQ_IDLE;
    end else if (write_valid) begin
      parse_op <= write_op;
    end else if (in_accept) begin
      parse_op <= REQ_LOOKUP;
    end else begin
      parse_op <= REQ_IDLE;
    end
  end

  // A write rides the tail and metadata lanes unshifted: codeword bits
  // 123:64 in tail bytes 0 to 7 and bits 63:0 in the metadata.
  always_ff @(posedge clk) begin
    parse_loc <= write_valid ? write_loc : '0;
    parse_error <= in_accept && header_error;
    parse_native <= in_native;
    parse_rid <= in_rid;
    parse_shift <= write_valid ? 4'd0 : 4'(in_hlen - 5'd2);
    parse_tail[TAIL_BITS-1 -: 64] <= write_valid ? {4'd0, write_word[123:64]} : in_tail[TAIL_BITS-1 -: 64];
    parse_tail[TAIL_BITS-65:0] <= in_tail[TAIL_BITS-65:0];
    parse_meta <= write_valid ? write_word[63:0] : in_meta;
    parse_flip <= write_valid ? write_flip : 16'd0;
  end

  // STAGE 2: STRIP BY THE LOW TWO BITS OF THE OFFSET
  // 10-byte lanes are kept 16 bytes apart, one for each value of the upper
  // two offset bits. An offset of 12 words or more always fails the MAC check,
  // so it gets no lane. Bytes past the window read as zero.
  logic [TAIL_BITS+63:0] tail_shifted;

  assign tail_shifted = {parse_tail, 64'd0} << (32 * parse_shift[1:0]);

  logic [2:0]             strip_op;
  logic [LOC_BITS-1:0]    strip_loc;
  logic                   strip_error;
  logic                   strip_native;
  logic [4:0]             strip_rid;
  logic [1:0]             strip_shift;
  logic [LANE_BITS-1:0]   strip_lane [LANES];
  logic [63:0]            strip_meta;
  logic [15:0]            strip_flip;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      strip_op <= REQ_IDLE;
    end else begin
      strip_op <= parse_op;
    end
  end

  always_ff @(posedge clk) begin
    strip_loc <= parse_loc;
    strip_error <= parse_error;
    strip_native <= parse_native;
    strip_rid <= parse_rid;
    strip_shift <= parse_shift[3:2];
    strip_meta <= parse_meta;
    strip_flip <= parse_flip;
    for (int lane = 0; lane < LANES; lane++) begin
      strip_lane[lane] <= tail_shifted[TAIL_BITS+63-128*lane -: LANE_BITS];
    end
  end

  // STAGE 3: STRIP BY THE UPPER TWO BITS
  logic [2:0]           align_op;
  logic [LOC_BITS-1:0]  align_loc;
  logic                 align_error;
  logic                 align_native;
  logic [4:0]           align_rid;
  logic [LANE_BITS-1:0] align_window;    // window bytes P + 6 to P + 15
  logic [63:0]          align_meta;
  logic [15:0]          align_flip;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      align_op <= REQ_IDLE;
    end else begin
      align_op <= strip_op;
    end
  end

  always_ff @(posedge clk) begin
    align_loc <= strip_loc;
    align_error <= strip_error;
    align_native <= strip_native;
    align_rid <= strip_rid;
    align_window <= strip_lane[strip_shift[1] ? 2'd2 : {1'b0, strip_shift[0]}];
    align_meta <= strip_meta;
    align_flip <= strip_flip;
  end

  // STAGE 4: KEY
  // The MAC starts at P + 10 (802.11 addr2) or P + 6 (802.3 source), which
  // is byte 4 or byte 0 of the aligned window.
  logic                 align_write;
  logic [47:0]          client_mac;
  logic [KEY_BITS-1:0]  lookup_key;
  logic [WORD_BITS-1:0] align_word;

  assign align_write = (align_op != REQ_IDLE) && (align_op != REQ_LOOKUP);
  assign client_mac = align_native ? align_window[47:0] : align_window[79:32];
  assign lookup_key = {client_mac, align_meta[10:0], align_rid};
  assign align_word = {align_window[75:16], align_meta};

  logic [2:0]           key_op;
  logic [LOC_BITS-1:0]  key_loc;
  logic                 key_error;
  logic [WORD_BITS-1:0] key_word;
  logic [63:0]          key_meta;
  logic [15:0]          key_flip;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      key_op <= REQ_IDLE;
    end else begin
      key_op <= align_op;
    end
  end

  always_ff @(posedge clk) begin
    key_loc <= align_loc;
    key_error <= align_error;
    key_word <= align_write ? align_word : {12'd0, lookup_key, 48'd0};
    key_meta <= align_write ? 64'd0 : align_meta;
    key_flip <= align_flip;
  end

  // STAGE 5: HASHES AND REQUEST REGISTER
  // Injected errors are flipped after the hashes, so that a written entry
  // lands in the bucket of its true key. Positions 124 to 127 flip nothing.
  logic [WAYS*BUCKET_BITS-1:0] bucket;
  logic [WORD_BITS-1:0]        flip_mask;

  always_comb begin
    for (int b = 0; b < WORD_BITS; b++) begin
      flip_mask[b] = (key_flip[7] && (key_flip[6:0] == 7'(b))) || (key_flip[15] && (key_flip[14:8] == 7'(b)));
    end
  end

  clt_front_hash #(.POLY(HASH_POLY0)) u_hash0 (
    .key   (key_word[KEY_HI:KEY_LO]),
    .bucket(bucket[8:0])
  );

  clt_front_hash #(.POLY(HASH_POLY1)) u_hash1 (
    .key   (key_word[KEY_HI:KEY_LO]),
    .bucket(bucket[17:9])
  );

  clt_front_hash #(.POLY(HASH_POLY2)) u_hash2 (
    .key   (key_word[KEY_HI:KEY_LO]),
    .bucket(bucket[26:18])
  );

  clt_front_hash #(.POLY(HASH_POLY3)) u_hash3 (
    .key   (key_word[KEY_HI:KEY_LO]),
    .bucket(bucket[35:27])
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      req_op <= REQ_IDLE;
    end else begin
      req_op <= key_op;
    end
  end

  always_ff @(posedge clk) begin
    req_loc <= key_loc;
    req_bucket <= bucket;
    req_word <= key_word ^ flip_mask;
    req_meta <= key_meta;
    req_parse_error <= key_error;
  end

  // ASSERTIONS
  // Gate-level runs start every flop at random or at 1, so the checks stay
  // off until the first edge at which rst_n_q has reset the logic. The flag is
  // for simulation only and never reaches the netlist.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n_q === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // A write owns its slot, so no header can be accepted behind it
  no_slot_collision: assert property (@(posedge clk) disable iff (!reset_seen || rst_n_q !== 1'b1) !(write_valid && in_accept));
`endif

endmodule
