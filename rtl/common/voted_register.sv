// Register held in three separate copies and read through a majority voter.
module voted_register #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,       // synchronous, active high
  input  logic             enable,
  input  logic [WIDTH-1:0] next,
  output logic [WIDTH-1:0] value
);

  // Each copy is marked keep, and synthesis keeps the three apart.
  (* keep *) logic [WIDTH-1:0] copy_a;
  (* keep *) logic [WIDTH-1:0] copy_b;
  (* keep *) logic [WIDTH-1:0] copy_c;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_a <= RESET_VALUE;
    end else if (enable) begin
      copy_a <= next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_b <= RESET_VALUE;
    end else if (enable) begin
      copy_b <= next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_c <= RESET_VALUE;
    end else if (enable) begin
      copy_c <= next;
    end
  end

  assign value = (copy_a & copy_b) | (copy_a & copy_c) | (copy_b & copy_c);

endmodule
