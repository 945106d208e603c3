// Input crossbar of one cluster, built as decoded AND-OR multiplexers.
module crossbar #(
  parameter int INDEX = 0               // cluster number
) (
  input  logic [164:0] select,          // 5 bits per multiplexer
  input  logic [7:0]   q,
  input  logic [95:0]  track_in,
  input  logic [95:0]  track_out,
  output logic [31:0]  le_input,        // input j of element k at 4k + j
  output logic         carry_in
);

  logic [32:0] mux_out;

  for (genvar m = 0; m < 33; m++) begin : g_mux
    logic [31:0] source;
    logic [7:0]  group;

    // SOURCES
    assign source[0] = 1'b0;
    assign source[1] = 1'b1;

    for (genvar s = 2; s < 10; s++) begin : g_register
      assign source[s] = q[s-2];
    end

    for (genvar s = 10; s < 21; s++) begin : g_incoming
      assign source[s] = track_in[(7 * m + 9 * (s - 10) + 13 * INDEX) % 96];
    end

    for (genvar s = 21; s < 32; s++) begin : g_outgoing
      assign source[s] = track_out[(5 * m + 9 * (s - 21) + 13 * INDEX + 4) % 96];
    end

    // SELECT DECODE
    // The select is static. Its one-hot lines are kept as nets so that synthesis does not fold the decode into
    // the data path, and a source passes only the AND-OR levels below.
    (* keep *) logic [3:0] select_low;
    (* keep *) logic [7:0] select_high;

    for (genvar s = 0; s < 4; s++) begin : g_decode_low
      assign select_low[s] = select[5*m +: 2] == 2'(s);
    end

    for (genvar h = 0; h < 8; h++) begin : g_decode_high
      assign select_high[h] = select[5*m + 2 +: 3] == 3'(h);
    end

    // AND-OR
    for (genvar h = 0; h < 8; h++) begin : g_group
      assign group[h] = |(source[4*h +: 4] & select_low);
    end

    assign mux_out[m] = |(group & select_high);
  end

  assign le_input = mux_out[31:0];
  assign carry_in = mux_out[32];

endmodule
