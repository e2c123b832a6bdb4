// Four-state reset test: no control output of clt_top is unknown once its reset has taken effect.
`timescale 1ps/1ps

module x_reset_tb;

  localparam int CLK_HIGH = 470;          // 941 ps period
  localparam int CLK_LOW = 471;
  localparam int PCLK_HALF = 5000;        // 10 ns period
  localparam int RESET_LENGTH = 40000;    // minimum length of either reset
  localparam int CORE_EDGES = 5;          // core outputs are low from the fifth clk edge
  localparam int RUN_CYCLES = 600;        // after the release, well past the 256-cycle clear

  // CLOCKS AND RESETS
  // Both resets are asserted from power-on, with the clocks running and
  // every register unknown.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  always #PCLK_HALF pclk = ~pclk;

  // IDLE INPUTS
  logic         hdr_valid = 1'b0;
  logic [511:0] hdr_data = '0;
  logic [63:0]  hdr_meta = '0;
  logic         res_ready = 1'b1;
  logic         upd_valid = 1'b0;
  logic [127:0] upd_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [23:0]  scan_in = '0;

  wire          hdr_ready;
  wire          res_valid;
  wire [127:0]  res_data;
  wire          upd_credit;
  wire          upd_ready;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          mon_alarm;
  wire [23:0]   scan_out;

  clt_top dut (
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CONTROL OUTPUTS
  // Core outputs and scan_out are checked from the fifth clk edge after
  // rst_n falls, the APB and alarm outputs from the end of presetn.
  localparam int OUTPUTS = 8;
  localparam string NAME [OUTPUTS] = '{"hdr_ready", "res_valid", "upd_ready", "upd_credit",
                                       "scan_out", "apb_pready", "apb_pslverr", "mon_alarm"};
  localparam bit CORE [OUTPUTS] = '{1, 1, 1, 1, 1, 0, 0, 0};

  logic [OUTPUTS-1:0] unknown;
  assign unknown[0] = $isunknown(hdr_ready);
  assign unknown[1] = $isunknown(res_valid);
  assign unknown[2] = $isunknown(upd_ready);
  assign unknown[3] = $isunknown(upd_credit);
  assign unknown[4] = $isunknown(scan_out);
  assign unknown[5] = $isunknown(apb_pready);
  assign unknown[6] = $isunknown(apb_pslverr);
  assign unknown[7] = $isunknown(mon_alarm);

  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  int core_edges = 0;
  int checked [OUTPUTS];
  int unknowns [OUTPUTS];
  longint first_unknown [OUTPUTS];

  always @(posedge clk) begin
    core_edges++;
    if (core_edges == CORE_EDGES) begin
      core_checked = 1'b1;
    end
  end

  task automatic sample();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (CORE[index] ? core_checked : apb_checked) begin
        checked[index]++;
        if (unknown[index]) begin
          if (unknowns[index] == 0) begin
            first_unknown[index] = $time;
          end
          unknowns[index]++;
        end
      end
    end
  endtask

  always @(negedge clk) sample();
  always @(negedge pclk) sample();

  // CLEAR AND CREDITS
  int cycles_after = -1;
  int ready_cycle = -1;
  int credits = 0;

  always @(posedge clk) begin
    if (cycles_after >= 0) begin
      cycles_after++;
      if (hdr_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycles_after;
      end
      if (upd_credit === 1'b1) begin
        credits++;
      end
    end
  end

  // SEQUENCE
  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      checked[index] = 0;
      unknowns[index] = 0;
      first_unknown[index] = 0;
    end

    #RESET_LENGTH;
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_checked = 1'b1;
    cycles_after = 0;

    repeat (RUN_CYCLES) @(posedge clk);

    // REPORT
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XRESET output %s checked %0d unknown %0d first %0d ps",
               NAME[index], checked[index], unknowns[index], first_unknown[index]);
    end
    $display("XRESET hdr_ready rose %0d cycles after the release, %0d credits returned", ready_cycle, credits);
    if (unknowns.sum() != 0 || ready_cycle < 0) begin
      $display("XRESET FAIL");
      $error("control outputs unknown after reset, or the clear never ended");
    end else begin
      $display("XRESET PASS");
    end
    $finish;
  end

endmodule
