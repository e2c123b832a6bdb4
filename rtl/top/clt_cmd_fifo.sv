// Update link: pin registers, command FIFO and credit return to the sender.
module clt_cmd_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         upd_valid,
  input  logic [127:0] upd_data,
  output logic         upd_ready,
  output logic         upd_credit,
  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head,
  output logic         dropped
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = 4;
  localparam int COUNT_BITS = 5;
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(DEPTH);

  logic arrival_valid;
  logic [127:0] arrival_data;
  logic [127:0] store [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] credit_owed;
  logic push;

  // PIN REGISTERS
  // A command counts only if the sender saw upd_ready high while driving it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= upd_valid && upd_ready;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= upd_data;
  end

  assign push = arrival_valid && (count != FULL);
  assign dropped = arrival_valid && (count == FULL);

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

    logic [127:0] entry_q;

    always_ff @(posedge gated_clk) begin
      entry_q <= arrival_data;
    end

    assign store[i] = entry_q;
  end

  assign head_valid = count != '0;
  assign head = store[read_pointer];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // LINK STATE AND CREDITS
  // The sender starts with no credits, so all 16 slots are owed after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_ready <= 1'b0;
      upd_credit <= 1'b0;
      credit_owed <= FULL;
    end else begin
      upd_ready <= 1'b1;
      upd_credit <= upd_ready && ((credit_owed != '0) || pop);
      if (upd_ready && (credit_owed != '0) && !pop) begin
        credit_owed <= credit_owed - 1'b1;
      end
    end
  end

endmodule
