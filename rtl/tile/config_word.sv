// One configuration word: its write clock gate and the latches of its used bits.
module config_word #(
  parameter logic [31:0] USED = '1
) (
  input  logic        clk,
  input  logic        enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] data,             // unused where a bit has no latch
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] value
);

  logic write_clk;

  sky130_fd_sc_hd__dlclkp_1 u_gate (
    .GATE(enable),
    .CLK (clk),
    .GCLK(write_clk)
  );

  for (genvar b = 0; b < 32; b++) begin : g_bit
    if (USED[b]) begin : g_latch
      sky130_fd_sc_hd__dlxtp_1 u_latch (
        .D   (data[b]),
        .GATE(write_clk),
        .Q   (value[b])
      );
    end else begin : g_unused
      assign value[b] = 1'b0;
    end
  end

endmodule
