// Core-domain side of the register crossings: counter reads and the ECC_INJECT copy.
module clt_core_bridge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [6:0][31:0] counter,
  input  logic             read_request,
  input  logic [2:0]       read_select,
  output logic             read_ack,
  output logic [31:0]      read_data,
  input  logic             inject_toggle,
  input  logic [15:0]      inject_setting,
  output logic [15:0]      ecc_inject
);

  logic request_seen;
  logic capture;
  logic capture_clk;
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

  always_ff @(posedge capture_clk) begin
    read_data <= (read_select == 3'd7) ? 32'd0 : counter[read_select];
  end

  // ECC_INJECT COPY
  // A toggle from pclk marks each stable value; outside reset every change is copied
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
    .reset_open(1'b0),
    .scan_en   (scan_en),
    .gated_clk (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    ecc_inject <= inject_setting;
  end

endmodule
