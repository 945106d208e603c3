// Connection patterns of the tile's crossbars and switch box, by pin group.
package fabric_pattern_pkg;

  localparam int TRACKS = 96;
  localparam int WEST = 3;
  localparam int CLUSTER_BITS = 384;
  localparam int INIT_BASE = 310;
  localparam int ROUTE_BASE = 320;        // word 2 of the cluster's last frame

  // HOME EDGES
  // The last two clusters serve the east pins. The others form a chain along the west side, from the
  // south end of the S-N pin band over the west pins to its north end, and each takes the pin groups
  // nearest its place in the chain.
  function automatic logic [3:0] home_edges(int cluster, int clusters);
    logic [3:0] edges;
    int chain;
    int lower;
    int upper;
    logic [3:0] group_edge [3];

    group_edge[0] = 4'b0100;
    group_edge[1] = 4'b1000;
    group_edge[2] = 4'b0001;
    chain = clusters - 2;
    if (cluster >= chain) begin
      return 4'b0010;
    end
    lower = (2 * cluster) / (chain - 1);
    upper = (2 * cluster + chain - 2) / (chain - 1);
    edges = '0;
    for (int g = lower; g <= upper; g++) begin
      edges = edges | group_edge[g];
    end
    return edges;
  endfunction

  // track n, counted in edge order over the edges of a mask and wrapped
  function automatic int edge_track(logic [3:0] edges, int n);
    int count;
    int rest;
    int track;

    count = 0;
    for (int e = 0; e < 4; e++) begin
      count = count + (edges[e] ? 24 : 0);
    end
    rest = n % count;
    track = 0;
    for (int e = 0; e < 4; e++) begin
      if (edges[e]) begin
        if (rest >= 0 && rest < 24) begin
          track = 24 * e + rest;
        end
        rest = rest - 24;
      end
    end
    return track;
  endfunction

  // CROSSBAR
  function automatic int incoming_track(int cluster, int mux, int select, int clusters);
    return edge_track(home_edges(cluster, clusters), 7 * mux + 5 * (select - 10) + 11 * cluster);
  endfunction

  function automatic int outgoing_track(int cluster, int mux, int select, int clusters);
    return edge_track(home_edges(cluster, clusters), 5 * mux + 7 * (select - 21) + 3 * cluster + 4);
  endfunction

  // SWITCH-BOX POOL
  // Selects 4 to 11 take registers of the whole tile. Selects 12 to 15 take element outputs and
  // carry-outs of the clusters whose home holds the output's edge, nine signals per cluster.
  function automatic int pool_index(int output_track, int select, int clusters);
    int elements;
    int edge_index;
    int local_count;
    int position;
    int holder;
    logic [3:0] edges;

    elements = 8 * clusters;
    edge_index = output_track / 24;
    if (select < 12) begin
      return (5 * output_track + 7 * (select - 4)) % elements;
    end
    local_count = 0;
    for (int c = 0; c < clusters; c++) begin
      edges = home_edges(c, clusters);
      local_count = local_count + (edges[edge_index] ? 9 : 0);
    end
    position = (11 * (output_track % 24) + 7 * (select - 12) + edge_index) % local_count;
    holder = -1;
    for (int c = 0; c < clusters; c++) begin
      edges = home_edges(c, clusters);
      if (edges[edge_index] && holder < 0) begin
        if (position < 9) begin
          holder = c;
        end else begin
          position = position - 9;
        end
      end
    end
    if (position == 8) begin
      return 2 * elements + holder;
    end
    return elements + 8 * holder + position;
  endfunction

  // SELECT LOCATION
  // A switch-box select sits in a cluster whose home holds the output's edge, and the west outputs'
  // selects fill the tile frame, so each latch word stays beside the multiplexers that it drives.
  function automatic int route_bit(int output_track, int clusters);
    int edge_index;
    int index;
    int holders;
    int rank;
    int location;
    logic [3:0] edges;

    edge_index = output_track / 24;
    index = output_track % 24;
    if (edge_index == WEST) begin
      return CLUSTER_BITS * clusters + 4 * index;
    end
    holders = 0;
    for (int c = 0; c < clusters; c++) begin
      edges = home_edges(c, clusters);
      holders = holders + (edges[edge_index] ? 1 : 0);
    end
    rank = index % holders;
    location = 0;
    for (int c = 0; c < clusters; c++) begin
      edges = home_edges(c, clusters);
      if (edges[edge_index]) begin
        if (rank == 0) begin
          location = CLUSTER_BITS * c + ROUTE_BASE + 4 * (index / holders);
        end
        rank = rank - 1;
      end
    end
    return location;
  endfunction

endpackage
