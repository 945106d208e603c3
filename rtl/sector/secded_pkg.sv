// SEC-DED columns shared by the encoder and the decoder of golden words.
package secded_pkg;

  // Column of data bit j at [8j +: 8], the j-th byte of weight 3 in increasing order
  localparam logic [255:0] COLUMNS = {
    8'h62, 8'h61, 8'h58, 8'h54, 8'h52, 8'h51, 8'h4C, 8'h4A,
    8'h49, 8'h46, 8'h45, 8'h43, 8'h38, 8'h34, 8'h32, 8'h31,
    8'h2C, 8'h2A, 8'h29, 8'h26, 8'h25, 8'h23, 8'h1C, 8'h1A,
    8'h19, 8'h16, 8'h15, 8'h13, 8'h0E, 8'h0D, 8'h0B, 8'h07
  };

endpackage
