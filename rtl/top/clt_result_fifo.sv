// Result FIFO with its output register on the result link, and the credit return to the front.
module clt_result_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         desc_valid,
  input  logic [58:0]  desc_flags,    // descriptor bits 127:69
  input  logic [63:0]  desc_meta,
  input  logic         res_ready,
  output logic         res_valid,
  output logic [127:0] res_data,
  output logic         credit_return
);

  // The front admits at most RESULT_SLOTS lookups, and the output register
  // holds one of them, so the store needs one entry fewer.
  localparam int RESULT_SLOTS = 24;
  localparam int DEPTH = RESULT_SLOTS - 1;
  localparam int POINTER_BITS = 5;
  localparam int COUNT_BITS = 5;
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(DEPTH);

  // Reserved descriptor bits 68:64 are zero and not stored
  localparam int KEPT_BITS = 123;

  logic [KEPT_BITS-1:0] desc_kept;
  logic [KEPT_BITS-1:0] store [DEPTH];
  logic [KEPT_BITS-1:0] head;
  logic [KEPT_BITS-1:0] data_q;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] count;
  logic output_free;
  logic stored;
  logic take_stored;
  logic push;

  assign desc_kept = {desc_flags, desc_meta};
  assign output_free = !res_valid || res_ready;
  assign stored = count != '0;
  assign take_stored = output_free && (stored || desc_valid);
  assign push = desc_valid;

  // STORE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gated_clk;

    clt_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == POINTER_BITS'(i))),
      .reset_open(!rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [KEPT_BITS-1:0] entry_q;

    always_ff @(posedge gated_clk) begin
      entry_q <= desc_kept;
    end

    assign store[i] = entry_q;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (take_stored) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      if (push && !take_stored) begin
        count <= count + 1'b1;
      end else if (take_stored && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (output_free) begin
        res_valid <= stored || desc_valid;
      end
      credit_return <= res_valid && res_ready;
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head = store[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      data_q <= stored ? head : desc_kept;
    end
  end

  assign res_data = {data_q[KEPT_BITS-1:64], 5'd0, data_q[63:0]};

  // ASSERTIONS
  // Off until the first edge at which rst_n has reset the pointers, because
  // gate-level runs start every flop at random or at 1. Simulation only.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  overflow: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(push && !take_stored && count == FULL));
`endif

endmodule
