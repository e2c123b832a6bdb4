// Functional reference model of the client lookup block, applied in stream order.
package clt_model_pkg;

  import clt_pkg::*;

  // DESCRIPTOR FIELDS
  localparam int DESC_HIT = 127;
  localparam int DESC_SLOT = 123;
  localparam int DESC_CORRECTED = 71;
  localparam int DESC_UNCORRECTABLE = 70;
  localparam int DESC_PARSE_ERROR = 69;
  localparam logic [2:0] SOURCE_STASH = 3'd4;

  // APB MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ALARM = 12'h008;
  localparam logic [11:0] REG_MON_CTRL = 12'h00C;
  localparam logic [11:0] REG_MON_STATUS = 12'h010;
  localparam logic [11:0] REG_ECC_INJECT = 12'h014;
  localparam logic [11:0] REG_LOOKUPS = 12'h040;
  localparam logic [11:0] REG_HITS = 12'h044;
  localparam logic [11:0] REG_STASH_HITS = 12'h048;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h04C;
  localparam logic [11:0] REG_ECC_UNCORRECTABLE = 12'h050;
  localparam logic [11:0] REG_CMD_DONE = 12'h054;
  localparam logic [11:0] REG_CMD_REJECTED = 12'h058;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h05C;

  // ID REGISTER
  localparam logic [23:0] ID_CODE = 24'h434C54;          // bits 31:8
  localparam logic [3:0] ID_BASE_REVISION = 4'h5;        // bits 7:4, release 5.0
  localparam logic [3:0] ID_METAL_FIX = 4'h0;            // bits 3:0
  localparam logic [31:0] ID_VALUE = {ID_CODE, ID_BASE_REVISION, ID_METAL_FIX};

  // One write of the stream, as the engine injects it.
  typedef struct packed {
    logic [2:0] kind;          // REQ_TABLE_WRITE, REQ_TABLE_CLEAR, REQ_STASH_WRITE or REQ_STASH_CLEAR
    logic [1:0] way;
    logic slot;
    logic [8:0] bucket;
    logic [4:0] stash_index;
    logic [123:0] word;        // codeword of a table write, entry of a stash write
  } stream_write_t;

  // Parsed header.
  typedef struct packed {
    logic parse_error;
    logic [63:0] key;
  } parsed_header_t;

  // Tables built once, so that encoding and decoding are a few reductions.
  class ecc_tables;
    static logic [6:0][123:0] masks;
    static int position_index[128];
    static bit ready = 0;

    static function void build();
      if (ready) begin
        return;
      end
      masks = syndrome_masks();
      for (int position = 0; position < 128; position++) begin
        position_index[position] = index_of_position(position);
      end
      ready = 1;
    endfunction
  endclass

  // Functions of the model live in a class, so that the simulator keeps each one as a
  // single routine instead of copying it into every caller.
  class model_functions;

    // HASHES

    static function logic [15:0] crc16(input logic [63:0] key, input logic [15:0] poly);
      logic [15:0] crc;
      crc = 16'hFFFF;
      for (int i = 63; i >= 0; i--) begin
        if (crc[15] ^ key[i]) begin
          crc = {crc[14:0], 1'b0} ^ poly;
        end else begin
          crc = {crc[14:0], 1'b0};
        end
      end
      return crc;
    endfunction

    static function logic [15:0] hash_poly(input int way);
      case (way)
        0: return 16'h1021;
        1: return 16'h8005;
        2: return 16'h3D65;
        default: return 16'h8BB7;
      endcase
    endfunction

    static function logic [8:0] bucket_of(input int way, input logic [63:0] key);
      logic [15:0] crc;
      crc = crc16(key, hash_poly(way));
      return crc[8:0];
    endfunction

    // EXTENDED HAMMING CODE

    // Hamming position of codeword bit i: data bits take the non-powers of two from 3,
    // check bit j takes 2**j, and the overall parity takes 0.
    static function int codeword_position(input int index);
      int position;
      int count;
      if (index == 123) begin
        return 0;
      end
      if (index >= 116) begin
        return 1 << (index - 116);
      end
      count = -1;
      position = 2;
      while (count < index) begin
        position++;
        if ((position & (position - 1)) != 0) begin
          count++;
        end
      end
      return position;
    endfunction

    // Masks over the codeword of the bits whose position has bit j set.
    static function logic [6:0][123:0] syndrome_masks();
      logic [6:0][123:0] masks;
      int position;
      masks = '0;
      for (int i = 0; i < 124; i++) begin
        position = codeword_position(i);
        for (int j = 0; j < 7; j++) begin
          masks[j][i] = position[j];
        end
      end
      return masks;
    endfunction

    static function int index_of_position(input int position);
      int index;
      index = -1;
      for (int i = 0; i < 124; i++) begin
        if (index < 0 && codeword_position(i) == position) begin
          index = i;
        end
      end
      return index;
    endfunction


    static function logic [123:0] ecc_encode(input logic [115:0] entry);
      logic [123:0] word;
      ecc_tables::build();
      word = {8'h00, entry};
      for (int j = 0; j < 7; j++) begin
        word[116 + j] = ^(word & ecc_tables::masks[j]);
      end
      word[123] = ^word[122:0];
      return word;
    endfunction

    // Corrects a codeword; returns the entry as the reader sees it.
    static function logic [115:0] ecc_decode(input logic [123:0] word, output logic corrected,
                                                output logic uncorrectable);
      logic [6:0] syndrome;
      logic parity;
      logic [123:0] fixed;
      ecc_tables::build();
      for (int j = 0; j < 7; j++) begin
        syndrome[j] = ^(word & ecc_tables::masks[j]);
      end
      parity = ^word;
      fixed = word;
      corrected = 1'b0;
      uncorrectable = 1'b0;
      if (parity) begin
        corrected = 1'b1;
        if (ecc_tables::position_index[syndrome] >= 0) begin
          fixed[ecc_tables::position_index[syndrome]] = ~fixed[ecc_tables::position_index[syndrome]];
        end
      end else if (syndrome != 0) begin
        uncorrectable = 1'b1;
      end
      return fixed[115:0];
    endfunction

    // HEADER PARSING

    static function logic [7:0] window_byte(input logic [511:0] window, input int index);
      return window[511 - 8 * index -: 8];
    endfunction

    static function parsed_header_t parse_header(input logic [511:0] window, input logic [63:0] meta);
      parsed_header_t parsed;
      logic [4:0] hlen;
      logic [4:0] rid;
      logic [4:0] wbid;
      logic t_bit;
      logic f_bit;
      logic k_bit;
      logic [12:0] offset;
      int payload;
      int mac_start;
      logic [47:0] mac;
      logic [7:0] byte1;
      logic [7:0] byte2;
      logic [7:0] byte3;
      logic [7:0] byte7;

      byte1 = window_byte(window, 1);
      byte2 = window_byte(window, 2);
      byte3 = window_byte(window, 3);
      byte7 = window_byte(window, 7);
      hlen = byte1[7:3];
      rid = {byte1[2:0], byte2[7:6]};
      wbid = byte2[5:1];
      t_bit = byte2[0];
      f_bit = byte3[7];
      k_bit = byte3[3];
      offset = {window_byte(window, 6), byte7[7:3]};
      payload = 4 * hlen;
      mac_start = t_bit ? payload + 10 : payload + 6;

      parsed.parse_error = 1'b0;
      if (window_byte(window, 0) != 8'h00) parsed.parse_error = 1'b1;
      if (wbid != 5'd1) parsed.parse_error = 1'b1;
      if (hlen < 2) parsed.parse_error = 1'b1;
      if (k_bit) parsed.parse_error = 1'b1;
      if (f_bit && offset != 0) parsed.parse_error = 1'b1;
      if (mac_start + 6 > 64) parsed.parse_error = 1'b1;

      mac = '0;
      if (mac_start + 6 <= 64) begin
        for (int i = 0; i < 6; i++) begin
          mac[47 - 8 * i -: 8] = window_byte(window, mac_start + i);
        end
      end
      parsed.key = {mac, meta[10:0], rid};
      return parsed;
    endfunction

    // Window holding a parseable header for the key, with its payload placed by hlen and t_bit.
    static function logic [511:0] build_header(input logic [63:0] key, input logic [4:0] hlen,
                                                  input logic t_bit, input logic [511:0] filler);
      logic [511:0] window;
      int mac_start;
      window = filler;
      window[511 -: 8] = 8'h00;
      window[503 -: 8] = {hlen, key[4:2]};
      window[495 -: 8] = {key[1:0], 5'd1, t_bit};
      window[487 -: 8] = window[487 -: 8] & 8'h77;
      mac_start = 4 * hlen + (t_bit ? 10 : 6);

      // MAC bytes past byte 63 are dropped. A negative part-select base wraps in some
      // simulators and would overwrite the first bytes of the header.
      for (int i = 0; i < 6; i++) begin
        if (mac_start + i < 64) window[511 - 8 * (mac_start + i) -: 8] = key[63 - 8 * i -: 8];
      end
      return window;
    endfunction

    // LOOKUP AND MERGE

    static function bit version_newer(input logic [2:0] a, input logic [2:0] b);
      logic [2:0] difference;
      difference = a - b;
      return difference inside {3'd1, 3'd2, 3'd3};
    endfunction

    // Descriptor from the eight words of the key's buckets (way N slot S at 2N + S) and the stash.
    static function logic [127:0] merge_lookup(input logic [63:0] key, input logic [63:0] meta,
                                                  input logic [7:0][123:0] words,
                                                  input logic [STASH_DEPTH-1:0][115:0] stash);
      logic [127:0] descriptor;
      logic [115:0] entry;
      logic [115:0] best;
      logic found;
      logic [2:0] best_source;
      logic best_slot;
      logic any_corrected;
      logic any_uncorrectable;
      logic corrected;
      logic uncorrectable;
      logic [3:0][115:0] way_entry;
      logic [3:0] way_hit;
      logic [3:0] way_slot;
      logic stash_hit;
      logic [115:0] stash_entry;

      any_corrected = 1'b0;
      any_uncorrectable = 1'b0;
      way_hit = '0;
      way_slot = '0;
      way_entry = '0;

      // Ways, newer slot first
      for (int way = 0; way < 4; way++) begin
        for (int slot = 0; slot < 2; slot++) begin
          entry = ecc_decode(words[2 * way + slot], corrected, uncorrectable);
          any_corrected |= corrected;
          any_uncorrectable |= uncorrectable;
          if (!uncorrectable && entry[VALID_BIT] && entry[KEY_HI:KEY_LO] == key) begin
            if (!way_hit[way] || version_newer(entry[VERSION_HI:VERSION_LO],
                                               way_entry[way][VERSION_HI:VERSION_LO])) begin
              way_hit[way] = 1'b1;
              way_slot[way] = slot[0];
              way_entry[way] = entry;
            end
          end
        end
      end

      // Merge in fixed order
      found = 1'b0;
      best = '0;
      best_source = '0;
      best_slot = 1'b0;
      for (int way = 0; way < 4; way++) begin
        if (way_hit[way] && (!found || version_newer(way_entry[way][VERSION_HI:VERSION_LO],
                                                     best[VERSION_HI:VERSION_LO]))) begin
          found = 1'b1;
          best = way_entry[way];
          best_source = way[2:0];
          best_slot = way_slot[way];
        end
      end
      // Stash hits reduced in pairs of neighbouring indexes, then pairs of
      // those results: the upper one is taken when it hits and the lower one
      // misses or is older.
      begin
        bit pair_hit [64];
        logic [115:0] pair_entry [64];
        int count;
        count = 1;
        while (count < STASH_DEPTH) count = count * 2;
        for (int index = 0; index < count; index++) begin
          pair_hit[index] = (index < STASH_DEPTH) && stash[index % STASH_DEPTH][VALID_BIT] && (stash[index % STASH_DEPTH][KEY_HI:KEY_LO] == key);
          pair_entry[index] = stash[index % STASH_DEPTH];
        end
        while (count > 1) begin
          for (int pair = 0; pair < count / 2; pair++) begin
            bit upper;
            upper = pair_hit[2 * pair + 1] && (!pair_hit[2 * pair] || version_newer(pair_entry[2 * pair + 1][VERSION_HI:VERSION_LO], pair_entry[2 * pair][VERSION_HI:VERSION_LO]));
            pair_hit[pair] = pair_hit[2 * pair] || pair_hit[2 * pair + 1];
            pair_entry[pair] = upper ? pair_entry[2 * pair + 1] : pair_entry[2 * pair];
          end
          count = count / 2;
        end
        stash_hit = pair_hit[0];
        stash_entry = pair_hit[0] ? pair_entry[0] : '0;
      end
      if (stash_hit && (!found || version_newer(stash_entry[VERSION_HI:VERSION_LO], best[VERSION_HI:VERSION_LO]))) begin
        found = 1'b1;
        best = stash_entry;
        best_source = SOURCE_STASH;
        best_slot = 1'b0;
      end

      descriptor = '0;
      descriptor[63:0] = meta;
      descriptor[DESC_CORRECTED] = any_corrected;
      descriptor[DESC_UNCORRECTABLE] = any_uncorrectable;
      if (found) begin
        descriptor[127] = 1'b1;
        descriptor[126:124] = best_source;
        descriptor[123] = best_slot;
        descriptor[122:120] = best[VERSION_HI:VERSION_LO];
        descriptor[119:116] = best[ROLE_HI:ROLE_LO];
        descriptor[115:104] = best[VLAN_HI:VLAN_LO];
        descriptor[103:84] = best[POLICY_HI:POLICY_LO];
        descriptor[83:72] = best[KCI_HI:KCI_LO];
      end
      return descriptor;
    endfunction

    static function logic [127:0] parse_error_descriptor(input logic [63:0] meta);
      logic [127:0] descriptor;
      descriptor = '0;
      descriptor[DESC_PARSE_ERROR] = 1'b1;
      descriptor[63:0] = meta;
      return descriptor;
    endfunction

    // COMMANDS

    static function logic [127:0] make_command(input logic [2:0] opcode, input logic [4:0] location_a,
                                                  input logic [4:0] location_b, input logic [114:0] entry);
      return {opcode, location_a, location_b, entry};
    endfunction

    static function logic [4:0] table_location(input int way, input int slot);
      return {2'b00, way[1:0], slot[0]};
    endfunction

    static function bit table_location_bad(input logic [4:0] location);
      return location[4:3] != 2'b00;
    endfunction

    static function bit stash_location_bad(input logic [4:0] location);
      return int'(location) >= STASH_DEPTH;
    endfunction

    static function bit command_rejected(input logic [127:0] command);
      logic [2:0] opcode;
      logic [4:0] location_a;
      logic [4:0] location_b;
      opcode = command[127:125];
      location_a = command[124:120];
      location_b = command[119:115];
      case (opcode)
        3'd0: return 1;
        CMD_ADD, CMD_DELETE: return table_location_bad(location_a);
        CMD_MOVE: return table_location_bad(location_a) || table_location_bad(location_b) || location_a == location_b;
        CMD_STASH_ADD, CMD_STASH_DELETE: return stash_location_bad(location_a);
        CMD_MOVE_TO_STASH: return table_location_bad(location_a) || stash_location_bad(location_b);
        default: return stash_location_bad(location_a) || table_location_bad(location_b);
      endcase
    endfunction

    // Flips the enabled bits of ECC_INJECT in a table write's codeword. Equal positions flip
    // their bit once, and positions 124 to 127 fall outside the codeword.
    static function logic [123:0] inject_errors(input logic [123:0] word, input logic [15:0] inject);
      logic [127:0] wide;
      wide = {4'h0, word};
      if (inject[7]) wide[inject[6:0]] = ~wide[inject[6:0]];
      if (inject[15] && !(inject[7] && inject[14:8] == inject[6:0])) wide[inject[14:8]] = ~wide[inject[14:8]];
      return wide[123:0];
    endfunction

    static function stream_write_t table_write(input logic [4:0] location, input logic [115:0] entry,
                                                  input logic [15:0] inject);
      stream_write_t write;
      write = '0;
      write.kind = REQ_TABLE_WRITE;
      write.way = location[2:1];
      write.slot = location[0];
      write.bucket = bucket_of(location[2:1], entry[KEY_HI:KEY_LO]);
      write.word = inject_errors(ecc_encode(entry), inject);
      return write;
    endfunction

    static function stream_write_t table_clear(input logic [4:0] location, input logic [63:0] key);
      stream_write_t write;
      write = '0;
      write.kind = REQ_TABLE_CLEAR;
      write.way = location[2:1];
      write.slot = location[0];
      write.bucket = bucket_of(location[2:1], key);
      return write;
    endfunction

    static function stream_write_t stash_write(input logic [4:0] index, input logic [115:0] entry);
      stream_write_t write;
      write = '0;
      write.kind = REQ_STASH_WRITE;
      write.stash_index = index;
      write.word = {8'h00, entry};
      return write;
    endfunction

    static function stream_write_t stash_clear(input logic [4:0] index);
      stream_write_t write;
      write = '0;
      write.kind = REQ_STASH_CLEAR;
      write.stash_index = index;
      return write;
    endfunction

    // Slots that an accepted command takes, in stream order; count is 0 for a rejected one.
    static function int command_writes(input logic [127:0] command, input logic [15:0] inject,
                                          output stream_write_t first, output stream_write_t second);
      logic [2:0] opcode;
      logic [4:0] location_a;
      logic [4:0] location_b;
      logic [115:0] entry;
      logic [115:0] moved;
      logic [63:0] key;

      opcode = command[127:125];
      location_a = command[124:120];
      location_b = command[119:115];
      entry = {1'b1, command[114:0]};
      moved = entry;
      moved[VERSION_HI:VERSION_LO] = entry[VERSION_HI:VERSION_LO] + 3'd1;
      key = entry[KEY_HI:KEY_LO];
      first = '0;
      second = '0;
      if (command_rejected(command)) begin
        return 0;
      end
      case (opcode)
        CMD_ADD: begin
          first = table_write(location_a, entry, inject);
          return 1;
        end
        CMD_DELETE: begin
          first = table_clear(location_a, key);
          return 1;
        end
        CMD_MOVE: begin
          first = table_write(location_b, moved, inject);
          second = table_clear(location_a, key);
          return 2;
        end
        CMD_STASH_ADD: begin
          first = stash_write(location_a, entry);
          return 1;
        end
        CMD_STASH_DELETE: begin
          first = stash_clear(location_a);
          return 1;
        end
        CMD_MOVE_TO_STASH: begin
          first = stash_write(location_b, moved);
          second = table_clear(location_a, key);
          return 2;
        end
        default: begin
          first = table_write(location_b, moved, inject);
          second = stash_clear(location_a);
          return 2;
        end
      endcase
    endfunction

  endclass

  // Package-level names of the functions above, so that callers stay short.
  function automatic logic [15:0] crc16(input logic [63:0] key, input logic [15:0] poly);
    return model_functions::crc16(key, poly);
  endfunction

  function automatic logic [15:0] hash_poly(input int way);
    return model_functions::hash_poly(way);
  endfunction

  function automatic logic [8:0] bucket_of(input int way, input logic [63:0] key);
    return model_functions::bucket_of(way, key);
  endfunction

  function automatic int codeword_position(input int index);
    return model_functions::codeword_position(index);
  endfunction

  function automatic logic [6:0][123:0] syndrome_masks();
    return model_functions::syndrome_masks();
  endfunction

  function automatic int index_of_position(input int position);
    return model_functions::index_of_position(position);
  endfunction

  function automatic logic [123:0] ecc_encode(input logic [115:0] entry);
    return model_functions::ecc_encode(entry);
  endfunction

  function automatic logic [115:0] ecc_decode(input logic [123:0] word, output logic corrected, output logic uncorrectable);
    return model_functions::ecc_decode(word, corrected, uncorrectable);
  endfunction

  function automatic logic [7:0] window_byte(input logic [511:0] window, input int index);
    return model_functions::window_byte(window, index);
  endfunction

  function automatic parsed_header_t parse_header(input logic [511:0] window, input logic [63:0] meta);
    return model_functions::parse_header(window, meta);
  endfunction

  function automatic logic [511:0] build_header(input logic [63:0] key, input logic [4:0] hlen, input logic t_bit, input logic [511:0] filler);
    return model_functions::build_header(key, hlen, t_bit, filler);
  endfunction

  function automatic bit version_newer(input logic [2:0] a, input logic [2:0] b);
    return model_functions::version_newer(a, b);
  endfunction

  function automatic logic [127:0] merge_lookup(input logic [63:0] key, input logic [63:0] meta, input logic [7:0][123:0] words, input logic [STASH_DEPTH-1:0][115:0] stash);
    return model_functions::merge_lookup(key, meta, words, stash);
  endfunction

  function automatic logic [127:0] parse_error_descriptor(input logic [63:0] meta);
    return model_functions::parse_error_descriptor(meta);
  endfunction

  function automatic logic [127:0] make_command(input logic [2:0] opcode, input logic [4:0] location_a, input logic [4:0] location_b, input logic [114:0] entry);
    return model_functions::make_command(opcode, location_a, location_b, entry);
  endfunction

  function automatic logic [4:0] table_location(input int way, input int slot);
    return model_functions::table_location(way, slot);
  endfunction

  function automatic bit table_location_bad(input logic [4:0] location);
    return model_functions::table_location_bad(location);
  endfunction

  function automatic bit stash_location_bad(input logic [4:0] location);
    return model_functions::stash_location_bad(location);
  endfunction

  function automatic bit command_rejected(input logic [127:0] command);
    return model_functions::command_rejected(command);
  endfunction

  function automatic logic [123:0] inject_errors(input logic [123:0] word, input logic [15:0] inject);
    return model_functions::inject_errors(word, inject);
  endfunction

  function automatic stream_write_t table_write(input logic [4:0] location, input logic [115:0] entry, input logic [15:0] inject);
    return model_functions::table_write(location, entry, inject);
  endfunction

  function automatic stream_write_t table_clear(input logic [4:0] location, input logic [63:0] key);
    return model_functions::table_clear(location, key);
  endfunction

  function automatic stream_write_t stash_write(input logic [4:0] index, input logic [115:0] entry);
    return model_functions::stash_write(index, entry);
  endfunction

  function automatic stream_write_t stash_clear(input logic [4:0] index);
    return model_functions::stash_clear(index);
  endfunction

  function automatic int command_writes(input logic [127:0] command, input logic [15:0] inject, output stream_write_t first, output stream_write_t second);
    return model_functions::command_writes(command, inject, first, second);
  endfunction


  // TABLE, STASH AND COUNTERS

  class clt_model;
    logic [123:0] words [4][512][2];
    logic [STASH_DEPTH-1:0][115:0] stash;
    logic [15:0] inject;
    int unsigned lookups;
    int unsigned hits;
    int unsigned stash_hits;
    int unsigned ecc_corrected;
    int unsigned ecc_uncorrectable;
    int unsigned cmd_done;
    int unsigned cmd_rejected;

    function new();
      inject = '0;
      core_reset();
    endfunction

    // Core reset: the ways clear their SRAMs, and the stash and counters clear.
    function void core_reset();
      for (int way = 0; way < 4; way++) begin
        for (int bucket = 0; bucket < 512; bucket++) begin
          words[way][bucket][0] = '0;
          words[way][bucket][1] = '0;
        end
      end
      stash = '0;
      lookups = 0;
      hits = 0;
      stash_hits = 0;
      ecc_corrected = 0;
      ecc_uncorrectable = 0;
      cmd_done = 0;
      cmd_rejected = 0;
    endfunction

    function void apply_write(input stream_write_t write);
      case (write.kind)
        REQ_TABLE_WRITE: words[write.way][write.bucket][write.slot] = write.word;
        REQ_TABLE_CLEAR: words[write.way][write.bucket][write.slot] = '0;
        REQ_STASH_WRITE: stash[write.stash_index] = write.word[115:0];
        REQ_STASH_CLEAR: stash[write.stash_index] = '0;
        default: ;
      endcase
    endfunction

    function void apply_command(input logic [127:0] command);
      stream_write_t first;
      stream_write_t second;
      int count;
      count = command_writes(command, inject, first, second);
      if (count == 0) begin
        cmd_rejected++;
        return;
      end
      apply_write(first);
      if (count == 2) begin
        apply_write(second);
      end
      cmd_done++;
    endfunction

    // Eight words of the key's buckets, way N slot S at 2N + S.
    function logic [7:0][123:0] bucket_words(input logic [63:0] key);
      logic [7:0][123:0] view;
      logic [8:0] bucket;
      for (int way = 0; way < 4; way++) begin
        bucket = bucket_of(way, key);
        view[2 * way] = words[way][bucket][0];
        view[2 * way + 1] = words[way][bucket][1];
      end
      return view;
    endfunction

    function logic [127:0] lookup(input logic [511:0] window, input logic [63:0] meta);
      parsed_header_t parsed;
      parsed = parse_header(window, meta);
      if (parsed.parse_error) begin
        return parse_error_descriptor(meta);
      end
      return merge_lookup(parsed.key, meta, bucket_words(parsed.key), stash);
    endfunction

    function void count_descriptor(input logic [127:0] descriptor);
      lookups++;
      if (descriptor[DESC_HIT]) hits++;
      if (descriptor[DESC_HIT] && descriptor[126:124] == SOURCE_STASH) stash_hits++;
      if (descriptor[DESC_CORRECTED]) ecc_corrected++;
      if (descriptor[DESC_UNCORRECTABLE]) ecc_uncorrectable++;
    endfunction

    // Bit i of a COUNTER_CLEAR write names the counter at REG_LOOKUPS + 4i.
    function void clear_counters(input logic [6:0] mask);
      if (mask[0]) lookups = 0;
      if (mask[1]) hits = 0;
      if (mask[2]) stash_hits = 0;
      if (mask[3]) ecc_corrected = 0;
      if (mask[4]) ecc_uncorrectable = 0;
      if (mask[5]) cmd_done = 0;
      if (mask[6]) cmd_rejected = 0;
    endfunction

    function int unsigned counter_value(input logic [11:0] address);
      case (address)
        REG_LOOKUPS: return lookups;
        REG_HITS: return hits;
        REG_STASH_HITS: return stash_hits;
        REG_ECC_CORRECTED: return ecc_corrected;
        REG_ECC_UNCORRECTABLE: return ecc_uncorrectable;
        REG_CMD_DONE: return cmd_done;
        REG_CMD_REJECTED: return cmd_rejected;
        REG_COUNTER_CLEAR: return 0;
        default: return 0;
      endcase
    endfunction
  endclass

  // Lookup of one key against the table plus a list of commands not yet known to have
  // taken effect: option k is the result after the first k of them.
  class lookup_view;
    logic [63:0] key;
    logic [63:0] meta;
    logic [3:0][8:0] buckets;
    logic [7:0][123:0] view_words;
    logic [STASH_DEPTH-1:0][115:0] view_stash;

    function new(input clt_model model, input logic [63:0] lookup_key, input logic [63:0] lookup_meta);
      key = lookup_key;
      meta = lookup_meta;
      for (int way = 0; way < 4; way++) begin
        buckets[way] = bucket_of(way, key);
      end
      view_words = model.bucket_words(key);
      view_stash = model.stash;
    endfunction

    // Returns 1 when the write changed what this key sees.
    function bit apply_write(input stream_write_t write);
      logic [123:0] previous;
      int index;
      case (write.kind)
        REQ_TABLE_WRITE, REQ_TABLE_CLEAR: begin
          if (write.bucket != buckets[write.way]) begin
            return 0;
          end
          index = 2 * write.way + write.slot;
          previous = view_words[index];
          view_words[index] = write.kind == REQ_TABLE_WRITE ? write.word : '0;
          return previous != view_words[index];
        end
        REQ_STASH_WRITE, REQ_STASH_CLEAR: begin
          previous = {8'h00, view_stash[write.stash_index]};
          view_stash[write.stash_index] = write.kind == REQ_STASH_WRITE ? write.word[115:0] : '0;
          return previous[115:0] != view_stash[write.stash_index];
        end
        default: return 0;
      endcase
    endfunction

    function bit apply_command(input logic [127:0] command, input logic [15:0] inject);
      stream_write_t first;
      stream_write_t second;
      int count;
      bit changed;
      count = command_writes(command, inject, first, second);
      changed = 0;
      if (count >= 1) changed |= apply_write(first);
      if (count == 2) changed |= apply_write(second);
      return changed;
    endfunction

    function logic [127:0] result();
      return merge_lookup(key, meta, view_words, view_stash);
    endfunction
  endclass

endpackage
