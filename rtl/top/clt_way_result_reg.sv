// Top-side register at one way's result pins.
module clt_way_result_reg
  import clt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              lkp_hit,
  input  logic              lkp_slot,
  input  logic              lkp_corrected,
  input  logic              lkp_uncorrectable,
  input  logic [2:0]        lkp_version,
  input  logic [KEY_LO-1:0] lkp_fields,
  input  logic              way_init_done,
  output logic              hit,
  output logic              slot,
  output logic              corrected,
  output logic              uncorrectable,
  output logic [2:0]        version,
  output logic [KEY_LO-1:0] fields,
  output logic              init_done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= way_init_done;
    end
  end

  // The merge times these by its own pipeline, so they need no reset
  always_ff @(posedge clk) begin
    hit <= lkp_hit;
    slot <= lkp_slot;
    corrected <= lkp_corrected;
    uncorrectable <= lkp_uncorrectable;
    version <= lkp_version;
    fields <= lkp_fields;
  end

endmodule
