// Cluster clock gate with a scan enable.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_1 u_gate (
    .SCE (scan_en),
    .GATE(enable),
    .CLK (clk),
    .GCLK(gated_clk)
  );

endmodule
