// Single-error correction and double-error detection of a golden word.
module secded_decode (
  input  logic [31:0] data,
  input  logic [7:0]  check,
  output logic [31:0] corrected_data,
  output logic [7:0]  corrected_check,
  output logic        single_error,
  output logic        double_error
);

  import secded_pkg::COLUMNS;

  logic [7:0]  recomputed;
  logic [7:0]  syndrome;
  logic [31:0] data_flip;
  logic        check_error;
  logic        syndrome_set;

  secded_encode u_encode (
    .data  (data),
    .check (recomputed)
  );

  assign syndrome = check ^ recomputed;
  assign syndrome_set = |syndrome;

  // SYNDROME CLASSES
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      data_flip[bit_index] = syndrome == COLUMNS[8*bit_index +: 8];
    end
  end

  assign check_error = syndrome_set & ~|(syndrome & (syndrome - 8'd1));

  // CORRECTION
  assign corrected_data = data ^ data_flip;
  assign corrected_check = check_error ? recomputed : check;
  assign single_error = (|data_flip) | check_error;
  assign double_error = syndrome_set & ~single_error;

endmodule
