// Input crossbar of one cluster, built as decoded AND-OR multiplexers.
module crossbar #(
  parameter int INDEX = 0,              // cluster number
  parameter int CLUSTERS = 6
) (
  input  logic [164:0] select,          // 5 bits per multiplexer
  input  logic [7:0]   q,
  input  logic [95:0]  track_in,
  input  logic [95:0]  track_out,
  output logic [31:0]  le_input,        // input j of element k at 4k + j
  output logic         carry_in
);

  import fabric_pattern_pkg::*;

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

    // The indices are constants held in parameters, so that no simulator keeps the calls as code.
    for (genvar s = 10; s < 21; s++) begin : g_incoming
      localparam int TRACK = incoming_track(INDEX, m, s, CLUSTERS);
      assign source[s] = track_in[TRACK];
    end

    for (genvar s = 21; s < 32; s++) begin : g_outgoing
      localparam int TRACK = outgoing_track(INDEX, m, s, CLUSTERS);
      assign source[s] = track_out[TRACK];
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

    // EARLY GROUPS
    // Constants, the cluster's registers and the outgoing tracks settle well before an incoming track.
    logic early;

    assign early = |(group[1:0] & select_high[1:0]) | |(group[7:6] & select_high[7:6]);

    for (genvar h = 0; h < 2; h++) begin : g_group_low
      assign group[h] = |(source[4*h +: 4] & select_low);
    end

    for (genvar h = 6; h < 8; h++) begin : g_group_high
      assign group[h] = |(source[4*h +: 4] & select_low);
    end

    // TRACK GROUPS
    // Groups 2 to 5 hold every incoming track. They are kit cells so that synthesis, which sees no input
    // arrival times, cannot move the tracks to the deep end of a chain. A track passes four gates.
    logic [7:0] pair_n;
    logic [1:0] late_n;

    for (genvar h = 2; h < 6; h++) begin : g_group_track
      sky130_fd_sc_hd__a22oi_1 u_pair_low (
        .A1(source[4*h]),
        .A2(select_low[0]),
        .B1(source[4*h+1]),
        .B2(select_low[1]),
        .Y (pair_n[2*h-4])
      );

      sky130_fd_sc_hd__a22oi_1 u_pair_high (
        .A1(source[4*h+2]),
        .A2(select_low[2]),
        .B1(source[4*h+3]),
        .B2(select_low[3]),
        .Y (pair_n[2*h-3])
      );

      sky130_fd_sc_hd__nand2_1 u_group (
        .A(pair_n[2*h-4]),
        .B(pair_n[2*h-3]),
        .Y(group[h])
      );
    end

    for (genvar i = 0; i < 2; i++) begin : g_late
      sky130_fd_sc_hd__a22oi_1 u_select (
        .A1(group[2+2*i]),
        .A2(select_high[2+2*i]),
        .B1(group[3+2*i]),
        .B2(select_high[3+2*i]),
        .Y (late_n[i])
      );
    end

    sky130_fd_sc_hd__nand3_1 u_output (
      .A(late_n[0]),
      .B(late_n[1]),
      .C(~early),
      .Y(mux_out[m])
    );
  end

  assign le_input = mux_out[31:0];
  assign carry_in = mux_out[32];

endmodule
