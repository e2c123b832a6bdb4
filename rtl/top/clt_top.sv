// Yenisei-CLT block: front, four ways, monitor and the top's own logic.
module clt_top
  import clt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         hdr_valid,
  input  logic [511:0] hdr_data,
  input  logic [63:0]  hdr_meta,
  output logic         hdr_ready,
  output logic         res_valid,
  output logic [127:0] res_data,
  input  logic         res_ready,
  input  logic         upd_valid,
  input  logic [127:0] upd_data,
  output logic         upd_credit,
  output logic         upd_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         mon_alarm,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,       // chains 12 to 23 are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  // RESETS
  logic front_rst_n;
  logic [WAYS-1:0] way_rst_n;
  logic core_rst_n;
  logic apb_rst_n;
  logic upd_ready_q;
  logic apb_pready_q;

  // REQUEST BUS
  logic [2:0] req_op;
  logic [LOC_BITS-1:0] req_loc;
  logic [WAYS*BUCKET_BITS-1:0] req_bucket;
  logic [WORD_BITS-1:0] req_word;
  logic [63:0] req_meta;
  logic req_parse_error;

  // REQUEST REGISTER AND STASH
  logic [2:0] request_op;
  logic [LOC_BITS-1:0] request_loc;
  logic [ENTRY_BITS-1:0] request_entry;
  logic [63:0] request_meta;
  logic request_parse_error;
  logic lookup_valid;
  logic lookup_parse_error;
  logic [63:0] lookup_meta;
  logic stash_hit;
  logic [2:0] stash_version;
  logic [KEY_LO-1:0] stash_fields;

  // WAY RESULTS
  // The way's compare has already used the key and valid bits of its entry
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_BITS-1:0] lkp_entry [WAYS];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WAYS-1:0] lkp_hit;
  logic [WAYS-1:0] lkp_slot;
  logic [WAYS-1:0] lkp_corrected;
  logic [WAYS-1:0] lkp_uncorrectable;
  logic [WAYS-1:0] lkp_init_done;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_slot;
  logic [WAYS-1:0] way_corrected;
  logic [WAYS-1:0] way_uncorrectable;
  logic [WAYS-1:0][2:0] way_version;
  logic [WAYS-1:0][KEY_LO-1:0] way_fields;
  logic [WAYS-1:0] way_init_done;

  // RESULTS
  logic desc_valid;
  logic [58:0] desc_flags;
  logic [63:0] desc_meta;
  logic credit_return;
  logic front_credit_return;   // boundary register beside the front's pin
  logic front_init_done;       // boundary register beside the front's pin

  // UPDATES
  logic command_pop;
  logic command_head_valid;
  logic [127:0] command_head;
  logic command_dropped;
  logic command_rejected;
  logic command_done;
  logic init_done;
  logic slot_valid;
  logic slot_last;
  logic [2:0] slot_op;
  logic [LOC_BITS-1:0] slot_loc;
  logic [ENTRY_BITS-1:0] slot_entry;
  logic [WORD_BITS-1:0] slot_codeword;
  logic inj_valid;
  logic [2:0] inj_op;
  logic [LOC_BITS-1:0] inj_loc;
  logic [WORD_BITS-1:0] inj_word;
  logic [15:0] inj_flip;
  logic [15:0] ecc_inject;

  // REGISTER CROSSINGS
  logic [6:0][31:0] counter;
  logic read_request;
  logic [2:0] read_select;
  logic [6:0] clear_mask;
  logic read_ack;
  logic [31:0] read_data;
  logic [6:0] counter_clear;
  logic inject_toggle;
  logic [15:0] inject_setting;

  // MONITOR
  logic mon_start;
  logic [2:0] mon_sel;
  logic procmon_start;
  logic [2:0] procmon_sel;
  logic [11:0] procmon_code;
  logic procmon_done;
  logic procmon_alarm;
  logic [11:0] mon_code;
  logic mon_done;
  logic alarm_level;

  // RESET SYNCHRONIZERS
  clt_core_reset u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .front_rst_n(front_rst_n),
    .way_rst_n  (way_rst_n),
    .logic_rst_n(core_rst_n)
  );

  clt_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_async_n(presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // READY GATES
  // A ready register samples the old reset at the edge where its logic's
  // synchronized reset falls, so each port is also held low by that reset.
  // upd_ready takes front_rst_n, which is registered from the same
  // synchronizer output at the same edge as the core logic reset and sits at
  // the front's pin near the port, so the gate meets the port's budget.
  assign upd_ready = upd_ready_q & front_rst_n;
  assign apb_pready = apb_pready_q & apb_rst_n;

  // FRONT BOUNDARY REGISTERS
  // The result FIFO and the init AND stand far from the front, so both
  // signals are registered again beside its pins.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      front_credit_return <= 1'b0;
      front_init_done <= 1'b0;
    end else begin
      front_credit_return <= credit_return;
      front_init_done <= init_done;
    end
  end

  // PARTITIONS
  clt_front u_front (
    .clk            (clk),
    .rst_n          (front_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .hdr_valid      (hdr_valid),
    .hdr_data       (hdr_data),
    .hdr_meta       (hdr_meta),
    .hdr_ready      (hdr_ready),
    .inj_valid      (inj_valid),
    .inj_op         (inj_op),
    .inj_loc        (inj_loc),
    .inj_word       (inj_word),
    .inj_flip       (inj_flip),
    .credit_return  (front_credit_return),
    .init_done      (front_init_done),
    .req_op         (req_op),
    .req_loc        (req_loc),
    .req_bucket     (req_bucket),
    .req_word       (req_word),
    .req_meta       (req_meta),
    .req_parse_error(req_parse_error)
  );

  clt_way u_way0 (
    .clk              (clk),
    .rst_n            (way_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .way_index        (2'd0),
    .req_op           (req_op),
    .req_loc          (req_loc),
    .req_word         (req_word),
    .req_bucket       (req_bucket[8:0]),
    .lkp_entry        (lkp_entry[0]),
    .lkp_hit          (lkp_hit[0]),
    .lkp_slot         (lkp_slot[0]),
    .lkp_corrected    (lkp_corrected[0]),
    .lkp_uncorrectable(lkp_uncorrectable[0]),
    .init_done        (lkp_init_done[0])
  );

  clt_way u_way1 (
    .clk              (clk),
    .rst_n            (way_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .way_index        (2'd1),
    .req_op           (req_op),
    .req_loc          (req_loc),
    .req_word         (req_word),
    .req_bucket       (req_bucket[17:9]),
    .lkp_entry        (lkp_entry[1]),
    .lkp_hit          (lkp_hit[1]),
    .lkp_slot         (lkp_slot[1]),
    .lkp_corrected    (lkp_corrected[1]),
    .lkp_uncorrectable(lkp_uncorrectable[1]),
    .init_done        (lkp_init_done[1])
  );

  clt_way u_way2 (
    .clk              (clk),
    .rst_n            (way_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),
    .way_index        (2'd2),
    .req_op           (req_op),
    .req_loc          (req_loc),
    .req_word         (req_word),
    .req_bucket       (req_bucket[26:18]),
    .lkp_entry        (lkp_entry[2]),
    .lkp_hit          (lkp_hit[2]),
    .lkp_slot         (lkp_slot[2]),
    .lkp_corrected    (lkp_corrected[2]),
    .lkp_uncorrectable(lkp_uncorrectable[2]),
    .init_done        (lkp_init_done[2])
  );

  clt_way u_way3 (
    .clk              (clk),
    .rst_n            (way_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10]),
    .way_index        (2'd3),
    .req_op           (req_op),
    .req_loc          (req_loc),
    .req_word         (req_word),
    .req_bucket       (req_bucket[35:27]),
    .lkp_entry        (lkp_entry[3]),
    .lkp_hit          (lkp_hit[3]),
    .lkp_slot         (lkp_slot[3]),
    .lkp_corrected    (lkp_corrected[3]),
    .lkp_uncorrectable(lkp_uncorrectable[3]),
    .init_done        (lkp_init_done[3])
  );

  procmon u_procmon (
    .clk  (pclk),
    .start(procmon_start),
    .sel  (procmon_sel),
    .code (procmon_code),
    .done (procmon_done),
    .alarm(procmon_alarm)
  );

  // The top's own chains are stitched in layout
  assign scan_out[23:12] = '0;

  // LOOKUP PATH
  clt_request_reg u_request_reg (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_op         (req_op),
    .req_loc        (req_loc),
    .req_entry      (req_word[ENTRY_BITS-1:0]),
    .req_meta       (req_meta),
    .req_parse_error(req_parse_error),
    .op             (request_op),
    .loc            (request_loc),
    .entry          (request_entry),
    .meta           (request_meta),
    .parse_error    (request_parse_error)
  );

  clt_stash u_stash (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .req_op         (request_op),
    .req_loc        (request_loc),
    .req_entry      (request_entry),
    .req_meta       (request_meta),
    .req_parse_error(request_parse_error),
    .lookup_valid   (lookup_valid),
    .parse_error    (lookup_parse_error),
    .meta           (lookup_meta),
    .stash_hit      (stash_hit),
    .stash_version  (stash_version),
    .stash_fields   (stash_fields)
  );

  for (genvar n = 0; n < WAYS; n++) begin : g_way_result
    clt_way_result_reg u_result_reg (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .lkp_hit          (lkp_hit[n]),
      .lkp_slot         (lkp_slot[n]),
      .lkp_corrected    (lkp_corrected[n]),
      .lkp_uncorrectable(lkp_uncorrectable[n]),
      .lkp_version      (lkp_entry[n][VERSION_HI:VERSION_LO]),
      .lkp_fields       (lkp_entry[n][KEY_LO-1:0]),
      .way_init_done    (lkp_init_done[n]),
      .hit              (way_hit[n]),
      .slot             (way_slot[n]),
      .corrected        (way_corrected[n]),
      .uncorrectable    (way_uncorrectable[n]),
      .version          (way_version[n]),
      .fields           (way_fields[n]),
      .init_done        (way_init_done[n])
    );
  end

  clt_merge u_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .lookup_valid     (lookup_valid),
    .parse_error      (lookup_parse_error),
    .meta             (lookup_meta),
    .stash_hit        (stash_hit),
    .stash_version    (stash_version),
    .stash_fields     (stash_fields),
    .way_hit          (way_hit),
    .way_slot         (way_slot),
    .way_corrected    (way_corrected),
    .way_uncorrectable(way_uncorrectable),
    .way_version      (way_version),
    .way_fields       (way_fields),
    .desc_valid       (desc_valid),
    .desc_flags       (desc_flags),
    .desc_meta        (desc_meta)
  );

  clt_result_fifo u_result_fifo (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .desc_valid   (desc_valid),
    .desc_flags   (desc_flags),
    .desc_meta    (desc_meta),
    .res_ready    (res_ready),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .credit_return(credit_return)
  );

  // UPDATE PATH
  clt_cmd_fifo u_cmd_fifo (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .upd_valid (upd_valid),
    .upd_data  (upd_data),
    .upd_ready (upd_ready_q),
    .upd_credit(upd_credit),
    .pop       (command_pop),
    .head_valid(command_head_valid),
    .head      (command_head),
    .dropped   (command_dropped)
  );

  clt_update_engine u_engine (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .way_init_done(way_init_done),
    .head_valid   (command_head_valid),
    .head         (command_head),
    .pop          (command_pop),
    .init_done    (init_done),
    .rejected     (command_rejected),
    .slot_valid   (slot_valid),
    .slot_last    (slot_last),
    .slot_op      (slot_op),
    .slot_loc     (slot_loc),
    .slot_entry   (slot_entry)
  );

  clt_ecc_encode u_ecc_encode (
    .entry   (slot_entry),
    .codeword(slot_codeword)
  );

  clt_inject_stage u_inject (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .slot_valid   (slot_valid),
    .slot_last    (slot_last),
    .slot_op      (slot_op),
    .slot_loc     (slot_loc),
    .slot_entry   (slot_entry),
    .slot_codeword(slot_codeword),
    .ecc_inject   (ecc_inject),
    .inj_valid    (inj_valid),
    .inj_op       (inj_op),
    .inj_loc      (inj_loc),
    .inj_word     (inj_word),
    .inj_flip     (inj_flip),
    .command_done (command_done)
  );

  // STATISTICS AND REGISTERS
  clt_counters u_counters (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .desc_valid        (desc_valid),
    .desc_hit          (desc_flags[58]),
    .desc_source       (desc_flags[57:55]),
    .desc_corrected    (desc_flags[2]),
    .desc_uncorrectable(desc_flags[1]),
    .command_done      (command_done),
    .command_rejected  (command_rejected),
    .command_dropped   (command_dropped),
    .clear             (counter_clear),
    .counter           (counter)
  );

  clt_core_bridge u_core_bridge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .counter       (counter),
    .read_request  (read_request),
    .read_select   (read_select),
    .clear_mask    (clear_mask),
    .read_ack      (read_ack),
    .read_data     (read_data),
    .counter_clear (counter_clear),
    .inject_toggle (inject_toggle),
    .inject_setting(inject_setting),
    .ecc_inject    (ecc_inject)
  );

  clt_apb_regs u_apb_regs (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready_q),
    .apb_pslverr   (apb_pslverr),
    .core_rst_n    (core_rst_n),
    .core_init_done(init_done),
    .read_ack      (read_ack),
    .read_data     (read_data),
    .read_request  (read_request),
    .read_select   (read_select),
    .clear_mask    (clear_mask),
    .inject_toggle (inject_toggle),
    .inject_setting(inject_setting),
    .alarm_level   (alarm_level),
    .mon_code      (mon_code),
    .mon_done      (mon_done),
    .mon_start     (mon_start),
    .mon_sel       (mon_sel)
  );

  clt_monitor_if u_monitor_if (
    .pclk         (pclk),
    .rst_n        (apb_rst_n),
    .start        (mon_start),
    .sel          (mon_sel),
    .procmon_start(procmon_start),
    .procmon_sel  (procmon_sel),
    .procmon_code (procmon_code),
    .procmon_done (procmon_done),
    .procmon_alarm(procmon_alarm),
    .code         (mon_code),
    .done         (mon_done),
    .alarm_level  (alarm_level)
  );

  assign mon_alarm = alarm_level;

endmodule
