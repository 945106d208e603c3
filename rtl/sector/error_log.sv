// Error log of 16 entries, pushed by up to three sources in one cycle.
module error_log (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [2:0]     push_valid,      // loader, scrubber, golden scrub
  input  logic [2:0][9:0] push_entry,     // code, tile, frame
  input  logic [15:0]    stamp,
  input  logic           pop,
  output logic [31:0]    head,
  output logic [4:0]     count,
  output logic           full,
  output logic [1:0]     dropped
);

  localparam int DEPTH = 16;

  // Entry: code, tile, frame, SWEEP_COUNT[15:0]
  logic [DEPTH-1:0][25:0] entry;
  logic [DEPTH-1:0][25:0] entry_above;
  logic [2:0][9:0]        ordered;
  logic [1:0]             push_count;
  logic [4:0]             kept;
  logic [4:0]             space;
  logic [1:0]             accepted;
  logic                   pop_taken;

  // PUSH ORDER
  always_comb begin
    ordered[0] = push_valid[0] ? push_entry[0] : (push_valid[1] ? push_entry[1] : push_entry[2]);
    ordered[1] = (push_valid[0] & push_valid[1]) ? push_entry[1] : push_entry[2];
    ordered[2] = push_entry[2];
  end

  assign push_count = 2'(push_valid[0]) + 2'(push_valid[1]) + 2'(push_valid[2]);

  // A pop frees its place before the pushes of the same cycle.
  assign pop_taken = pop & (count != 5'd0);
  assign kept = count - 5'(pop_taken);
  assign space = 5'(DEPTH) - kept;
  assign accepted = (5'(push_count) > space) ? space[1:0] : push_count;
  assign dropped = push_count - accepted;

  // SHIFT REGISTER
  assign entry_above = {26'd0, entry[DEPTH-1:1]};

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      logic [4:0] offset;
      offset = 5'(index) - kept;
      if (offset < 5'(accepted)) begin
        entry[index] <= {ordered[offset[1:0]], stamp};
      end else if (pop_taken) begin
        entry[index] <= entry_above[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 5'd0;
    end else begin
      count <= kept + 5'(accepted);
    end
  end

  // OUTPUTS
  assign full = count == 5'(DEPTH);
  assign head = (count == 5'd0) ? 32'h0000_0000
              : {entry[0][25:23], 3'b000, entry[0][22:21], 3'b000, entry[0][20:16], entry[0][15:0]};

endmodule
