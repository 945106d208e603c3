// Carry lookahead over the eight logic elements of a cluster.
module carry_lookahead (
  input  logic       carry_in,
  input  logic [7:0] carry_propagate,
  input  logic [7:0] carry_generate,
  output logic [8:1] carry              // carry[k+1] leaves element k
);

  logic [7:0] p;
  logic [7:0] g;
  logic [1:0] group_propagate;
  logic [1:0] group_generate;
  logic [1:0] group_carry;

  assign p = carry_propagate;
  assign g = carry_generate;

  // GROUPS OF FOUR
  for (genvar group = 0; group < 2; group++) begin : g_group
    localparam int B = 4 * group;

    assign group_generate[group] = g[B+3] | p[B+3] & g[B+2] | p[B+3] & p[B+2] & g[B+1] | p[B+3] & p[B+2] & p[B+1] & g[B];
    assign group_propagate[group] = &p[B+3:B];

    assign carry[B+1] = g[B] | p[B] & group_carry[group];
    assign carry[B+2] = g[B+1] | p[B+1] & g[B] | p[B+1] & p[B] & group_carry[group];
    assign carry[B+3] = g[B+2] | p[B+2] & g[B+1] | p[B+2] & p[B+1] & g[B] | p[B+2] & p[B+1] & p[B] & group_carry[group];
  end

  // GROUP CARRIES
  assign group_carry[0] = carry_in;
  assign group_carry[1] = carry[4];

  assign carry[4] = group_generate[0] | group_propagate[0] & carry_in;
  assign carry[8] = group_generate[1] | group_propagate[1] & group_generate[0] | group_propagate[1] & group_propagate[0] & carry_in;

endmodule
