// Ports of clt_top as the testbench drives and samples them.
interface clt_tb_if (
  input logic clk,
  input logic pclk
);

  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic hdr_valid = 1'b0;
  logic [511:0] hdr_data = '0;
  logic [63:0] hdr_meta = '0;
  logic hdr_ready;
  logic res_valid;
  logic [127:0] res_data;
  logic res_ready = 1'b0;
  logic upd_valid = 1'b0;
  logic [127:0] upd_data = '0;
  logic upd_credit;
  logic upd_ready;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic mon_alarm;
  logic [23:0] scan_out;

endinterface
