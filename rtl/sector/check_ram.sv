// Check-byte SRAM of the four golden copies, with both ports on the fabric clock.
module check_ram (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       enable0,
  input  logic       write0,
  input  logic [9:0] addr0,
  input  logic [7:0] wdata0,
  output logic [7:0] rdata0,
  input  logic       enable1,
  input  logic [9:0] addr1,
  output logic [7:0] rdata1,
  output logic       hold           // port 0 is busy with a held write in the next cycle
);

  logic       held_valid;
  logic [9:0] held_addr;
  logic [7:0] held_wdata;
  logic       port0_select;
  logic       port0_write;
  logic [9:0] port0_addr;
  logic [7:0] port0_wdata;
  logic [7:0] sram_dout0;
  logic [7:0] sram_dout1;
  logic       read_issued0;
  logic       read_issued1;

  // COLLISION HOLD
  // A write that meets a read of the same address on port 1 waits one cycle, so the read returns the old byte.
  assign hold = enable0 & write0 & enable1 & (addr0 == addr1);

  always_ff @(posedge clk) begin
    held_valid <= hold;
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      held_addr <= addr0;
      held_wdata <= wdata0;
    end
  end

  assign port0_select = held_valid | (enable0 & ~hold);
  assign port0_write = held_valid | write0;
  assign port0_addr = held_valid ? held_addr : addr0;
  assign port0_wdata = held_valid ? held_wdata : wdata0;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram (
    .clk0   (clk),
    .csb0   (~port0_select | scan_en),
    .web0   (~port0_write),
    .wmask0 (1'b1),
    .addr0  (port0_addr),
    .din0   (port0_wdata),
    .dout0  (sram_dout0),
    .clk1   (clk),
    .csb1   (~enable1 | scan_en),
    .addr1  (addr1),
    .dout1  (sram_dout1)
  );

  // READ REGISTERS
  always_ff @(posedge clk) begin
    read_issued0 <= port0_select & ~port0_write & ~scan_en;
    read_issued1 <= enable1 & ~scan_en;
  end

  always_ff @(posedge clk) begin
    if (read_issued0) begin
      rdata0 <= sram_dout0;
    end
    if (read_issued1) begin
      rdata1 <= sram_dout1;
    end
  end

endmodule
