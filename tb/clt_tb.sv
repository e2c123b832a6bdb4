// Self-checking top-level testbench of clt_top against the reference model.
module clt_tb;

  import clt_bench_pkg::*;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real period_ns = 0.941;
  int clk_high_ps = 470;
  int clk_low_ps = 471;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  // pclk starts at an offset, so the two clocks keep no fixed phase
  initial begin
    #(1237ps);
    forever begin
      #(5ns) pclk = ~pclk;
    end
  end

  // DUT
  clt_tb_if bench_if (
    .clk (clk),
    .pclk(pclk)
  );

  // The DUT's inputs are copied from the interface at fixed points of each clock period. The
  // simulator does not wake up logic behind the DUT's clock gates on writes through a virtual
  // interface, so the class never drives the DUT directly.
  logic hdr_valid = '0;
  logic [511:0] hdr_data = '0;
  logic [63:0] hdr_meta = '0;
  logic res_ready = '0;
  logic upd_valid = '0;
  logic [127:0] upd_data = '0;
  logic apb_psel = '0;
  logic apb_penable = '0;
  logic apb_pwrite = '0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  clt_top dut (
    .clk        (clk),
    .rst_n      (bench_if.rst_n),
    .pclk       (pclk),
    .presetn    (bench_if.presetn),
    .hdr_valid  (hdr_valid),
    .hdr_data   (hdr_data),
    .hdr_meta   (hdr_meta),
    .hdr_ready  (bench_if.hdr_ready),
    .res_valid  (bench_if.res_valid),
    .res_data   (bench_if.res_data),
    .res_ready  (res_ready),
    .upd_valid  (upd_valid),
    .upd_data   (upd_data),
    .upd_credit (bench_if.upd_credit),
    .upd_ready  (bench_if.upd_ready),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (bench_if.apb_prdata),
    .apb_pready (bench_if.apb_pready),
    .apb_pslverr(bench_if.apb_pslverr),
    .mon_alarm  (bench_if.mon_alarm),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (24'h0),
    .scan_out   (bench_if.scan_out)
  );

  // BENCH
  clt_bench bench;

  // Ports are sampled on falling edges and driven just after rising edges.
  always @(negedge clk) begin
    if (bench != null) bench.core_sample();
  end

  always @(posedge clk) begin
    #(50ps);
    if (bench != null) bench.core_drive();
    hdr_valid = bench_if.hdr_valid;
    hdr_data = bench_if.hdr_data;
    hdr_meta = bench_if.hdr_meta;
    res_ready = bench_if.res_ready;
    upd_valid = bench_if.upd_valid;
    upd_data = bench_if.upd_data;
  end

  always @(negedge pclk) begin
    if (bench != null) bench.apb_sample();
  end

  always @(posedge pclk) begin
    #(50ps);
    if (bench != null) bench.apb_drive();
    #(2ns);
    apb_psel = bench_if.apb_psel;
    apb_penable = bench_if.apb_penable;
    apb_pwrite = bench_if.apb_pwrite;
    apb_paddr = bench_if.apb_paddr;
    apb_pwdata = bench_if.apb_pwdata;
  end

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    bench = new(bench_if);
    $display("run %s seed %0d clk %0d ps", test, seed, clk_high_ps + clk_low_ps);
    bench.start_up(test);
    bench.run(test);
  end

  // WATCHDOG
  initial begin
    int watchdog_ms;
    if (!$value$plusargs("watchdog_ms=%d", watchdog_ms)) watchdog_ms = 3;
    #(watchdog_ms * 1ms);
    bench.fail("watchdog", "the run did not finish in time");
    bench.finish_bench();
  end

endmodule
