// Frame-bus stage 1 at the south pins, with the hop count and the take decision.
module frame_bus_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] in_data,
  input  logic [15:0] in_addr,
  input  logic        in_valid,
  output logic [31:0] out_data,
  output logic [15:0] out_addr,
  output logic        out_valid,
  output logic        take            // beat for this sector, header in out_addr
);

  localparam logic [1:0] COMMAND_NONE = 2'd3;

  logic [1:0] command;
  logic [3:0] hop;
  logic       last_hop;

  assign command = in_addr[15:14];
  assign hop = in_addr[13:10];
  assign last_hop = hop == 4'd0;

  // VALID AND TAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      take <= 1'b0;
    end else begin
      out_valid <= in_valid & ~last_hop;
      take <= in_valid & last_hop & (command != COMMAND_NONE);
    end
  end

  // A beat that stops here keeps its header, so only a forwarded hop count is decremented.
  always_ff @(posedge clk) begin
    out_data <= in_data;
    out_addr <= last_hop ? in_addr : {command, hop - 4'd1, in_addr[9:0]};
  end

endmodule
