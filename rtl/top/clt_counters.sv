// Statistics counters of the core domain.
module clt_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             desc_valid,
  input  logic             desc_hit,
  input  logic [2:0]       desc_source,
  input  logic             desc_corrected,
  input  logic             desc_uncorrectable,
  input  logic             command_done,
  input  logic             command_rejected,
  input  logic             command_dropped,
  input  logic [6:0]       clear,
  output logic [6:0][31:0] counter
);

  localparam int LOOKUPS = 0;
  localparam int HITS = 1;
  localparam int STASH_HITS = 2;
  localparam int ECC_CORRECTED = 3;
  localparam int ECC_UNCORRECTABLE = 4;
  localparam int CMD_DONE = 5;
  localparam int CMD_REJECTED = 6;
  localparam logic [2:0] SOURCE_STASH = 3'd4;

  logic [CMD_REJECTED-1:0] increment;
  logic [1:0] rejections;

  assign increment[LOOKUPS] = desc_valid;
  assign increment[HITS] = desc_valid && desc_hit;
  assign increment[STASH_HITS] = desc_valid && desc_hit && (desc_source == SOURCE_STASH);
  assign increment[ECC_CORRECTED] = desc_valid && desc_corrected;
  assign increment[ECC_UNCORRECTABLE] = desc_valid && desc_uncorrectable;
  assign increment[CMD_DONE] = command_done;

  // A drop at the link and a rejection in the engine can fall in one cycle
  assign rejections = {1'b0, command_rejected} + {1'b0, command_dropped};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      // A clear comes first, so an event in its cycle counts after it
      for (int i = 0; i < CMD_REJECTED; i++) begin
        counter[i] <= (clear[i] ? 32'd0 : counter[i]) + {31'd0, increment[i]};
      end
      counter[CMD_REJECTED] <= (clear[CMD_REJECTED] ? 32'd0 : counter[CMD_REJECTED]) + {30'd0, rejections};
    end
  end

endmodule
