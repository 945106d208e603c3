// Cluster of eight logic elements with its crossbar and clock gate.
module cluster #(
  parameter int INDEX = 0,              // cluster number
  parameter int CLUSTERS = 6
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         run,
  input  logic [127:0] lut,
  input  logic [164:0] select,
  input  logic [15:0]  mode,            // arith at 2k, dsel at 2k + 1
  input  logic         cg_enable,
  input  logic [7:0]   init,
  input  logic [95:0]  track_in,
  input  logic [95:0]  track_out,
  output logic [7:0]   q,
  output logic [7:0]   o,
  output logic         carry_out
);

  // CLOCK GATE
  logic cluster_clk;

  // The clock stays on while the tile does not run, so every register loads its initial value.
  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (cg_enable | ~run),
    .scan_en  (scan_en),
    .gated_clk(cluster_clk)
  );

  // CROSSBAR
  logic [31:0] le_input;
  logic        carry_in;

  crossbar #(
    .INDEX   (INDEX),
    .CLUSTERS(CLUSTERS)
  ) u_crossbar (
    .select   (select),
    .q        (q),
    .track_in (track_in),
    .track_out(track_out),
    .le_input (le_input),
    .carry_in (carry_in)
  );

  // CARRY CHAIN
  logic [7:0] carry_propagate;
  logic [7:0] carry_generate;
  logic [8:0] carry;

  assign carry[0] = carry_in;

  carry_lookahead u_carry (
    .carry_in       (carry_in),
    .carry_propagate(carry_propagate),
    .carry_generate (carry_generate),
    .carry          (carry[8:1])
  );

  assign carry_out = carry[8];

  // LOGIC ELEMENTS
  for (genvar k = 0; k < 8; k++) begin : g_element
    logic_element u_element (
      .clk            (cluster_clk),
      .run            (run),
      .lut            (lut[16*k +: 16]),
      .arith          (mode[2*k]),
      .dsel           (mode[2*k+1]),
      .init           (init[k]),
      .in             (le_input[4*k +: 4]),
      .carry_in       (carry[k]),
      .carry_propagate(carry_propagate[k]),
      .carry_generate (carry_generate[k]),
      .o              (o[k]),
      .q              (q[k])
    );
  end

endmodule
