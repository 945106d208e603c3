package sector_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL           = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_SWEEP_COUNT    = 12'h008;
  localparam logic [11:0] REG_GSCRUB_COUNT   = 12'h00C;
  localparam logic [11:0] REG_CNT_REPAIRED   = 12'h010;
  localparam logic [11:0] REG_CNT_PERSISTENT = 12'h014;
  localparam logic [11:0] REG_CNT_GCORRECTED = 12'h018;
  localparam logic [11:0] REG_CNT_GDOUBLE    = 12'h01C;
  localparam logic [11:0] REG_CNT_LOAD       = 12'h020;
  localparam logic [11:0] REG_CNT_DROPPED    = 12'h024;
  localparam logic [11:0] REG_RDBK_ADDR      = 12'h030;
  localparam logic [11:0] REG_RDBK_DATA      = 12'h034;
  localparam logic [11:0] REG_INJ_DATA       = 12'h038;
  localparam logic [11:0] REG_INJ_CHECK      = 12'h03C;
  localparam logic [11:0] REG_INJ_ADDR       = 12'h040;
  localparam logic [11:0] REG_LOG            = 12'h044;
  localparam logic [11:0] REG_MARKS0         = 12'h050;
  localparam logic [11:0] REG_ID             = 12'h060;

  // CTRL AND STATUS FIELDS
  localparam logic [31:0] SWEEP_EN  = 32'h0000_0001;
  localparam logic [31:0] GSCRUB_EN = 32'h0000_0002;
  localparam logic [31:0] RUN_ALL   = 32'h0000_00F0;
  localparam logic [31:0] CTRL_BITS = 32'h0000_00F3;

  localparam int STATUS_SWEEP     = 0;
  localparam int STATUS_REPAIR    = 1;
  localparam int STATUS_GSCRUB    = 2;
  localparam int STATUS_OPEN      = 3;
  localparam int STATUS_READBACK  = 4;
  localparam int STATUS_INJECTION = 5;
  localparam int STATUS_LOG_FULL  = 6;

  // LOG CODES
  localparam int REPAIRED      = 1;
  localparam int PERSISTENT    = 2;
  localparam int GOLDEN_DOUBLE = 3;
  localparam int LOAD_CRC      = 4;

  // FRAME-BUS COMMANDS
  localparam int CMD_WORD      = 0;
  localparam int CMD_LATCH     = 1;
  localparam int CMD_REFERENCE = 2;
  localparam int CMD_NOP       = 3;

  localparam int LOG_DEPTH = 16;

  typedef struct packed {
    logic        valid;
    logic [15:0] addr;
    logic [31:0] data;
  } beat_t;

  function automatic logic [15:0] header(int command, int hop, int tile, int frame, int word);
    return {command[1:0], hop[3:0], tile[1:0], 1'b0, frame[4:0], word[1:0]};
  endfunction

  function automatic string code_name(int code);
    case (code)
      REPAIRED:      return "REPAIRED";
      PERSISTENT:    return "PERSISTENT";
      GOLDEN_DOUBLE: return "GOLDEN_DOUBLE";
      LOAD_CRC:      return "LOAD_CRC";
      default:       return $sformatf("code %0d", code);
    endcase
  endfunction

  // CRC-16/CCITT over words 0 to 3, each from bit 31 down
  function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [31:0] word);
    logic [15:0] next = crc;
    for (int b = 31; b >= 0; b--) begin
      logic feedback = next[15] ^ word[b];
      next = {next[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return next;
  endfunction

  function automatic logic [15:0] crc16(logic [3:0][31:0] words);
    logic [15:0] crc = 16'hFFFF;
    for (int w = 0; w < 4; w++) crc = crc16_word(crc, words[w]);
    return crc;
  endfunction

  // SEC-DED columns: the weight-3 bytes in increasing order
  function automatic logic [7:0] secded_column(int bit_index);
    int found = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 3) begin
        if (found == bit_index) return value[7:0];
        found++;
      end
    end
    return 8'h00;
  endfunction

  function automatic logic [7:0] secded_check(logic [31:0] data);
    logic [7:0] check = 8'h00;
    for (int j = 0; j < 32; j++) begin
      if (data[j]) check ^= secded_column(j);
    end
    return check;
  endfunction

  // Home edges of a cluster over north, east, south and west (bits 0 to 3)
  function automatic logic [3:0] home_edges(int cluster, int clusters);
    logic [3:0] chain_edge [3] = '{4'b0100, 4'b1000, 4'b0001};
    logic [3:0] edges = '0;
    int chain = clusters - 3;
    if (cluster >= clusters - 2) return 4'b0010;
    for (int g = 2 * cluster / chain; g <= (2 * cluster + chain - 1) / chain; g++) edges |= chain_edge[g];
    return edges;
  endfunction

  // Switch-box selects held by a cluster: the N, E and S outputs t with t mod K at its place among
  // the K clusters beside that edge
  function automatic int held_selects(int cluster, int clusters);
    int count = 0;
    for (int e = 0; e < 3; e++) begin
      int place = -1;
      int beside = 0;
      for (int c = 0; c < clusters; c++) begin
        logic [3:0] edges = home_edges(c, clusters);
        if (edges[e]) begin
          if (c == cluster) place = beside;
          beside++;
        end
      end
      for (int t = 0; t < 24 && place >= 0; t++) if (t % beside == place) count++;
    end
    return count;
  endfunction

  // Configuration bits that have a latch; every other bit reads back as 0
  function automatic logic [31:0] used_bits(int clusters, int frame, int word);
    logic [31:0] mask = '0;
    int selects = frame < 3 * clusters ? held_selects(frame / 3, clusters) : 0;
    for (int b = 0; b < 32; b++) begin
      int offset = 128 * (frame % 3) + 32 * word + b;
      if (frame == 3 * clusters) mask[b] = offset < 4 * 24;
      else mask[b] = offset < 310 + 4 * selects || (offset >= 374 && offset < 382);
    end
    return mask;
  endfunction

endpackage
