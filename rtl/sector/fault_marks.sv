// Sticky fault mark of every tile and frame.
module fault_marks #(
  parameter int FRAMES = 25
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   load_clear,
  input  logic [1:0]             load_tile,
  input  logic [4:0]             load_frame,
  input  logic [1:0]             set_valid,         // scrubber, golden scrub
  input  logic [1:0][1:0]        set_tile,
  input  logic [1:0][4:0]        set_frame,
  input  logic [3:0][FRAMES-1:0] write_clear,       // MARKS write of 1
  output logic [3:0][FRAMES-1:0] marks
);

  // A new load of the frame wins over a mark set, and a mark set wins over a register write.
  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    for (genvar frame = 0; frame < FRAMES; frame++) begin : g_frame
      logic cleared;
      logic set;

      assign cleared = load_clear & (load_tile == 2'(tile)) & (load_frame == 5'(frame));
      assign set = (set_valid[0] & (set_tile[0] == 2'(tile)) & (set_frame[0] == 5'(frame)))
                   | (set_valid[1] & (set_tile[1] == 2'(tile)) & (set_frame[1] == 5'(frame)));

      always_ff @(posedge clk) begin
        if (!rst_n || cleared) begin
          marks[tile][frame] <= 1'b0;
        end else if (set) begin
          marks[tile][frame] <= 1'b1;
        end else if (write_clear[tile][frame]) begin
          marks[tile][frame] <= 1'b0;
        end
      end
    end
  end

endmodule
