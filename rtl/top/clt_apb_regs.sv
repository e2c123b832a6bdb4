// APB slave with the block's registers, on pclk.
module clt_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,    // bits 1:0 are ignored
  input  logic [31:0] apb_pwdata,   // no register is wider than 16 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_rst_n,
  input  logic        core_init_done,
  input  logic        read_ack,
  input  logic [31:0] read_data,
  output logic        read_request,
  output logic [2:0]  read_select,
  output logic [6:0]  clear_mask,
  output logic        inject_toggle,
  output logic [15:0] inject_setting,
  input  logic        alarm_level,
  input  logic [11:0] mon_code,
  input  logic        mon_done,
  output logic        mon_start,
  output logic [2:0]  mon_sel
);

  localparam logic [23:0] ID_DEVICE = 24'h434C54;
  localparam logic [7:0] REVISION = 8'h50;     // base revision 5, no metal fix
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] ALARM = 10'h002;
  localparam logic [9:0] MON_CTRL = 10'h003;
  localparam logic [9:0] MON_STATUS = 10'h004;
  localparam logic [9:0] ECC_INJECT = 10'h005;
  localparam logic [9:0] FIRST_COUNTER = 10'h010;
  localparam logic [9:0] LAST_COUNTER = 10'h016;
  localparam logic [9:0] COUNTER_CLEAR = 10'h017;

  logic core_running;
  logic core_in_reset;
  logic core_in_reset_before;
  logic init_done;
  logic ack_seen;
  logic [9:0] word;
  logic transfer_start;
  logic counter_read;
  logic clear_write;
  logic core_access;
  logic write_done;
  logic [31:0] local_data;
  logic alarm_sticky;
  logic started;
  logic read_pending;
  logic announce;
  logic [7:0] revision;

  // CROSSINGS FROM THE CORE
  clt_sync u_reset_sync (
    .clk     (pclk),
    .async_in(core_rst_n),
    .sync_out(core_running)
  );

  clt_sync u_init_sync (
    .clk     (pclk),
    .async_in(core_init_done),
    .sync_out(init_done)
  );

  clt_sync u_ack_sync (
    .clk     (pclk),
    .async_in(read_ack),
    .sync_out(ack_seen)
  );

  assign core_in_reset = !core_running;

  // REVISION
  // Every bit has a tie pair of its own, so the read logic cannot fold the
  // value and a metal-only fix changes a bit with one wire.
  for (genvar i = 0; i < 8; i++) begin : g_revision
    clt_revision_bit #(
      .VALUE(REVISION[i])
    ) u_bit (
      .value(revision[i])
    );
  end

  // DECODE
  assign word = apb_paddr[11:2];
  // A transfer starts in its setup cycle, or in an access cycle that no
  // answer is pending for: one whose setup fell in the reset's synchronizer tail.
  assign transfer_start = apb_psel && !apb_pready && !read_pending;
  assign counter_read = !apb_pwrite && (word >= FIRST_COUNTER) && (word <= LAST_COUNTER);
  assign clear_write = apb_pwrite && (word == COUNTER_CLEAR);
  assign core_access = counter_read || clear_write;
  assign write_done = apb_psel && apb_penable && apb_pready && apb_pwrite;

  always_comb begin
    case (word)
      ID: local_data = {ID_DEVICE, revision};
      STATUS: local_data = {29'd0, alarm_level, core_in_reset, init_done};
      ALARM: local_data = {31'd0, alarm_sticky};
      MON_CTRL: local_data = {28'd0, mon_sel, mon_start};
      MON_STATUS: local_data = {15'd0, mon_done, 4'd0, mon_code};
      ECC_INJECT: local_data = {16'd0, inject_setting};
      default: local_data = 32'd0;
    endcase
  end

  // TRANSFER CONTROL
  // Local registers answer in the first access cycle. A counter read or a
  // counter clear waits for the core handshake, and ends in an error if the
  // core is or goes into reset.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      read_pending <= 1'b0;
      read_request <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      if (read_pending) begin
        // A master drops a transfer only in its own reset, which reaches
        // this logic two or three edges later: the transfer ends unanswered
        if (!apb_psel) begin
          read_pending <= 1'b0;
          read_request <= 1'b0;
        end else if (core_in_reset) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          read_pending <= 1'b0;
          read_request <= 1'b0;
        end else if (read_request && ack_seen) begin
          apb_pready <= 1'b1;
          apb_prdata <= apb_pwrite ? 32'd0 : read_data;
          read_pending <= 1'b0;
          read_request <= 1'b0;
        end else if (!read_request && !ack_seen) begin
          read_request <= 1'b1;
        end
      end else if (transfer_start) begin
        if (core_access && core_in_reset) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (core_access) begin
          read_pending <= 1'b1;
        end else begin
          apb_pready <= 1'b1;
          apb_prdata <= apb_pwrite ? 32'd0 : local_data;
        end
      end
    end
  end

  // The select is set in the setup cycle and held until the next read,
  // so it is stable whenever the core samples it
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      read_select <= 3'd0;
    end else if (transfer_start && counter_read) begin
      read_select <= word[2:0];
    end
  end

  // The clear mask has no reset: it must not change under a request that the
  // core may still see after an APB reset. A read sends an empty mask.
  always_ff @(posedge pclk) begin
    if (transfer_start && core_access && !core_in_reset) begin
      clear_mask <= clear_write ? apb_pwdata[6:0] : 7'd0;
    end
  end

  // WRITABLE REGISTERS
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      alarm_sticky <= 1'b0;
      mon_start <= 1'b0;
      mon_sel <= 3'd0;
      inject_setting <= 16'd0;
    end else begin
      alarm_sticky <= alarm_level || (alarm_sticky && !(write_done && (word == ALARM) && apb_pwdata[0]));
      if (write_done && (word == MON_CTRL)) begin
        mon_start <= apb_pwdata[0];
        mon_sel <= apb_pwdata[3:1];
      end
      if (write_done && (word == ECC_INJECT)) begin
        inject_setting <= apb_pwdata[15:0];
      end
    end
  end

  // ECC_INJECT ANNOUNCEMENT
  // The toggle also flips after either reset, so the core copies the value
  // again once both domains run. It flips once more in the first cycle of the
  // APB reset, so that the cleared setting reaches the core whatever the
  // toggle's phase was, and then rests at 0.
  assign announce = (write_done && (word == ECC_INJECT)) || !started || (core_in_reset_before && !core_in_reset);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      started <= 1'b0;
      core_in_reset_before <= 1'b0;
      inject_toggle <= started && !inject_toggle;
    end else begin
      started <= 1'b1;
      core_in_reset_before <= core_in_reset;
      inject_toggle <= inject_toggle ^ announce;
    end
  end

endmodule
