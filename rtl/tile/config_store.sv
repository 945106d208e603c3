// Configuration latches of the tile, one gated word at a time.
module config_store #(
  parameter int FRAMES = 25,
  parameter logic [128*FRAMES-1:0] USED_BITS = '1
) (
  input  logic                  clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*FRAMES-1:0]   write_enable,   // one per word, empty words unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           write_data,
  output logic [128*FRAMES-1:0] config_bits
);

  // Words without a used bit get neither a gate nor a latch.
  for (genvar w = 0; w < 4 * FRAMES; w++) begin : g_word
    if (USED_BITS[32*w +: 32] != '0) begin : g_used
      config_word #(
        .USED(USED_BITS[32*w +: 32])
      ) u_word (
        .clk   (clk),
        .enable(write_enable[w]),
        .data  (write_data),
        .value (config_bits[32*w +: 32])
      );
    end else begin : g_empty
      assign config_bits[32*w +: 32] = '0;
    end
  end

endmodule
