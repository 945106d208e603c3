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

  // The edge whose switch-box selects a cluster holds: the first chain group of a west cluster
  // (S, W, N), E for an east cluster
  function automatic int held_edge(int cluster, int clusters);
    int group_edge [3] = '{2, 3, 0};
    int chain = clusters - clusters / 2;
    if (cluster >= chain) return 1;
    return group_edge[2 * cluster / (chain - 1)];
  endfunction

  function automatic int holder_count(int edge_number, int clusters);
    int count = 0;
    for (int c = 0; c < clusters; c++) if (held_edge(c, clusters) == edge_number) count++;
    return count;
  endfunction

  // Selects in a cluster: outputs t of its edge with t mod K at its place among the K holders,
  // up to 16
  function automatic int held_selects(int cluster, int clusters);
    int edge_number = held_edge(cluster, clusters);
    int holders = holder_count(edge_number, clusters);
    int place = 0;
    int count = 0;
    for (int c = 0; c < cluster; c++) if (held_edge(c, clusters) == edge_number) place++;
    for (int t = 0; t < 24; t++) if (t % holders == place && t / holders < 16) count++;
    return count;
  endfunction

  // Configuration bits that have a latch; every other bit reads back as 0
  function automatic logic [31:0] used_bits(int clusters, int frame, int word);
    logic [31:0] mask = '0;
    int selects = frame < 3 * clusters ? held_selects(frame / 3, clusters) : 0;
    int holders = holder_count(word, clusters);
    for (int b = 0; b < 32; b++) begin
      int offset = 128 * (frame % 3) + 32 * word + b;
      int output_index = 16 + b / 4;
      if (frame == 3 * clusters) mask[b] = output_index < 24 && output_index / holders >= 16;
      else mask[b] = offset < 318 || (offset >= 320 && offset < 320 + 4 * selects);
    end
    return mask;
  endfunction

endpackage
