// Logic element: 4-input LUT, carry link and a triple-voted register.
module logic_element (
  input  logic        clk,              // gated cluster clock
  input  logic        run,
  input  logic [15:0] lut,
  input  logic        arith,
  input  logic        dsel,
  input  logic        init,
  input  logic [3:0]  in,
  input  logic        carry_in,
  output logic        carry_propagate,
  output logic        carry_generate,
  output logic        o,
  output logic        q
);

  logic f;
  logic f_local;
  logic plain;
  logic toggle;
  logic next;

  // LUT
  // Inverting 2:1 multiplexers from kit cells, in[0] selecting first and in[3] last. Synthesis sees no
  // input arrival times and would rebuild the tree from slow 4:1 multiplexers.
  logic [7:0] level_1_n;
  logic [3:0] level_2;
  logic [1:0] level_3_n;

  for (genvar i = 0; i < 8; i++) begin : g_lut_1
    sky130_fd_sc_hd__mux2i_1 u_mux (
      .A0(lut[2*i]),
      .A1(lut[2*i+1]),
      .S (in[0]),
      .Y (level_1_n[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_lut_2
    sky130_fd_sc_hd__mux2i_1 u_mux (
      .A0(level_1_n[2*i]),
      .A1(level_1_n[2*i+1]),
      .S (in[1]),
      .Y (level_2[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_lut_3
    sky130_fd_sc_hd__mux2i_1 u_mux (
      .A0(level_2[2*i]),
      .A1(level_2[2*i+1]),
      .S (in[2]),
      .Y (level_3_n[i])
    );
  end

  // The last level is doubled, one copy for the carry tree and one for the element's own outputs, so
  // that neither needs a buffer.
  sky130_fd_sc_hd__mux2i_1 u_lut_4 (
    .A0(level_3_n[0]),
    .A1(level_3_n[1]),
    .S (in[3]),
    .Y (f)
  );

  sky130_fd_sc_hd__mux2i_1 u_lut_4_local (
    .A0(level_3_n[0]),
    .A1(level_3_n[1]),
    .S (in[3]),
    .Y (f_local)
  );

  // CARRY LINK
  assign carry_propagate = f;
  assign carry_generate = in[0];

  // OUTPUTS
  assign o = arith ? f_local ^ carry_in : f_local;

  // REGISTER INPUT
  // The carry settles last, so it enters through the final two gates. Run, dsel and arith are
  // configuration and set up the carry-free value and the carry gate in advance.
  logic carry_gate_n;

  assign plain = run ? (dsel ? in[3] : f_local) : init;
  assign toggle = run & ~dsel & arith;

  sky130_fd_sc_hd__nand2_1 u_carry_gate (
    .A(toggle),
    .B(carry_in),
    .Y(carry_gate_n)
  );

  sky130_fd_sc_hd__xnor2_1 u_sum (
    .A(plain),
    .B(carry_gate_n),
    .Y(next)
  );

  // REGISTER
  voted_register #(
    .WIDTH(1)
  ) u_register (
    .clk   (clk),
    .reset (1'b0),
    .enable(1'b1),
    .next  (next),
    .value (q)
  );

endmodule
