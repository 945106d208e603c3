// Golden SRAM of one tile on port 0, with port 1 tied off.
module golden_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] sram_dout;
  logic        read_issued;

  // Port 1 pins face away from the logic and are tied off.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (~enable | scan_en),
    .web0   (~write),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (sram_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'h00),
    .dout1  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Read data is valid after the falling edge and is registered on the next rising edge.
  always_ff @(posedge clk) begin
    read_issued <= enable & ~write & ~scan_en;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rdata <= sram_dout;
    end
  end

endmodule
