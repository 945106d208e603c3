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
  logic track_enable;

  assign track_enable = run & ~scan_en;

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
      assign source[s] = pool[(11 * x + 23 * (s - 4)) % POOL];
    end

    // SELECT DECODE
    // The static select is decoded into kept one-hot lines, so a source passes only the AND-OR levels below.
    (* keep *) logic [3:0] select_low;
    (* keep *) logic [3:0] select_high;
    logic [3:0]            group;

    for (genvar s = 0; s < 4; s++) begin : g_decode_low
      assign select_low[s] = select[4*x +: 2] == 2'(s);
    end

    for (genvar h = 0; h < 4; h++) begin : g_decode_high
      assign select_high[h] = select[4*x + 2 +: 2] == 2'(h);
    end

    // AND-OR
    for (genvar h = 0; h < 4; h++) begin : g_group
      assign group[h] = |(source[4*h +: 4] & select_low);
    end

    assign track_out[x] = |(group & select_high) & track_enable;
  end

endmodule
