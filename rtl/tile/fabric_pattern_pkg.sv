// Connection patterns of the tile's crossbars and switch box, by pin group.
package fabric_pattern_pkg;

  localparam int TRACKS = 96;
  localparam int CLUSTER_BITS = 384;
  localparam int INIT_BASE = 310;
  localparam int ROUTE_BASE = 320;        // word 2 of the cluster's last frame

  // HOME EDGES
  // Three of the four pin groups lie on the west side: the S and N ends of the S-N pin band and the W
  // pins. The last C/2 clusters serve the east pins. The others form a chain along the west side,
  // from the band's S end over the W pins to its N end, and each takes the pin groups nearest its
  // place in the chain.
  function automatic int chain_length(int clusters);
    return clusters - clusters / 2;
  endfunction

  function automatic int chain_group(int cluster, int clusters, int rounding);
    return (2 * cluster + rounding * (chain_length(clusters) - 2)) / (chain_length(clusters) - 1);
  endfunction

  function automatic logic [3:0] group_edges(int group);
    return group == 0 ? 4'b0100 : group == 1 ? 4'b1000 : 4'b0001;
  endfunction

  function automatic logic [3:0] home_edges(int cluster, int clusters);
    logic [3:0] edges;

    if (cluster >= chain_length(clusters)) begin
      return 4'b0010;
    end
    edges = '0;
    for (int g = chain_group(cluster, clusters, 0); g <= chain_group(cluster, clusters, 1); g++) begin
      edges = edges | group_edges(g);
    end
    return edges;
  endfunction

  // the one edge whose switch-box selects a cluster holds: its first home group
  function automatic logic [3:0] select_edge(int cluster, int clusters);
    if (cluster >= chain_length(clusters)) begin
      return 4'b0010;
    end
    return group_edges(chain_group(cluster, clusters, 0));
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
  // A switch-box select sits in latches beside the multiplexer that it drives: in a cluster that
  // holds the output's edge, sixteen selects at most, and the rest of an edge in its own word of the
  // tile frame.
  function automatic int route_bit(int output_track, int clusters);
    int edge_index;
    int index;
    int holders;
    int rank;
    int slot;
    int location;
    logic [3:0] edges;

    edge_index = output_track / 24;
    index = output_track % 24;
    holders = 0;
    for (int c = 0; c < clusters; c++) begin
      edges = select_edge(c, clusters);
      holders = holders + (edges[edge_index] ? 1 : 0);
    end
    slot = index / holders;
    if (slot >= 16) begin
      return CLUSTER_BITS * clusters + 32 * edge_index + 4 * (index - 16);
    end
    rank = index % holders;
    location = 0;
    for (int c = 0; c < clusters; c++) begin
      edges = select_edge(c, clusters);
      if (edges[edge_index]) begin
        if (rank == 0) begin
          location = CLUSTER_BITS * c + ROUTE_BASE + 4 * slot;
        end
        rank = rank - 1;
      end
    end
    return location;
  endfunction

endpackage
