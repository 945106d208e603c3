// Carry lookahead over the eight logic elements of a cluster.
module carry_lookahead (
  input  logic       carry_in,
  input  logic [7:0] carry_propagate,   // f of element k
  input  logic [7:0] carry_generate,    // in[0] of element k, the carry out while f is low
  output logic [8:1] carry              // carry[k+1] leaves element k
);

  logic [7:0] p;
  logic [7:0] g;
  logic [7:0] g_n;
  logic       carry_in_n;

  assign p = carry_propagate;
  assign g = carry_generate;
  assign g_n = ~carry_generate;
  assign carry_in_n = ~carry_in;

  // The propagates come from the LUTs and settle last, while the generates and the carry-in come
  // straight from the crossbar. The tree is built from inverting 2:1 multiplexers in kit cells, with a
  // propagate or a NAND of propagates on every select, so a LUT output passes at most three of them on
  // its way to carry[7]. The early inputs are inverted where a multiplexer needs the other polarity,
  // and the third level gives carry[4] to carry[7] in true polarity.
  logic [3:2] carry_n;
  logic       carry_8_n;
  logic       group_21;                 // elements 2 down to 1
  logic       group_43;
  logic       group_43_n;
  logic       group_65;
  logic       group_53_n;
  logic       group_63_n;
  logic       propagate_21_n;
  logic       propagate_43_n;
  logic       propagate_53_n;
  logic       propagate_63_n;
  logic       propagate_65_n;

  // FIRST LEVEL
  sky130_fd_sc_hd__mux2i_1 u_carry_1 (
    .A0(g_n[0]),
    .A1(carry_in_n),
    .S (p[0]),
    .Y (carry[1])
  );

  sky130_fd_sc_hd__mux2i_1 u_group_21 (
    .A0(g_n[2]),
    .A1(g_n[1]),
    .S (p[2]),
    .Y (group_21)
  );

  sky130_fd_sc_hd__mux2i_1 u_group_43 (
    .A0(g_n[4]),
    .A1(g_n[3]),
    .S (p[4]),
    .Y (group_43)
  );

  sky130_fd_sc_hd__mux2i_1 u_group_43_n (
    .A0(g[4]),
    .A1(g[3]),
    .S (p[4]),
    .Y (group_43_n)
  );

  sky130_fd_sc_hd__mux2i_1 u_group_65 (
    .A0(g_n[6]),
    .A1(g_n[5]),
    .S (p[6]),
    .Y (group_65)
  );

  // SECOND LEVEL
  sky130_fd_sc_hd__nand2_1 u_propagate_21 (
    .A(p[2]),
    .B(p[1]),
    .Y(propagate_21_n)
  );

  sky130_fd_sc_hd__nand2_1 u_propagate_65 (
    .A(p[6]),
    .B(p[5]),
    .Y(propagate_65_n)
  );

  sky130_fd_sc_hd__mux2i_1 u_carry_2 (
    .A0(g[1]),
    .A1(carry[1]),
    .S (p[1]),
    .Y (carry_n[2])
  );

  sky130_fd_sc_hd__mux2i_1 u_carry_3 (
    .A0(carry[1]),
    .A1(group_21),
    .S (propagate_21_n),
    .Y (carry_n[3])
  );

  sky130_fd_sc_hd__mux2i_1 u_group_53 (
    .A0(g[5]),
    .A1(group_43),
    .S (p[5]),
    .Y (group_53_n)
  );

  sky130_fd_sc_hd__mux2i_1 u_group_63 (
    .A0(group_43),
    .A1(group_65),
    .S (propagate_65_n),
    .Y (group_63_n)
  );

  // THIRD LEVEL
  sky130_fd_sc_hd__nand2_1 u_propagate_43 (
    .A(p[4]),
    .B(p[3]),
    .Y(propagate_43_n)
  );

  sky130_fd_sc_hd__nand3_1 u_propagate_53 (
    .A(p[5]),
    .B(p[4]),
    .C(p[3]),
    .Y(propagate_53_n)
  );

  sky130_fd_sc_hd__nand4_1 u_propagate_63 (
    .A(p[6]),
    .B(p[5]),
    .C(p[4]),
    .D(p[3]),
    .Y(propagate_63_n)
  );

  sky130_fd_sc_hd__mux2i_1 u_carry_4 (
    .A0(g_n[3]),
    .A1(carry_n[3]),
    .S (p[3]),
    .Y (carry[4])
  );

  sky130_fd_sc_hd__mux2i_1 u_carry_5 (
    .A0(carry_n[3]),
    .A1(group_43_n),
    .S (propagate_43_n),
    .Y (carry[5])
  );

  sky130_fd_sc_hd__mux2i_1 u_carry_6 (
    .A0(carry_n[3]),
    .A1(group_53_n),
    .S (propagate_53_n),
    .Y (carry[6])
  );

  sky130_fd_sc_hd__mux2i_1 u_carry_7 (
    .A0(carry_n[3]),
    .A1(group_63_n),
    .S (propagate_63_n),
    .Y (carry[7])
  );

  // CARRY OUT
  sky130_fd_sc_hd__mux2i_1 u_carry_8 (
    .A0(g[7]),
    .A1(carry[7]),
    .S (p[7]),
    .Y (carry_8_n)
  );

  // TRUE CARRIES
  assign carry[2] = ~carry_n[2];
  assign carry[3] = ~carry_n[3];
  assign carry[8] = ~carry_8_n;

endmodule
