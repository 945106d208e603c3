`timescale 1ns/1ps

module sector_tb;

  import sector_tb_pkg::*;

  localparam real DRIVE_NS = 1.0;           // inputs change this long after a rising edge
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_ERRORS = 60;
  localparam int MAX_FRAMES = 32;
  localparam int MAX_BEATS = 4 * MAX_FRAMES * 5 + 64;
  localparam int MAX_VECTORS = 4096;

  // PINS
  real period_ns = 13.333;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  logic [31:0] fb_in_data = 32'h0;
  logic [15:0] fb_in_addr = 16'h0;
  logic fb_in_valid = 1'b0;
  logic [31:0] fb_out_data;
  logic [15:0] fb_out_addr;
  logic fb_out_valid;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'h0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 32'h0;
  logic ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic [47:0] trk_n_i = '0;
  logic [47:0] trk_e_i = '0;
  logic [47:0] trk_s_i = '0;
  logic [47:0] trk_w_i = '0;
  logic [47:0] trk_n_o;
  logic [47:0] trk_e_o;
  logic [47:0] trk_s_o;
  logic [47:0] trk_w_o;

  sector dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .fb_in_data    (fb_in_data),
    .fb_in_addr    (fb_in_addr),
    .fb_in_valid   (fb_in_valid),
    .fb_out_data   (fb_out_data),
    .fb_out_addr   (fb_out_addr),
    .fb_out_valid  (fb_out_valid),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .trk_n_i       (trk_n_i),
    .trk_n_o       (trk_n_o),
    .trk_e_i       (trk_e_i),
    .trk_e_o       (trk_e_o),
    .trk_s_i       (trk_s_i),
    .trk_s_o       (trk_s_o),
    .trk_w_i       (trk_w_i),
    .trk_w_o       (trk_w_o)
  );

  // CLOCK
  int cycle = 0;                            // rising edges so far

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(DRIVE_NS);
    end
  endtask

  task automatic wait_until(int target);
    while (cycle < target) tick();
  endtask

  // ERRORS
  int errors = 0;

  function automatic void error(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void expect_value(string what, logic [63:0] expected, logic [63:0] actual);
    if (actual !== expected) error($sformatf("%s: expected 0x%0h, got 0x%0h", what, expected, actual));
  endfunction

  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    $display("ERROR cycle %0d: watchdog, the run did not finish", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // SECTOR SIZE
  int frames = 25;
  int clusters = 8;

  // GOLDEN IMAGE AS LOADED
  logic [31:0] golden [4][MAX_FRAMES][4];
  logic [15:0] reference [4][MAX_FRAMES];

  function automatic logic [3:0][31:0] golden_frame(int tile, int frame);
    logic [3:0][31:0] words;
    for (int w = 0; w < 4; w++) words[w] = golden[tile][frame][w];
    return words;
  endfunction

  // TRACK GROUPS, packed as {w, s, e, n}
  function automatic logic [191:0] tile_tracks(int tile);
    logic [191:0] mask = '0;
    case (tile)
      0: begin mask[96 +: 24] = '1; mask[144 +: 24] = '1; end
      1: begin mask[120 +: 24] = '1; mask[48 +: 24] = '1; end
      2: begin mask[0 +: 24] = '1; mask[168 +: 24] = '1; end
      default: begin mask[24 +: 24] = '1; mask[72 +: 24] = '1; end
    endcase
    return mask;
  endfunction

  // END-OF-CYCLE MONITOR
  typedef struct packed {
    logic        reset;
    logic        scan;
    logic        valid;
    logic [15:0] addr;
    logic [31:0] data;
  } pin_beat_t;

  typedef struct {
    int code;
    int tile;
    int frame;
  } entry_t;

  bit monitors_on = 0;
  pin_beat_t beat_history [8];
  logic [3:0] run_history [8];
  logic [31:0] ctrl_shadow = '0;
  bit ctrl_write_pending = 0;
  logic [31:0] hrdata_sampled = '0;

  bit vector_active = 0;
  string vector_phase = "fabric vector";
  int vector_line = 0;
  logic [191:0] vector_expected = '0;
  logic [191:0] vector_mask = '0;
  int vector_errors = 0;
  int first_drive [4];

  bit marker_armed = 0;
  int marker_cycle = 0;
  logic [31:0] marker_data = '0;
  int marker_latency = -1;

  // Frame slots start in cycles origin + 4k, origin being the first cycle after reset
  localparam int LANE_HISTORY = 256;
  int slot_origin = 0;
  bit reset_before = 1;
  logic [1:0] lane_history [LANE_HISTORY];     // taken word or latch-only beat per column, by pin cycle

  // Loader reference, run on every taken beat
  bit model_open = 0;
  int model_tile = 0;
  int model_frame = 0;
  int model_next = 0;
  logic [15:0] model_crc = '0;
  entry_t predicted_load_errors [$];

  function automatic void loader_model(pin_beat_t beat);
    int command = beat.addr[15:14];
    int tile = beat.addr[9:8];
    int frame = beat.addr[6:2];
    int word = beat.addr[1:0];
    if (beat.reset) begin
      model_open = 0;
      predicted_load_errors.delete();
      return;
    end
    if (!beat.valid || beat.addr[13:10] != 0) return;
    if (command == CMD_WORD) begin
      if (word == 0) begin
        model_open = 1;
        model_tile = tile;
        model_frame = frame;
        model_next = 1;
        model_crc = crc16_word(16'hFFFF, beat.data);
      end else if (model_open && tile == model_tile && frame == model_frame && word == model_next) begin
        model_next++;
        model_crc = crc16_word(model_crc, beat.data);
      end else begin
        model_open = 0;
      end
    end else if (command == CMD_REFERENCE) begin
      if (!(model_open && tile == model_tile && frame == model_frame && model_next == 4 && model_crc == beat.data[15:0]))
        predicted_load_errors.push_back('{LOAD_CRC, tile, frame});
      model_open = 0;
    end
  endfunction

  function automatic void check_frame_bus();
    pin_beat_t sent = beat_history[(cycle - 3) % 8];
    bit disturbed = sent.scan;
    int hop = sent.addr[13:10];
    int command = sent.addr[15:14];
    for (int back = 0; back < 3; back++) begin
      disturbed |= beat_history[(cycle - back) % 8].reset | beat_history[(cycle - back) % 8].scan;
    end
    if (sent.reset) begin
      if (fb_out_valid !== 1'b0) error("fb_out_valid high for a beat sent in reset");
    end else if (!disturbed) begin
      if (!sent.valid || (hop == 0 && command == CMD_NOP)) begin
        if (fb_out_valid !== 1'b0) error($sformatf("fb_out_valid high for an idle or dropped beat (header 0x%04h)", sent.addr));
      end else if (hop == 0) begin
        if (fb_out_valid !== 1'b0 || fb_out_addr !== sent.addr || fb_out_data !== sent.data)
          error($sformatf("taken beat: expected valid 0 header %04h data %08h at the north pins, got valid %0b header %04h data %08h",
                          sent.addr, sent.data, fb_out_valid, fb_out_addr, fb_out_data));
      end else begin
        logic [15:0] forwarded = sent.addr;
        forwarded[13:10] = 4'(hop - 1);
        if (fb_out_valid !== 1'b1 || fb_out_addr !== forwarded || fb_out_data !== sent.data)
          error($sformatf("forwarded beat: expected valid 1 header %04h data %08h at the north pins, got valid %0b header %04h data %08h",
                          forwarded, sent.data, fb_out_valid, fb_out_addr, fb_out_data));
      end
    end
  endfunction

  function automatic void check_tracks();
    logic [191:0] tracks = {trk_w_o, trk_s_o, trk_e_o, trk_n_o};
    logic [3:0] run_level = run_history[(cycle - 4) % 8];
    for (int t = 0; t < 4; t++) begin
      if ((!run_level[t] || scan_en) && (tracks & tile_tracks(t)) != '0)
        error($sformatf("tile %0d drives tracks while it must not run (scan_en %0b): %048h", t, scan_en, tracks & tile_tracks(t)));
    end
    if (vector_active) begin
      logic [191:0] wrong = (tracks ^ vector_expected) & vector_mask;
      if (wrong != '0) begin
        vector_errors++;
        if (vector_errors <= 8)
          error($sformatf("%s %0d: tracks {w,s,e,n} expected %048h, got %048h, differing %048h",
                          vector_phase, vector_line, vector_expected & vector_mask, tracks & vector_mask, wrong));
        else errors++;
      end
      for (int t = 0; t < 4; t++) begin
        if (first_drive[t] < 0 && (tracks & vector_mask & tile_tracks(t)) != '0) first_drive[t] = cycle;
      end
    end
  endfunction

  function automatic void end_of_cycle();
    pin_beat_t beat = '{!rst_n, scan_en, fb_in_valid, fb_in_addr, fb_in_data};
    beat_history[cycle % 8] = beat;
    loader_model(beat);

    if (rst_n && reset_before) slot_origin = cycle;
    reset_before = !rst_n;
    lane_history[cycle % LANE_HISTORY] = '0;
    if (rst_n && fb_in_valid && fb_in_addr[13:10] == 0 && fb_in_addr[15:14] inside {CMD_WORD, CMD_LATCH})
      lane_history[cycle % LANE_HISTORY][fb_in_addr[8]] = 1'b1;

    // CTRL shadow: a write lands at the end of its data phase, and reset clears it
    if (!rst_n) ctrl_shadow = '0;
    else if (ctrl_write_pending) ctrl_shadow = ahb_hwdata & CTRL_BITS;
    ctrl_write_pending = rst_n && ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hwrite && ahb_haddr == REG_CTRL;
    run_history[cycle % 8] = ctrl_shadow[7:4];

    if (cycle == 6) monitors_on = 1;
    if (monitors_on) begin
      if (ahb_hreadyout !== 1'b1) error("ahb_hreadyout low");
      if (ahb_hresp !== 1'b0) error("ahb_hresp not OKAY");
      if (!rst_n && ahb_hrdata !== 32'h0) error($sformatf("ahb_hrdata 0x%08h in reset", ahb_hrdata));
      check_frame_bus();
      check_tracks();
    end
    hrdata_sampled = ahb_hrdata;

    if (marker_armed && fb_out_valid === 1'b1 && fb_out_data === marker_data) begin
      marker_latency = cycle - marker_cycle;
      marker_armed = 0;
    end
  endfunction

  initial begin
    for (int i = 0; i < 8; i++) begin
      beat_history[i] = '0;
      beat_history[i].reset = 1'b1;
      run_history[i] = 4'h0;
    end
    for (int t = 0; t < 4; t++) first_drive[t] = -1;
    for (int i = 0; i < LANE_HISTORY; i++) lane_history[i] = '0;
    // Outputs are sampled at the falling edge. Inputs change only after the rising edge and no output
    // follows the SRAM read data combinationally, so they hold their end-of-cycle values there, and
    // this saves the simulator one evaluation of the fabric per cycle.
    forever begin
      @(negedge clk);
      end_of_cycle();
    end
  end

  // TRACK INPUTS FROM THE NEIGHBOURS
  typedef enum int {TRACKS_ZERO, TRACKS_RANDOM, TRACKS_VECTORS} track_mode_t;
  track_mode_t track_mode = TRACKS_ZERO;

  function automatic logic [47:0] random48();
    return {16'($urandom()), $urandom()};
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE_NS);
      if (track_mode == TRACKS_RANDOM) begin
        trk_n_i = random48();
        trk_e_i = random48();
        trk_s_i = random48();
        trk_w_i = random48();
      end else if (track_mode == TRACKS_ZERO) begin
        {trk_w_i, trk_s_i, trk_e_i, trk_n_i} = '0;
      end
    end
  end

  // AHB-LITE MASTER
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
  } ahb_op_t;

  function automatic ahb_op_t op_write(logic [11:0] address, logic [31:0] data);
    return '{1'b1, address, data};
  endfunction

  function automatic ahb_op_t op_read(logic [11:0] address);
    return '{1'b0, address, 32'h0};
  endfunction

  // Address phases in consecutive cycles from the current one, data phases one cycle later.
  task automatic ahb_burst(input ahb_op_t ops[$], output logic [31:0] read_data[$],
                           input logic [2:0] size = 3'b010, input logic [1:0] trans = 2'b10);
    read_data = {};
    for (int i = 0; i <= ops.size(); i++) begin
      if (i < ops.size()) begin
        ahb_hsel = 1'b1;
        ahb_htrans = trans;
        ahb_haddr = ops[i].addr;
        ahb_hwrite = ops[i].write;
        ahb_hsize = size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = 12'($urandom());
        ahb_hwrite = 1'($urandom());
        ahb_hsize = 3'b010;
      end
      ahb_hwdata = (i > 0 && ops[i - 1].write) ? ops[i - 1].data : $urandom();
      tick();
      if (i > 0 && !ops[i - 1].write) read_data.push_back(hrdata_sampled);
    end
  endtask

  // Reads one register in every cycle until (value & mask) == expected; gives the data phase that matched, or -1.
  task automatic poll_until(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, int limit,
                            output int matched, output logic [31:0] value);
    int first = cycle;
    matched = -1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    tick();
    while (matched < 0 && cycle <= first + limit) begin
      tick();
      value = hrdata_sampled;
      if ((value & mask) == expected) matched = cycle - 1;
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    tick();
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    ahb_op_t ops[$];
    logic [31:0] unused[$];
    ops.push_back(op_write(address, data));
    ahb_burst(ops, unused);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    ahb_op_t ops[$];
    logic [31:0] reads[$];
    ops.push_back(op_read(address));
    ahb_burst(ops, reads);
    data = reads[0];
  endtask

  task automatic expect_register(string name, logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask))
      error($sformatf("%s (0x%03h): expected 0x%08h, got 0x%08h (mask 0x%08h)", name, address, expected & mask, value & mask, mask));
  endtask

  task automatic read_counters(output logic [31:0] values[6]);
    ahb_op_t ops[$];
    logic [31:0] reads[$];
    for (int i = 0; i < 6; i++) ops.push_back(op_read(REG_CNT_REPAIRED + 12'(4 * i)));
    ahb_burst(ops, reads);
    for (int i = 0; i < 6; i++) values[i] = reads[i];
  endtask

  // Counters in register order: REPAIRED, PERSISTENT, GCORRECTED, GDOUBLE, LOAD, DROPPED
  task automatic expect_counters(string what, int repaired, int persistent, int gcorrected, int gdouble, int load, int dropped);
    logic [31:0] values[6];
    int expected[6] = '{repaired, persistent, gcorrected, gdouble, load, dropped};
    string names[6] = '{"CNT_REPAIRED", "CNT_PERSISTENT", "CNT_GCORRECTED", "CNT_GDOUBLE", "CNT_LOAD", "CNT_DROPPED"};
    read_counters(values);
    for (int i = 0; i < 6; i++) begin
      if (expected[i] >= 0 && values[i] !== 32'(expected[i]))
        error($sformatf("%s: %s expected %0d, got %0d", what, names[i], expected[i], values[i]));
    end
  endtask

  task automatic wait_at_least(string what, logic [11:0] address, logic [31:0] target, int limit);
    logic [31:0] value;
    int deadline = cycle + limit;
    forever begin
      ahb_read(address, value);
      if (value >= target) return;
      if (cycle > deadline) begin
        error($sformatf("%s: register 0x%03h still 0x%0h after %0d cycles, waiting for 0x%0h", what, address, value, limit, target));
        return;
      end
      tick(2);
    end
  endtask

  task automatic wait_sweeps(int count);
    logic [31:0] start;
    ahb_read(REG_SWEEP_COUNT, start);
    wait_at_least($sformatf("%0d sweeps", count), REG_SWEEP_COUNT, start + count, count * (8 * frames + 40) + 100);
  endtask

  task automatic wait_status_clear(int bit_index, int limit, string what);
    logic [31:0] status;
    int deadline = cycle + limit;
    forever begin
      ahb_read(REG_STATUS, status);
      if (!status[bit_index]) return;
      if (cycle > deadline) begin
        error($sformatf("%s: STATUS[%0d] still set after %0d cycles", what, bit_index, limit));
        return;
      end
    end
  endtask

  // Polls STATUS every cycle and returns in the cycle after the data phase that first shows the bit.
  task automatic wait_status_set(int bit_index, int limit, string what);
    int deadline = cycle + limit;
    while (1) begin
      ahb_op_t ops[$];
      logic [31:0] reads[$];
      ops.push_back(op_read(REG_STATUS));
      ahb_burst(ops, reads);
      if (reads[0][bit_index]) return;
      if (cycle > deadline) begin
        error($sformatf("%s: STATUS[%0d] never seen set in %0d cycles", what, bit_index, limit));
        return;
      end
    end
  endtask

  // ERROR LOG
  function automatic entry_t entry(int code, int tile, int frame);
    return '{code, tile, frame};
  endfunction

  function automatic string entry_text(logic [31:0] value);
    return $sformatf("%s tile %0d frame %0d sweep %0d", code_name(value[31:29]), value[25:24], value[20:16], value[15:0]);
  endfunction

  function automatic string expected_text(entry_t item);
    return $sformatf("%s tile %0d frame %0d", code_name(item.code), item.tile, item.frame);
  endfunction

  function automatic bit entry_matches(logic [31:0] value, entry_t item);
    return value[31:29] == 3'(item.code) && value[25:24] == 2'(item.tile) && value[20:16] == 5'(item.frame);
  endfunction

  task automatic drain_log(output logic [31:0] entries[$]);
    logic [31:0] value;
    entries = {};
    for (int i = 0; i <= LOG_DEPTH + 2; i++) begin
      ahb_read(REG_LOG, value);
      if (value == 32'h0) return;
      entries.push_back(value);
    end
    error("the log does not empty");
  endtask

  function automatic void compare_log(string what, logic [31:0] got[$], entry_t expected[$], bit ordered);
    bit used [$];
    foreach (got[i]) used.push_back(0);
    if (ordered) begin
      for (int i = 0; i < expected.size(); i++) begin
        if (i >= got.size()) error($sformatf("%s: log entry %0d missing, expected %s", what, i, expected_text(expected[i])));
        else if (!entry_matches(got[i], expected[i]))
          error($sformatf("%s: log entry %0d expected %s, got %s", what, i, expected_text(expected[i]), entry_text(got[i])));
      end
      for (int i = expected.size(); i < got.size(); i++)
        error($sformatf("%s: unexpected log entry %0d: %s", what, i, entry_text(got[i])));
    end else begin
      foreach (expected[k]) begin
        bit found = 0;
        foreach (got[i]) begin
          if (!found && !used[i] && entry_matches(got[i], expected[k])) begin
            used[i] = 1;
            found = 1;
          end
        end
        if (!found) error($sformatf("%s: expected log entry %s missing", what, expected_text(expected[k])));
      end
      foreach (got[i]) begin
        if (!used[i]) error($sformatf("%s: unexpected log entry %s", what, entry_text(got[i])));
      end
    end
  endfunction

  task automatic expect_log(string what, entry_t expected[$], bit ordered = 1);
    logic [31:0] got[$];
    drain_log(got);
    compare_log(what, got, expected, ordered);
  endtask

  task automatic expect_log_empty(string what);
    entry_t none[$];
    expect_log(what, none);
  endtask

  // FRAME BUS
  function automatic beat_t make_beat(int command, int tile, int frame, int word, logic [31:0] data, int hop = 0);
    return '{1'b1, header(command, hop, tile, frame, word), data};
  endfunction

  function automatic beat_t passing_beat();
    beat_t beat;
    beat.valid = ($urandom_range(7) != 0);
    beat.addr = 16'($urandom());
    beat.data = $urandom();
    if (beat.addr[13:10] == 4'd0) beat.addr[13:10] = 4'($urandom_range(15, 1));
    return beat;
  endfunction

  function automatic void fb_drive(beat_t beat);
    fb_in_valid = beat.valid;
    fb_in_addr = beat.addr;
    fb_in_data = beat.data;
  endfunction

  // Idle cycles carry random header and data with valid low.
  function automatic void fb_idle();
    fb_in_valid = 1'b0;
    fb_in_addr = 16'($urandom());
    fb_in_data = $urandom();
  endfunction

  task automatic send_beats(beat_t beats[$]);
    foreach (beats[i]) begin
      fb_drive(beats[i]);
      tick();
    end
    fb_idle();
  endtask

  task automatic send_beat(beat_t beat);
    beat_t beats[$];
    beats.push_back(beat);
    send_beats(beats);
  endtask

  function automatic void frame_beats(ref beat_t beats[$], input int tile, input int frame,
                                      input logic [3:0][31:0] words, input logic [15:0] crc);
    for (int w = 0; w < 4; w++) beats.push_back(make_beat(CMD_WORD, tile, frame, w, words[w]));
    beats.push_back(make_beat(CMD_REFERENCE, tile, frame, 0, {16'h0, crc}));
  endfunction

  task automatic send_frame(int tile, int frame, logic [3:0][31:0] words);
    beat_t beats[$];
    logic [15:0] crc = crc16(words);
    frame_beats(beats, tile, frame, words, crc);
    send_beats(beats);
    for (int w = 0; w < 4; w++) golden[tile][frame][w] = words[w];
    reference[tile][frame] = crc;
  endtask

  task automatic reload_frame(int tile, int frame);
    send_frame(tile, frame, golden_frame(tile, frame));
  endtask

  // A reference beat with no open frame: logged as LOAD_CRC, golden reference unchanged
  function automatic beat_t bad_reference(int tile, int frame);
    return make_beat(CMD_REFERENCE, tile, frame, 0, {16'h0, reference[tile][frame]});
  endfunction

  function automatic logic [31:0] random_used(int frame, int word);
    return $urandom() & used_bits(clusters, frame, word);
  endfunction

  function automatic logic [3:0][31:0] random_frame(int frame);
    logic [3:0][31:0] words;
    for (int w = 0; w < 4; w++) words[w] = random_used(frame, w);
    return words;
  endfunction

  function automatic logic [31:0] random_flip(int frame, int word, int count);
    logic [31:0] used = used_bits(clusters, frame, word);
    logic [31:0] flip = '0;
    if ($countones(used) < count) begin
      error($sformatf("frame %0d word %0d has fewer than %0d used bits", frame, word, count));
      return '0;
    end
    while ($countones(flip) < count) flip[$urandom_range(31)] = 1'b1;
    flip &= used;
    while ($countones(flip) < count) begin
      int b = $urandom_range(31);
      if (used[b]) flip[b] = 1'b1;
    end
    return flip;
  endfunction

  // Latch-only beat carrying the golden word with some bits flipped
  function automatic beat_t upset(int tile, int frame, int word, logic [31:0] flip);
    return make_beat(CMD_LATCH, tile, frame, word, golden[tile][frame][word] ^ flip);
  endfunction

  // LATCH READBACK
  function automatic logic [31:0] latch_address(int tile, int frame, int word);
    return {22'h0, 2'(tile), 1'b0, 5'(frame), 2'(word)};
  endfunction

  // The read goes out at the first slot start after the write whose lane cycle carries no loader beat of
  // the tile's column, and the word is in RDBK_DATA 7 cycles later (south row) or 9 (north row).
  function automatic int readback_slot(int written, int tile);
    int slot = written + 1;
    while ((slot - slot_origin) % 4 != 0 || lane_history[(slot - 2) % LANE_HISTORY][tile % 2]) slot++;
    return slot;
  endfunction

  function automatic int readback_ready(int written, int tile);
    return readback_slot(written, tile) + (tile >= 2 ? 9 : 7);
  endfunction

  task automatic read_latch(int tile, int frame, int word, output logic [31:0] value);
    ahb_op_t ops[$];
    logic [31:0] reads[$];
    int written = cycle + 1;
    int cleared;
    logic [31:0] status;
    ops.push_back(op_write(REG_RDBK_ADDR, latch_address(tile, frame, word)));
    ops.push_back(op_read(REG_STATUS));
    ahb_burst(ops, reads);
    if (!reads[0][STATUS_READBACK]) error("STATUS[4] not set in the cycle after an RDBK_ADDR write");
    poll_until(REG_STATUS, 32'h1 << STATUS_READBACK, 32'h0, 40, cleared, status);
    if (cleared < 0) error("STATUS[4] did not clear after an RDBK_ADDR write");
    else if (cleared != readback_ready(written, tile))
      error($sformatf("STATUS[4] cleared %0d cycles after an RDBK_ADDR write for tile %0d, expected %0d",
                      cleared - written, tile, readback_ready(written, tile) - written));
    ahb_read(REG_RDBK_DATA, value);
  endtask

  task automatic expect_latch(string what, int tile, int frame, int word, logic [31:0] expected);
    logic [31:0] value;
    read_latch(tile, frame, word, value);
    if (value !== expected)
      error($sformatf("%s: latch tile %0d frame %0d word %0d expected %08h, got %08h", what, tile, frame, word, expected, value));
  endtask

  // TEST INPUTS
  logic [47:0] stream [0:MAX_BEATS];
  int stream_beats = 0;
  logic [31:0] image_words [0:4 * MAX_FRAMES * 4 - 1];
  logic [15:0] image_refs [0:4 * MAX_FRAMES - 1];
  logic [7:0] image_checks [0:1023];
  logic [191:0] fabric_file [0:3 * MAX_VECTORS];
  logic [191:0] rewrite_file [0:3 * MAX_VECTORS];
  int vector_count = 0;
  string expected_values [string];

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit read_case(string name, bit strict);
    string folder = {"tests/cases/", name, "/"};
    string files[5] = '{"bitstream.hex", "image.hex", "refs.hex", "checks.hex", "expect.txt"};
    foreach (files[i]) begin
      if (!file_exists({folder, files[i]})) begin
        error($sformatf("test input %s%s is missing", folder, files[i]));
        return 0;
      end
    end
    read_expected(name);
    if (!expected_values.exists("clusters") || expected_values["clusters"].atoi() != clusters) begin
      error($sformatf("test inputs in %s are not made for %0d clusters, the size that ID gives", folder, clusters));
      return 0;
    end
    $readmemh({folder, "bitstream.hex"}, stream);
    $readmemh({folder, "image.hex"}, image_words);
    $readmemh({folder, "refs.hex"}, image_refs);
    $readmemh({folder, "checks.hex"}, image_checks);
    stream_beats = int'(stream[0]);
    if (stream_beats > MAX_BEATS) begin
      error($sformatf("%s: %0d beats is more than the testbench holds", name, stream_beats));
      return 0;
    end

    for (int t = 0; t < 4; t++) begin
      for (int f = 0; f < frames; f++) begin
        for (int w = 0; w < 4; w++) golden[t][f][w] = image_words[(t * frames + f) * 4 + w];
        reference[t][f] = image_refs[t * frames + f];
        if (strict && crc16(golden_frame(t, f)) !== reference[t][f])
          error($sformatf("%s: refs.hex tile %0d frame %0d is %04h, the CRC of image.hex is %04h",
                          name, t, f, reference[t][f], crc16(golden_frame(t, f))));
        for (int w = 0; w < 4; w++) begin
          if (image_checks[t * 256 + 4 * f + w] !== secded_check(golden[t][f][w]))
            error($sformatf("%s: checks.hex tile %0d address %0d disagrees with the SEC-DED code", name, t, 4 * f + w));
        end
        if (image_checks[t * 256 + 128 + f] !== secded_check({16'h0, reference[t][f]}))
          error($sformatf("%s: checks.hex tile %0d address %0d disagrees with the SEC-DED code", name, t, 128 + f));
      end
    end

    if (strict) begin
      int k = 1;
      if (stream_beats != 20 * frames) error($sformatf("%s: %0d beats, expected %0d", name, stream_beats, 20 * frames));
      for (int t = 0; t < 4; t++) begin
        for (int f = 0; f < frames; f++) begin
          for (int w = 0; w <= 4; w++) begin
            logic [47:0] expected = (w < 4) ? {header(CMD_WORD, 0, t, f, w), golden[t][f][w]}
                                             : {header(CMD_REFERENCE, 0, t, f, 0), 16'h0, reference[t][f]};
            if (k <= stream_beats && stream[k] !== expected)
              error($sformatf("%s: beat %0d is %012h, expected %012h", name, k, stream[k], expected));
            k++;
          end
        end
      end
    end
    return 1;
  endfunction

  function automatic bit read_fabric(string name);
    string path = {"tests/cases/", name, "/fabric.hex"};
    if (!file_exists(path)) begin
      error($sformatf("test input %s is missing", path));
      return 0;
    end
    $readmemh(path, fabric_file);
    vector_count = int'(fabric_file[0]);
    if (vector_count > MAX_VECTORS) begin
      error($sformatf("%s: %0d vectors is more than the testbench holds", path, vector_count));
      vector_count = MAX_VECTORS;
    end
    return 1;
  endfunction

  function automatic void read_expected(string name);
    string path = {"tests/cases/", name, "/expect.txt"};
    string line;
    int handle = $fopen(path, "r");
    expected_values.delete();
    if (handle == 0) begin
      error($sformatf("test input %s is missing", path));
      return;
    end
    while ($fgets(line, handle)) begin
      int split = -1;
      for (int i = 0; i < line.len(); i++) if (split < 0 && line.getc(i) == "=") split = i;
      if (split > 0) begin
        string value = line.substr(split + 1, line.len() - 1);
        while (value.len() > 0 && (value.getc(value.len() - 1) == "\n" || value.getc(value.len() - 1) == "\r" ||
                                   value.getc(value.len() - 1) == " "))
          value = value.substr(0, value.len() - 2);
        expected_values[line.substr(0, split - 1)] = value;
      end
    end
    $fclose(handle);
  endfunction

  task automatic send_stream(int first = 1, int last = -1);
    if (last < 0) last = stream_beats;
    for (int k = first; k <= last; k++) begin
      fb_drive('{1'b1, stream[k][47:32], stream[k][31:0]});
      tick();
    end
    fb_idle();
  endtask

  // Loads every tile from a case; the latches are written 7 cycles after the last beat.
  task automatic load_sector(string name);
    int start = cycle;
    if (!read_case(name, 1)) return;
    send_stream();
    tick(10);
    $display("cycle %0d: loaded %s, %0d beats from cycle %0d", cycle, name, stream_beats, start);
  endtask

  // Loads only the frames of a case that differ from the image in place
  task automatic load_changes(string name);
    logic [31:0] previous [4][MAX_FRAMES][4] = golden;
    logic [15:0] previous_reference [4][MAX_FRAMES] = reference;
    int start = cycle;
    int changed = 0;
    if (!read_case(name, 1)) return;
    for (int t = 0; t < 4; t++) begin
      for (int f = 0; f < frames; f++) begin
        bit differs = previous_reference[t][f] != reference[t][f];
        for (int w = 0; w < 4; w++) differs |= previous[t][f][w] != golden[t][f][w];
        if (differs) begin
          int first = 1 + 5 * (t * frames + f);
          send_stream(first, first + 4);
          changed++;
        end
      end
    end
    tick(10);
    if (expected_values.exists("frames_changed") && expected_values["frames_changed"].atoi() != changed)
      error($sformatf("%s: %0d frames differ from the image in place, expect.txt gives %s", name, changed,
                      expected_values["frames_changed"]));
    $display("cycle %0d: loaded %0d changed frames of %s from cycle %0d", cycle, changed, name, start);
  endtask

  // CONFIGURATION REWRITE
  // A latch-only beat at the south pins with vector line rewrite_line flips one switch-box select bit.
  // rewrite.hex holds the rows of the changed configuration, and rewrite_check is the first line
  // held to them.
  int rewrite_line = -1;
  int rewrite_check = -1;
  beat_t rewrite_beat;

  function automatic bit read_rewrite(string name);
    string path = {"tests/cases/", name, "/rewrite.hex"};
    string keys[6] = '{"rewrite_line", "rewrite_tile", "rewrite_frame", "rewrite_word", "rewrite_data", "rewrite_track"};
    int tile;
    rewrite_line = -1;
    foreach (keys[i]) begin
      if (!expected_values.exists(keys[i])) begin
        error($sformatf("config_rewrite: expect.txt of %s gives no %s", name, keys[i]));
        return 0;
      end
    end
    if (!file_exists(path)) begin
      error($sformatf("test input %s is missing", path));
      return 0;
    end
    $readmemh(path, rewrite_file);
    if (int'(rewrite_file[0]) != vector_count) begin
      error($sformatf("config_rewrite: %s has %0d rows, fabric.hex %0d", path, int'(rewrite_file[0]), vector_count));
      return 0;
    end
    tile = expected_values["rewrite_tile"].atoi();
    rewrite_beat = make_beat(CMD_LATCH, tile, expected_values["rewrite_frame"].atoi(),
                             expected_values["rewrite_word"].atoi(), 32'(expected_values["rewrite_data"].atohex()));
    rewrite_line = expected_values["rewrite_line"].atoi();

    // The beat reaches the tile's lane 4 cycles on (south row) or 5 (north row), which is the
    // tile's cycle 0. Cycle 2 may show either value, and cycle 3 on must show the new one.
    rewrite_check = rewrite_line + (tile >= 2 ? 5 : 4) + 3;
    return 1;
  endfunction

  // FABRIC VECTORS
  // Line k is driven in cycle start + 4 + k, where start is the data phase of the CTRL write that sets RUN.
  task automatic run_vectors(int start, int lines, track_mode_t after, bit rewrite = 0);
    int expected_first [4];
    wait_until(start + 4);
    for (int t = 0; t < 4; t++) begin
      first_drive[t] = -1;
      expected_first[t] = -1;
    end
    vector_errors = 0;
    track_mode = TRACKS_VECTORS;
    for (int k = 0; k < lines; k++) begin
      logic [191:0] inputs = fabric_file[1 + 3 * k];
      {trk_w_i, trk_s_i, trk_e_i, trk_n_i} = inputs;
      vector_expected = fabric_file[2 + 3 * k];
      vector_mask = fabric_file[3 + 3 * k];
      vector_line = k;
      vector_active = 1;
      if (rewrite && k == rewrite_line) fb_drive(rewrite_beat);
      if (rewrite && k == rewrite_line + 1) fb_idle();
      if (rewrite && k >= rewrite_check - 1) vector_phase = "config_rewrite vector";
      if (rewrite && k == rewrite_check - 1) vector_mask &= ~(fabric_file[2 + 3 * k] ^ rewrite_file[2 + 3 * k]);
      if (rewrite && k >= rewrite_check) vector_expected = rewrite_file[2 + 3 * k];
      for (int t = 0; t < 4; t++) begin
        if (expected_first[t] < 0 && (vector_expected & vector_mask & tile_tracks(t)) != '0) expected_first[t] = start + 4 + k;
      end
      tick();
    end
    vector_active = 0;
    vector_phase = "fabric vector";
    track_mode = after;
    if (vector_errors > 0) $display("cycle %0d: %0d of %0d fabric vectors failed", cycle, vector_errors, lines);
    else $display("cycle %0d: %0d fabric vectors passed", cycle, lines);
    for (int t = 0; t < 4; t++) begin
      if (first_drive[t] != expected_first[t])
        error($sformatf("tile %0d first drives a track in cycle %0d after the RUN write, expected %0d",
                        t, first_drive[t] - start, expected_first[t] - start));
      else if (expected_first[t] >= 0)
        $display("tile %0d first drives a track %0d cycles after the RUN write", t, first_drive[t] - start);
    end
  endtask

  // Returns the data phase of the CTRL write that it issues.
  task automatic write_ctrl(logic [31:0] value, output int data_phase);
    data_phase = cycle + 1;
    ahb_write(REG_CTRL, value);
  endtask

  // Polls a register every cycle and gives the data-phase cycles where its value changed.
  task automatic watch_register(logic [11:0] address, int length, output int changes[$], output logic [31:0] last);
    ahb_op_t ops[$];
    logic [31:0] reads[$];
    int first = cycle + 1;
    changes = {};
    repeat (length) ops.push_back(op_read(address));
    ahb_burst(ops, reads);
    for (int i = 1; i < reads.size(); i++) begin
      if (reads[i] != reads[i - 1]) changes.push_back(first + i);
    end
    last = reads[reads.size() - 1];
  endtask

  // RESET
  task automatic apply_reset(int length);
    rst_n = 1'b0;
    tick(length);
    rst_n = 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    fb_idle();
    wait_until(8);
    rst_n = 1'b1;
    tick(2);
  endtask

  task automatic read_identity();
    logic [31:0] id;
    ahb_read(REG_ID, id);
    expect_value("ID[31:16]", 16'hDFAB, id[31:16]);
    if (id[7:0] < 6 || id[7:0] > 10 || id[15:8] != 3 * id[7:0] + 1) begin
      error($sformatf("ID 0x%08h: F and C do not fit F = 3C + 1 with C from 6 to 10", id));
    end else begin
      frames = id[15:8];
      clusters = id[7:0];
    end
  endtask

  `include "sector_tb_tests.svh"

  // MAIN
  initial begin
    string test = "workload";
    void'($value$plusargs("test=%s", test));
    power_on();
    read_identity();
    $display("cycle %0d: test %s, %0d clusters, %0d frames per tile", cycle, test, clusters, frames);
    case (test)
      "workload":        test_workload();
      "framebus":        test_framebus();
      "scrub":           test_scrub();
      "secded":          test_secded();
      "ahb":             test_ahb();
      "collide": begin
        test_collide();
        apply_reset(6);
        test_latch_repair();
      end
      "reset":           test_reset();
      "fabric":          test_fabric();
      "bad_reference":   test_bad_reference();
      "dense":           test_dense();
      "readback_stream": test_readback_stream();
      "sweep_double":    test_sweep_double();
      default:           error($sformatf("unknown test %s", test));
    endcase
    tick(4);
    $display("cycle %0d: %0d errors", cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
