// Loader of taken frame-bus beats into the lanes, the golden copy and the check bytes.
module loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        take,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] beat_addr,        // hop and reserved bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] beat_data,
  output logic        lane_valid,
  output logic        memory_valid,
  output logic [1:0]  tile,
  output logic [6:0]  lane_addr,        // frame, word
  output logic [7:0]  memory_addr,      // golden address
  output logic [31:0] data,
  output logic [7:0]  check,
  output logic        mark_clear,
  output logic [4:0]  mark_frame,
  output logic        open,
  output logic [1:0]  open_tile,
  output logic [4:0]  open_frame,
  output logic        error_valid,      // LOAD_CRC
  output logic [1:0]  error_tile,
  output logic [4:0]  error_frame
);

  localparam logic [1:0] COMMAND_WORD = 2'd0;
  localparam logic [1:0] COMMAND_LATCH = 2'd1;
  localparam logic [1:0] COMMAND_REFERENCE = 2'd2;

  logic [1:0]  beat_command;
  logic [1:0]  beat_tile;
  logic [4:0]  beat_frame;
  logic [1:0]  beat_word;
  logic        word_beat;
  logic        reference_beat;
  logic        same_frame;
  logic        continues;
  logic        frame_good;
  logic [2:0]  word_count;
  logic        broken;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [7:0]  beat_check;
  logic        reference;

  assign beat_command = beat_addr[15:14];
  assign beat_tile = beat_addr[9:8];
  assign beat_frame = beat_addr[6:2];
  assign beat_word = beat_addr[1:0];
  assign word_beat = take & (beat_command == COMMAND_WORD);
  assign reference_beat = take & (beat_command == COMMAND_REFERENCE);

  // OPEN FRAME
  assign same_frame = open & (open_tile == beat_tile) & (open_frame == beat_frame);
  assign continues = same_frame & (word_count == {1'b0, beat_word});
  assign frame_good = same_frame & ~broken & (word_count == 3'd4) & (crc == beat_data[15:0]);

  crc16_word u_crc (
    .crc  (beat_word == 2'd0 ? 16'hFFFF : crc),
    .word (beat_data),
    .next (crc_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (word_beat && beat_word == 2'd0) begin
      open <= 1'b1;
    end else if (reference_beat) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_beat && beat_word == 2'd0) begin
      open_tile <= beat_tile;
      open_frame <= beat_frame;
      broken <= 1'b0;
      word_count <= 3'd1;
      crc <= crc_next;
    end else if (word_beat && continues) begin
      word_count <= word_count + 3'd1;
      crc <= crc_next;
    end else if (word_beat) begin
      broken <= 1'b1;
    end
  end

  // LOAD CHECK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= reference_beat & ~frame_good;
    end
  end

  always_ff @(posedge clk) begin
    error_tile <= beat_tile;
    error_frame <= beat_frame;
  end

  // WRITE REQUESTS
  secded_encode u_encode (
    .data  (beat_data),
    .check (beat_check)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      memory_valid <= 1'b0;
    end else begin
      lane_valid <= take & ((beat_command == COMMAND_WORD) | (beat_command == COMMAND_LATCH));
      memory_valid <= word_beat | reference_beat;
    end
  end

  always_ff @(posedge clk) begin
    reference <= beat_command == COMMAND_REFERENCE;
    tile <= beat_tile;
    lane_addr <= {beat_frame, beat_word};
    data <= beat_data;
    check <= beat_check;
  end

  assign memory_addr = reference ? {3'b100, lane_addr[6:2]} : {1'b0, lane_addr};
  assign mark_clear = memory_valid;
  assign mark_frame = lane_addr[6:2];

endmodule
