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
  logic d;
  logic next;

  assign f = lut[in];

  // CARRY LINK
  assign carry_propagate = f;
  assign carry_generate = ~f & in[0];

  // OUTPUTS
  assign o = arith ? f ^ carry_in : f;
  assign d = dsel ? in[3] : o;

  // REGISTER
  assign next = run ? d : init;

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
