// Test mode bench of clt_top: the reset bypass of both synchronizers, with the port resets held.

module clt_test_mode_tb;

  localparam int PCLK_PERIOD = 10000;
  localparam int RESET_CYCLES = 400;
  localparam int RELEASE_CYCLES = 2000;

  // CLOCKS
  real period_ns = 0.941;
  int clk_high_ps;
  int clk_low_ps;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
  end

  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #1;
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  always #(PCLK_PERIOD * 1ps / 2) pclk = !pclk;

  // DUT PORTS
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic hdr_ready;
  logic res_valid;
  logic [127:0] res_data;
  logic upd_credit;
  logic upd_ready;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic mon_alarm;
  logic [23:0] scan_out;

  clt_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .hdr_valid  (1'b0),
    .hdr_data   (512'd0),
    .hdr_meta   (64'd0),
    .hdr_ready  (hdr_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (1'b1),
    .upd_valid  (1'b0),
    .upd_data   (128'd0),
    .upd_credit (upd_credit),
    .upd_ready  (upd_ready),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (12'd0),
    .apb_pwdata (32'd0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .mon_alarm  (mon_alarm),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (24'd0),
    .scan_out   (scan_out)
  );

  // SEQUENCE
  // Both port resets stay asserted throughout. With test_mode low the core
  // stays in reset, so neither ready port rises. With test_mode high the
  // bypass releases the core logic, whose table init then returns the header
  // link's credits, while apb_pready still follows presetn's synchronizer.
  int cycle;
  int failures = 0;

  initial begin
    for (cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(posedge clk);
      if (hdr_ready || upd_ready || apb_pready) begin
        $display("BENCH FAIL: a ready port is high at cycle %0d of the reset with test_mode low", cycle);
        failures++;
        break;
      end
    end

    @(negedge clk);
    test_mode = 1'b1;
    for (cycle = 0; cycle < RELEASE_CYCLES && !(hdr_ready && upd_ready); cycle++) begin
      @(posedge clk);
      if (apb_pready) begin
        $display("BENCH FAIL: apb_pready high at cycle %0d with presetn low", cycle);
        failures++;
      end
    end
    if (!hdr_ready || !upd_ready) begin
      $display("BENCH FAIL: hdr_ready %0b and upd_ready %0b %0d cycles after test_mode rose with rst_n low",
               hdr_ready, upd_ready, RELEASE_CYCLES);
      failures++;
    end else begin
      $display("test mode released the core %0d cycles after test_mode rose", cycle);
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
