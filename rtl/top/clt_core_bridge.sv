// Core-domain side of the register crossings: counter reads and the ECC_INJECT copy.
module clt_core_bridge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [6:0][31:0] counter,
  input  logic             read_request,
  input  logic [2:0]       read_select,
  input  logic [6:0]       clear_mask,
  output logic             read_ack,
  output logic [31:0]      read_data,
  output logic [6:0]       counter_clear,
  input  logic             inject_toggle,
  input  logic [15:0]      inject_setting,
  output logic [15:0]      ecc_inject
);

  logic request_seen;
  logic capture;
  logic capture_clk;
  logic [31:0] selected;
  logic toggle_seen;
  logic toggle_before;
  logic inject_change;
  logic inject_clk;

  // COUNTER READ
  // Four-phase handshake: the value is captured once per request and held
  // until the next request, so pclk can sample it while the acknowledge is up.
  clt_sync u_request_sync (
    .clk     (clk),
    .async_in(read_request),
    .sync_out(request_seen)
  );

  assign capture = rst_n && request_seen && !read_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ack <= 1'b0;
    end else begin
      read_ack <= request_seen;
    end
  end

  // Held data sits behind a gate that stays shut in reset, so a core reset
  // never changes it while pclk may be sampling
  clt_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (capture),
    .reset_open(1'b0),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_comb begin
    selected = 32'd0;
    for (int i = 0; i < 7; i++) begin
      if (read_select == 3'(i)) begin
        selected = counter[i];
      end
    end
  end

  always_ff @(posedge capture_clk) begin
    read_data <= selected;
  end

  // COUNTER CLEAR
  // The mask is held on pclk for the whole handshake and copied in the
  // capture cycle only, so a clear lasts one cycle and resets keep it low.
  always_ff @(posedge clk) begin
    counter_clear <= capture ? clear_mask : 7'd0;
  end

  // ECC_INJECT COPY
  // A toggle from pclk marks each stable value, and every change outside reset
  // is copied. The core reset clears the copy through a gate that it opens,
  // like the APB reset clears the register, so the copy never holds a value
  // that the register does not: a toggle that the core reset swallows
  // announces either the APB reset's clear, which the core reset has made
  // too, or a value that the APB side announces again once it sees the core
  // leave reset.
  clt_sync u_toggle_sync (
    .clk     (clk),
    .async_in(inject_toggle),
    .sync_out(toggle_seen)
  );

  always_ff @(posedge clk) begin
    toggle_before <= toggle_seen;
  end

  assign inject_change = rst_n && (toggle_seen != toggle_before);

  clt_clock_gate u_inject_gate (
    .clk       (clk),
    .enable    (inject_change),
    .reset_open(!rst_n),
    .scan_en   (scan_en),
    .gated_clk (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    if (!rst_n) begin
      ecc_inject <= 16'd0;
    end else begin
      ecc_inject <= inject_setting;
    end
  end

endmodule
