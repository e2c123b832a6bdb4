// Top-side copy of the front's request bus, at the same stage as the ways' pin registers.
module clt_request_reg
  import clt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            req_op,
  input  logic [LOC_BITS-1:0]   req_loc,
  input  logic [ENTRY_BITS-1:0] req_entry,
  input  logic [63:0]           req_meta,
  input  logic                  req_parse_error,
  output logic [2:0]            op,
  output logic [LOC_BITS-1:0]   loc,
  output logic [ENTRY_BITS-1:0] entry,
  output logic [63:0]           meta,
  output logic                  parse_error
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op <= REQ_IDLE;
    end else begin
      op <= req_op;
    end
  end

  always_ff @(posedge clk) begin
    loc <= req_loc;
    entry <= req_entry;
    meta <= req_meta;
    parse_error <= req_parse_error;
  end

endmodule
