// One cuckoo way: 512 buckets of two slots in four SRAMs, read, corrected and compared on each lookup.
module clt_way
  import clt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   scan_en,     // scan is stitched in layout
  input  logic [1:0]             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]             scan_out,
  input  logic [1:0]             way_index,
  input  logic [2:0]             req_op,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LOC_BITS-1:0]    req_loc,     // bits 4:3 are checked by the update engine
  // verilator lint_on UNUSEDSIGNAL
  input  logic [WORD_BITS-1:0]   req_word,
  input  logic [BUCKET_BITS-1:0] req_bucket,
  output logic [ENTRY_BITS-1:0]  lkp_entry,
  output logic                   lkp_hit,
  output logic                   lkp_slot,
  output logic                   lkp_corrected,
  output logic                   lkp_uncorrectable,
  output logic                   init_done
);

  assign scan_out = '0;

  // PIN REGISTERS
  logic                   reset_n;            // synchronized reset from the top, registered at the pin
  logic [1:0]             pin_way_index;
  logic [2:0]             pin_op;
  logic [2:0]             pin_location;       // way and slot of a write
  logic [WORD_BITS-1:0]   pin_word;
  logic [BUCKET_BITS-1:0] pin_bucket;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_op <= REQ_IDLE;
    end else begin
      pin_op <= req_op;
    end
  end

  always_ff @(posedge clk) begin
    pin_way_index <= way_index;
    pin_location <= req_loc[2:0];
    pin_word <= req_word;
    pin_bucket <= req_bucket;
  end

  // SRAM CLEAR AFTER RESET
  // The clear owns all four SRAMs until init_done rises. A request that reaches the pins
  // before then is dropped: a write is lost and a lookup reports a miss.
  logic [ROW_BITS-1:0] clear_row;
  logic                clearing;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      clear_row <= clear_row + ROW_BITS'(1);
      init_done <= &clear_row;
    end
  end

  assign clearing = reset_n & ~init_done;

  // REQUEST DECODE
  logic       lookup_request;
  logic       write_request;
  logic       write_data_request;
  logic [1:0] bank_select;
  logic [1:0] slot_select;

  assign lookup_request = (pin_op == REQ_LOOKUP) & ~clearing;
  assign write_request = ((pin_op == REQ_TABLE_WRITE) | (pin_op == REQ_TABLE_CLEAR))
                         & (pin_location[2:1] == pin_way_index);
  assign write_data_request = (pin_op == REQ_TABLE_WRITE) & ~clearing;
  assign bank_select = {pin_bucket[BUCKET_BITS-1], ~pin_bucket[BUCKET_BITS-1]};
  assign slot_select = {pin_location[0], ~pin_location[0]};

  // SRAM CONTROL
  logic [3:0]            sram_chip_enable;    // index 2 x bank + slot
  logic [3:0]            sram_write_enable;
  logic [ROW_BITS-1:0]   sram_address;
  logic [SRAM_BITS-1:0]  sram_write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [SRAM_BITS-1:0]  sram_read_data [4];  // bits 127:124 are ignored
  // verilator lint_on UNUSEDSIGNAL

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      assign sram_write_enable[2*bank+slot] = clearing | (write_request & bank_select[bank] & slot_select[slot]);
      assign sram_chip_enable[2*bank+slot] = sram_write_enable[2*bank+slot] | (lookup_request & bank_select[bank]);
    end
  end

  assign sram_address = clearing ? clear_row : pin_bucket[ROW_BITS-1:0];
  assign sram_write_data = {{(SRAM_BITS - WORD_BITS){1'b0}}, pin_word & {WORD_BITS{write_data_request}}};

  // SRAMS
  clt_sram_256x128 u_sram_bank0_slot0 (
    .clk         (clk),
    .chip_enable (sram_chip_enable[0]),
    .write_enable(sram_write_enable[0]),
    .address     (sram_address),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data[0])
  );

  clt_sram_256x128 u_sram_bank0_slot1 (
    .clk         (clk),
    .chip_enable (sram_chip_enable[1]),
    .write_enable(sram_write_enable[1]),
    .address     (sram_address),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data[1])
  );

  clt_sram_256x128 u_sram_bank1_slot0 (
    .clk         (clk),
    .chip_enable (sram_chip_enable[2]),
    .write_enable(sram_write_enable[2]),
    .address     (sram_address),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data[2])
  );

  clt_sram_256x128 u_sram_bank1_slot1 (
    .clk         (clk),
    .chip_enable (sram_chip_enable[3]),
    .write_enable(sram_write_enable[3]),
    .address     (sram_address),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data[3])
  );

  // LOOKUP MARKERS
  // Only the markers are reset. The data flops behind them may hold anything, and the
  // output register zeroes every slot that is not a lookup.
  logic access_lookup;
  logic read_lookup;
  logic checked_lookup;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_lookup <= 1'b0;
      read_lookup <= 1'b0;
      checked_lookup <= 1'b0;
    end else begin
      access_lookup <= lookup_request;
      read_lookup <= access_lookup;
      checked_lookup <= read_lookup;
    end
  end

  // SRAM ACCESS CYCLE
  logic                access_bank;
  logic [KEY_BITS-1:0] access_key;

  always_ff @(posedge clk) begin
    access_bank <= pin_bucket[BUCKET_BITS-1];
    access_key <= pin_word[KEY_HI:KEY_LO];
  end

  // READ REGISTER
  // The SRAM output is registered before correction to keep its clock-to-output time
  // out of the decoder's cycle.
  logic [WORD_BITS-1:0] read_word0;
  logic [WORD_BITS-1:0] read_word1;
  logic [KEY_BITS-1:0]  read_key;

  always_ff @(posedge clk) begin
    read_word0 <= access_bank ? sram_read_data[2][WORD_BITS-1:0] : sram_read_data[0][WORD_BITS-1:0];
    read_word1 <= access_bank ? sram_read_data[3][WORD_BITS-1:0] : sram_read_data[1][WORD_BITS-1:0];
    read_key <= access_key;
  end

  // CORRECTION
  logic [ENTRY_BITS-1:0] decoded_entry0;
  logic [ENTRY_BITS-1:0] decoded_entry1;
  logic                  decoded_corrected0;
  logic                  decoded_corrected1;
  logic                  decoded_uncorrectable0;
  logic                  decoded_uncorrectable1;

  clt_secded_decode u_decode_slot0 (
    .word         (read_word0),
    .entry        (decoded_entry0),
    .corrected    (decoded_corrected0),
    .uncorrectable(decoded_uncorrectable0)
  );

  clt_secded_decode u_decode_slot1 (
    .word         (read_word1),
    .entry        (decoded_entry1),
    .corrected    (decoded_corrected1),
    .uncorrectable(decoded_uncorrectable1)
  );

  logic [ENTRY_BITS-1:0] checked_entry0;
  logic [ENTRY_BITS-1:0] checked_entry1;
  logic                  checked_uncorrectable0;
  logic                  checked_uncorrectable1;
  logic                  checked_corrected;
  logic [KEY_BITS-1:0]   checked_key;

  always_ff @(posedge clk) begin
    checked_entry0 <= decoded_entry0;
    checked_entry1 <= decoded_entry1;
    checked_uncorrectable0 <= decoded_uncorrectable0;
    checked_uncorrectable1 <= decoded_uncorrectable1;
    checked_corrected <= decoded_corrected0 | decoded_corrected1;
    checked_key <= read_key;
  end

  // COMPARE AND SLOT CHOICE
  logic       hit0;
  logic       hit1;
  logic       any_hit;
  logic [2:0] version_step;                   // version of slot 1 minus version of slot 0, mod 8
  logic       slot1_newer;
  logic       choose_slot1;

  assign hit0 = ~checked_uncorrectable0
                & checked_entry0[VALID_BIT]
                & (checked_entry0[KEY_HI:KEY_LO] == checked_key);
  assign hit1 = ~checked_uncorrectable1
                & checked_entry1[VALID_BIT]
                & (checked_entry1[KEY_HI:KEY_LO] == checked_key);
  assign any_hit = hit0 | hit1;
  assign version_step = checked_entry1[VERSION_HI:VERSION_LO] - checked_entry0[VERSION_HI:VERSION_LO];
  assign slot1_newer = (version_step != 3'd0) & ~version_step[2];
  assign choose_slot1 = hit1 & (~hit0 | slot1_newer);

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    lkp_hit <= checked_lookup & any_hit;
    lkp_slot <= checked_lookup & choose_slot1;
    lkp_corrected <= checked_lookup & checked_corrected;
    lkp_uncorrectable <= checked_lookup & (checked_uncorrectable0 | checked_uncorrectable1);
    lkp_entry <= (checked_lookup & any_hit) ? (choose_slot1 ? checked_entry1 : checked_entry0) : '0;
  end

endmodule
