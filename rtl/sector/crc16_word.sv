// One step of CRC-16/CCITT over a 32-bit word, bit 31 first.
module crc16_word (
  input  logic [15:0] crc,
  input  logic [31:0] word,
  output logic [15:0] next
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  logic [15:0] state;
  logic        feedback;

  always_comb begin
    state = crc;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = state[15] ^ word[bit_index];
      state = {state[14:0], 1'b0} ^ (POLYNOMIAL & {16{feedback}});
    end
    next = state;
  end

endmodule
