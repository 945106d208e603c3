// Check byte of a 32-bit golden word.
module secded_encode (
  input  logic [31:0] data,
  output logic [7:0]  check
);

  import secded_pkg::COLUMNS;

  always_comb begin
    check = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      check = check ^ (COLUMNS[8*bit_index +: 8] & {8{data[bit_index]}});
    end
  end

endmodule
