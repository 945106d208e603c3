// Error counter that saturates and is cleared by a register write.
module saturating_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [1:0]  increment,
  output logic [15:0] value
);

  logic [16:0] plus_one;
  logic [16:0] plus_two;
  logic [16:0] plus_three;
  logic [15:0] next;

  // The sums are formed from the register alone, so a late increment only selects one.
  assign plus_one = {1'b0, value} + 17'd1;
  assign plus_two = {1'b0, value} + 17'd2;
  assign plus_three = {1'b0, value} + 17'd3;

  // A clear and an increment in one cycle leave the increment.
  always_comb begin
    case (increment)
      2'd0: next = value;
      2'd1: next = plus_one[16] ? 16'hFFFF : plus_one[15:0];
      2'd2: next = plus_two[16] ? 16'hFFFF : plus_two[15:0];
      default: next = plus_three[16] ? 16'hFFFF : plus_three[15:0];
    endcase
    if (clear) begin
      next = {14'd0, increment};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= 16'h0000;
    end else begin
      value <= next;
    end
  end

endmodule
