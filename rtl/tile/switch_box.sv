// Switch box driving the 96 outgoing tracks, with the cells that cut the fabric's loops.
module switch_box #(
  parameter int CLUSTERS = 6,
  parameter int ELEMENTS = 8 * CLUSTERS
) (
  input  logic                scan_en,
  input  logic                run,
  input  logic [383:0]        select,       // 4 bits per output track
  input  logic [95:0]         track_in,
  input  logic [ELEMENTS-1:0] q,
  input  logic [ELEMENTS-1:0] o,
  input  logic [CLUSTERS-1:0] carry_out,
  output logic [95:0]         track_out
);

  import fabric_pattern_pkg::*;

  localparam int POOL = 2 * ELEMENTS + CLUSTERS;

  // CUT CELLS
  // Timing cuts the fabric's loops at these buffers and finds them by instance name.
  logic [95:0]         track_cut;
  logic [ELEMENTS-1:0] o_cut;
  logic [CLUSTERS-1:0] carry_cut;

  for (genvar t = 0; t < 96; t++) begin : g_cut_track
    sky130_fd_sc_hd__buf_2 u_cut (
      .A(track_in[t]),
      .X(track_cut[t])
    );
  end

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_cut_out
    sky130_fd_sc_hd__buf_2 u_cut (
      .A(o[i]),
      .X(o_cut[i])
    );
  end

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cut_carry
    sky130_fd_sc_hd__buf_2 u_cut (
      .A(carry_out[c]),
      .X(carry_cut[c])
    );
  end

  // POOL
  logic [POOL-1:0] pool;

  assign pool = {carry_cut, o_cut, q};

  // OUTPUT MULTIPLEXERS
  // The AND-OR levels are kit cells. Synthesis sees no arrival times and otherwise chains the groups
  // through slow OR gates.
  logic track_disable;

  assign track_disable = ~run | scan_en;

  for (genvar x = 0; x < 96; x++) begin : g_output
    localparam int EDGE = x / 24;
    localparam int INDEX = x % 24;

    logic [15:0] source;

    assign source[0] = 1'b0;

    // same index on the other three edges, in the order north, east, south, west
    for (genvar s = 1; s < 4; s++) begin : g_track
      localparam int FROM = (s - 1 < EDGE) ? s - 1 : s;
      assign source[s] = track_cut[24*FROM + INDEX];
    end

    for (genvar s = 4; s < 16; s++) begin : g_pool
      localparam int SIGNAL = pool_index(x, s, CLUSTERS);
      assign source[s] = pool[SIGNAL];
    end

    // SELECT DECODE
    // The static select is decoded into kept one-hot lines, so a source passes only the AND-OR levels below.
    (* keep *) logic [3:0] select_low;
    (* keep *) logic [3:0] select_high;

    for (genvar s = 0; s < 4; s++) begin : g_decode_low
      assign select_low[s] = select[4*x +: 2] == 2'(s);
    end

    for (genvar h = 0; h < 4; h++) begin : g_decode_high
      assign select_high[h] = select[4*x + 2 +: 2] == 2'(h);
    end

    // AND-OR
    logic [3:0] group;
    logic [7:0] pair_n;
    logic [1:0] select_n;

    for (genvar h = 0; h < 4; h++) begin : g_group
      // Source 0 is the constant 0, so the first pair of group 0 is a single NAND.
      if (h == 0) begin : g_first
        sky130_fd_sc_hd__nand2_1 u_pair_low (
          .A(source[1]),
          .B(select_low[1]),
          .Y(pair_n[0])
        );
      end else begin : g_other
        sky130_fd_sc_hd__a22oi_1 u_pair_low (
          .A1(source[4*h]),
          .A2(select_low[0]),
          .B1(source[4*h+1]),
          .B2(select_low[1]),
          .Y (pair_n[2*h])
        );
      end

      sky130_fd_sc_hd__a22oi_1 u_pair_high (
        .A1(source[4*h+2]),
        .A2(select_low[2]),
        .B1(source[4*h+3]),
        .B2(select_low[3]),
        .Y (pair_n[2*h+1])
      );

      sky130_fd_sc_hd__nand2_1 u_group (
        .A(pair_n[2*h]),
        .B(pair_n[2*h+1]),
        .Y(group[h])
      );
    end

    for (genvar i = 0; i < 2; i++) begin : g_select
      sky130_fd_sc_hd__a22oi_1 u_select (
        .A1(group[2*i]),
        .A2(select_high[2*i]),
        .B1(group[2*i+1]),
        .B2(select_high[2*i+1]),
        .Y (select_n[i])
      );
    end

    sky130_fd_sc_hd__a21oi_1 u_enable (
      .A1(select_n[0]),
      .A2(select_n[1]),
      .B1(track_disable),
      .Y (track_out[x])
    );
  end

endmodule
