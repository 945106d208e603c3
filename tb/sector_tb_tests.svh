// COMMON STEPS

function automatic int any_cluster_frame();
  return $urandom_range(3 * clusters - 1);
endfunction

// Words 0 and 2 of every cluster frame are fully used while each cluster holds at least 8
// switch-box selects, which is the case at 6 and 7 clusters. Word 1 of a cluster's last frame ends
// in two bits without a latch.
function automatic int any_full_word();
  return 2 * $urandom_range(1);
endfunction

function automatic logic [31:0] marks_all();
  return (32'h1 << frames) - 1;
endfunction

function automatic int other_bit(int taken);
  return (taken + 1 + $urandom_range(30)) % 32;
endfunction

task automatic inject(int tile, int address, logic [31:0] data_mask, logic [7:0] check_mask);
  ahb_op_t ops[$];
  logic [31:0] reads[$];
  ops.push_back(op_write(REG_INJ_DATA, data_mask));
  ops.push_back(op_write(REG_INJ_CHECK, {24'h0, check_mask}));
  ops.push_back(op_write(REG_INJ_ADDR, {22'h0, 2'(tile), 8'(address)}));
  ops.push_back(op_read(REG_STATUS));
  ahb_burst(ops, reads);
  if (!reads[0][STATUS_INJECTION]) error("STATUS[5] not set in the cycle after an INJ_ADDR write");
  wait_status_clear(STATUS_INJECTION, 200, "injection");
endtask

task automatic wait_log_entries(int count, int limit, string what);
  logic [31:0] status;
  int deadline = cycle + limit;
  forever begin
    ahb_read(REG_STATUS, status);
    if (status[12:8] >= count) return;
    if (cycle > deadline) begin
      error($sformatf("%s: %0d log entries after %0d cycles, waiting for %0d", what, status[12:8], limit, count));
      return;
    end
    tick(2);
  end
endtask

task automatic expect_marks(string what, int tile, logic [31:0] expected);
  expect_register({what, $sformatf(": MARKS%0d", tile)}, REG_MARKS0 + 12'(4 * tile), expected);
endtask

function automatic void expect_sweep_field(string what, logic [31:0] got[$], logic [31:0] low, logic [31:0] high);
  foreach (got[i]) begin
    if (got[i][15:0] < low[15:0] || got[i][15:0] > high[15:0])
      error($sformatf("%s: entry %s carries sweep %0d, SWEEP_COUNT was %0d to %0d", what, entry_text(got[i]), got[i][15:0], low, high));
  end
endfunction

// WORKLOAD
// Load, then sweep, golden scrub, fabric and passing frame-bus traffic together; measures the sweep and the frame bus.
task automatic test_workload();
  int start;
  bit traffic_on = 1;
  int changes[$];
  logic [31:0] last;
  logic [31:0] status;
  int sweep_cycles = 0;
  int gscrub_changes[$];
  int gscrub_cycles = 0;

  if (!read_fabric("workload")) return;
  track_mode = TRACKS_RANDOM;
  load_sector("workload");
  track_mode = TRACKS_ZERO;
  tick(2);

  write_ctrl(SWEEP_EN | GSCRUB_EN | RUN_ALL, start);
  fork
    run_vectors(start, vector_count, TRACKS_RANDOM);

    begin
      int marker_at = start + 12;
      while (traffic_on) begin
        beat_t beat = passing_beat();
        if (cycle == marker_at) begin
          beat = '{1'b1, header(CMD_WORD, 1, 0, 0, 0), 32'hF1A6_0003};
          marker_data = beat.data;
          marker_cycle = cycle;
          marker_armed = 1;
        end
        fb_drive(beat);
        tick();
      end
      fb_idle();
    end

    begin
      watch_register(REG_SWEEP_COUNT, 3 * 4 * frames + 40, changes, last);
      ahb_read(REG_STATUS, status);
      watch_register(REG_GSCRUB_COUNT, 42 * frames + 60 - (cycle - start), gscrub_changes, last);
      traffic_on = 0;
    end
  join

  // Steady sweep: cycles between completions
  if (changes.size() < 3) begin
    error($sformatf("only %0d sweep completions seen in %0d cycles", changes.size(), 12 * frames + 40));
  end else begin
    for (int i = 1; i < changes.size(); i++) begin
      sweep_cycles = changes[i] - changes[i - 1];
      if (sweep_cycles != 4 * frames) error($sformatf("a sweep took %0d cycles, expected %0d", sweep_cycles, 4 * frames));
    end
  end
  if (gscrub_changes.size() < 2) begin
    error($sformatf("only %0d golden-scrub passes completed in %0d cycles", gscrub_changes.size(), 42 * frames + 60));
  end else begin
    gscrub_cycles = gscrub_changes[1] - gscrub_changes[0];
    if (gscrub_cycles < 18 * frames || gscrub_cycles > 22 * frames)
      error($sformatf("a golden-scrub pass took %0d cycles, expected about %0d", gscrub_cycles, 20 * frames));
  end
  expect_value("STATUS[0] with the sweep enabled", 1, status[STATUS_SWEEP]);
  expect_value("STATUS[2] with the golden scrub enabled", 1, status[STATUS_GSCRUB]);
  if (marker_latency != 3) error($sformatf("frame-bus latency %0d cycles, expected 3", marker_latency));
  expect_log_empty("after the workload");
  expect_counters("after the workload", 0, 0, 0, 0, 0, 0);

  $display("FIGURE sweep_cycles %0d", sweep_cycles);
  $display("FIGURE sweep_frames %0d", frames);
  $display("FIGURE fb_latency_cycles %0d", marker_latency);
  $display("FIGURE gscrub_cycles %0d", gscrub_cycles);
endtask

// FRAME BUS
task automatic frames_between_fillers(ref beat_t beats[$], input int tiles[4], input int frames_sent[4]);
  for (int i = 0; i < 4; i++) begin
    beat_t frame_part[$];
    frame_beats(frame_part, tiles[i], frames_sent[i], golden_frame(tiles[i], frames_sent[i]), reference[tiles[i]][frames_sent[i]]);
    foreach (frame_part[k]) begin
      repeat ($urandom_range(2)) begin
        beat_t filler = passing_beat();
        case ($urandom_range(2))
          0: filler.addr[15:10] = {2'(CMD_NOP), 4'd0};
          1: filler.valid = 1'b0;
          default: ;
        endcase
        beats.push_back(filler);
      end
      beats.push_back(frame_part[k]);
    end
  end
endtask

task automatic test_framebus();
  beat_t beats[$];
  int tiles [4] = '{0, 1, 2, 3};
  int frames_sent [4];

  if (!read_case("workload", 1)) return;
  track_mode = TRACKS_RANDOM;
  for (int i = 0; i < 4; i++) frames_sent[i] = $urandom_range(frames - 1);

  // Random passing traffic, then back-to-back valid beats with every hop count
  repeat (24) begin
    fb_drive(passing_beat());
    tick();
  end
  for (int i = 0; i < 30; i++) begin
    beat_t beat = passing_beat();
    beat.valid = 1'b1;
    beat.addr[13:10] = 4'(1 + i % 15);
    fb_drive(beat);
    tick();
  end

  // Frames taken here, between passing beats, hop-0 no-ops and idle cycles
  frames_between_fillers(beats, tiles, frames_sent);
  send_beats(beats);
  tick(6);
  expect_log_empty("frames between other beats");

  // Reset in mid-traffic: nothing is forwarded from the fourth cycle of reset on
  fork
    begin
      tick(3);
      apply_reset(5);
    end
    repeat (14) begin
      beat_t beat = passing_beat();
      beat.valid = 1'b1;
      fb_drive(beat);
      tick();
    end
  join
  fb_idle();

  // The same frames again right after reset, each followed by a no-op that names it
  beats = {};
  for (int i = 0; i < 4; i++) begin
    frame_beats(beats, tiles[i], frames_sent[i], golden_frame(tiles[i], frames_sent[i]), reference[tiles[i]][frames_sent[i]]);
    beats.push_back(make_beat(CMD_NOP, tiles[i], frames_sent[i], 1, $urandom()));
  end
  send_beats(beats);
  tick(6);
  if (predicted_load_errors.size() != 0) error("testbench: its loader reference predicts a LOAD_CRC");
  expect_log_empty("frames after reset");
  expect_register("CNT_LOAD", REG_CNT_LOAD, 0);
  expect_latch("frame sent between other beats", 0, frames_sent[0], 1, golden[0][frames_sent[0]][1] & used_bits(clusters, frames_sent[0], 1));
  expect_latch("frame sent between other beats", 3, frames_sent[3], 0, golden[3][frames_sent[3]][0] & used_bits(clusters, frames_sent[3], 0));
endtask

// SCRUB AND REPAIR
task automatic test_scrub();
  logic [31:0] low;
  logic [31:0] high;
  logic [31:0] got[$];
  entry_t expected[$];
  int frame_a = any_cluster_frame();
  int frame_b = (frame_a + 3) % (3 * clusters);
  int frame_c = (frame_a + 7) % (3 * clusters);
  int word_a = any_full_word();
  int word_b [4];
  int order[$];
  int persistent_frame = frames - 1;
  logic [3:0][31:0] words;
  logic [3:0][31:0] words_tile3;
  beat_t beats[$];

  load_sector("workload");
  ahb_write(REG_CTRL, SWEEP_EN | GSCRUB_EN);

  // Upsets in one word of tile 0, in one frame of all four tiles, and in two words of one frame
  beats.push_back(upset(0, frame_a, word_a, random_flip(frame_a, word_a, 1)));
  for (int t = 3; t >= 0; t--) begin
    word_b[t] = (t + 1) % 3;
    beats.push_back(upset(t, frame_b, word_b[t], random_flip(frame_b, word_b[t], 1 + t)));
  end
  beats.push_back(upset(2, frame_c, 0, random_flip(frame_c, 0, 2)));
  beats.push_back(upset(2, frame_c, 2, random_flip(frame_c, 2, 1)));
  ahb_read(REG_SWEEP_COUNT, low);
  send_beats(beats);
  wait_status_set(STATUS_REPAIR, 8 * frames + 100, "repair");
  wait_at_least("six repairs", REG_CNT_REPAIRED, 6, 12 * frames + 300);
  ahb_read(REG_SWEEP_COUNT, high);
  drain_log(got);
  expected = '{entry(REPAIRED, 0, frame_a), entry(REPAIRED, 0, frame_b), entry(REPAIRED, 1, frame_b),
               entry(REPAIRED, 2, frame_b), entry(REPAIRED, 3, frame_b), entry(REPAIRED, 2, frame_c)};
  compare_log("upsets", got, expected, 0);
  expect_sweep_field("upsets", got, low, high);
  foreach (got[i]) if (got[i][20:16] == 5'(frame_b)) order.push_back(got[i][25:24]);
  foreach (order[i]) begin
    if (order[i] != i) error($sformatf("the four tiles of frame %0d were logged in the order %p, expected tile order", frame_b, order));
  end
  expect_latch("after a repair", 0, frame_a, word_a, golden[0][frame_a][word_a]);
  expect_latch("after a repair", 0, frame_b, word_b[0], golden[0][frame_b][word_b[0]]);
  expect_latch("after a repair", 3, frame_b, word_b[3], golden[3][frame_b][word_b[3]]);
  expect_latch("after a repair", 2, frame_c, 0, golden[2][frame_c][0]);
  expect_latch("after a repair", 2, frame_c, 2, golden[2][frame_c][2]);
  expect_counters("after six repairs", 6, 0, 0, 0, 0, 0);

  // Persistent faults: an unused bit loaded as 1, in the tile frame of tile 0 and frame 2 of tile 3.
  // Bit 31 of word 1 has no latch in either: E selects never reach the tile frame, and cluster
  // bits 318 and 319 are unused.
  words = golden_frame(0, persistent_frame);
  words[1][31] = 1'b1;
  words_tile3 = golden_frame(3, 2);
  words_tile3[1][31] = 1'b1;
  send_frame(0, persistent_frame, words);
  send_frame(3, 2, words_tile3);
  wait_at_least("two persistent faults", REG_CNT_PERSISTENT, 2, 12 * frames + 300);
  expected = '{entry(PERSISTENT, 0, persistent_frame), entry(PERSISTENT, 3, 2)};
  expect_log("persistent faults", expected, 0);
  expect_marks("persistent faults", 0, 32'h1 << persistent_frame);
  expect_marks("persistent faults", 3, 32'h1 << 2);
  expect_latch("bit without a latch", 0, persistent_frame, 1, words[1] & used_bits(clusters, persistent_frame, 1));
  wait_sweeps(2);
  expect_log_empty("sweeps over marked frames");
  expect_counters("sweeps over marked frames", 6, 2, 0, 0, 0, 0);

  // A mark clears on a write of 1 to its own bit
  ahb_write(REG_MARKS0, marks_all() & ~(32'h1 << persistent_frame));
  expect_marks("write of 1 to the other bits", 0, 32'h1 << persistent_frame);
  ahb_write(REG_MARKS0, 32'h1 << persistent_frame);
  expect_marks("write of 1 to the mark", 0, 32'h0);
  expect_marks("write to MARKS0", 3, 32'h1 << 2);
  wait_at_least("persistent fault after its mark is cleared", REG_CNT_PERSISTENT, 3, 8 * frames + 200);
  expected = '{entry(PERSISTENT, 0, persistent_frame)};
  expect_log("persistent fault after its mark is cleared", expected);
  expect_marks("persistent fault found again", 0, 32'h1 << persistent_frame);

  // Loading a frame clears its mark
  words[1][31] = 1'b0;
  words_tile3[1][31] = 1'b0;
  send_frame(0, persistent_frame, words);
  send_frame(3, 2, words_tile3);
  expect_marks("frame loaded again", 0, 32'h0);
  expect_marks("frame loaded again", 3, 32'h0);
  wait_sweeps(1);
  expect_log_empty("frames loaded again");
  expect_counters("end of scrub", 6, 3, 0, 0, 0, 0);
endtask

// DOUBLE ERRORS IN REFERENCES
// With the golden scrub off, a double error in a reference is logged once over 40 sweeps. Every other
// reference gets one during those sweeps, and then a lone reference beat of each frame clears its mark.
function automatic logic [31:0] double_mask(int index, output logic [7:0] check_mask);
  int first = index % 16;
  int second = (first + 1 + index / 16) % 16;
  check_mask = 8'h00;
  case (index % 3)
    0: return (32'h1 << first) | (32'h1 << second);
    1: begin
      check_mask = (8'h1 << (index % 8)) | (8'h1 << ((index + 3) % 8));
      return 32'h0;
    end
    default: begin
      check_mask = 8'h1 << (index % 8);
      return 32'h1 << first;
    end
  endcase
endfunction

// Reads LOG until it is empty, keeping the entries
task automatic collect_log(ref logic [31:0] collected[$]);
  logic [31:0] value;
  for (int i = 0; i <= LOG_DEPTH; i++) begin
    ahb_read(REG_LOG, value);
    if (value == 0) return;
    collected.push_back(value);
  end
endtask

task automatic double_references();
  int first_tile = 0;
  int first_frame = 6;
  int sweeps = 40;
  logic [31:0] injected_at;
  logic [31:0] now;
  logic [31:0] counts[6];
  logic [31:0] collected[$];
  entry_t expected[$];
  bit streaming = 1;

  ahb_write(REG_CTRL, SWEEP_EN);
  tick(8);
  read_counters(counts);
  for (int t = 0; t < 4; t++) expect_marks("before the double errors", t, 32'h0);

  // One double error, seen by the sweep alone
  ahb_read(REG_SWEEP_COUNT, injected_at);
  inject(first_tile, 128 + first_frame, 32'h0000_0011, 8'h00);
  wait_sweeps(2);
  expected = '{entry(GOLDEN_DOUBLE, first_tile, first_frame)};
  expect_log("double error in a reference", expected);
  expect_marks("double error in a reference", first_tile, 32'h1 << first_frame);

  // Then one in every other reference, with the log read after each injection
  for (int f = 0; f < frames; f++) begin
    for (int t = 0; t < 4; t++) begin
      logic [7:0] check_mask;
      logic [31:0] data_mask = double_mask(4 * f + t, check_mask);
      if (t == first_tile && f == first_frame) continue;
      inject(t, 128 + f, data_mask, check_mask);
      collect_log(collected);
    end
  end

  // The rest of the 40 sweeps
  forever begin
    ahb_read(REG_SWEEP_COUNT, now);
    if (now >= injected_at + sweeps) break;
    collect_log(collected);
    tick(60);
  end
  collect_log(collected);
  $display("cycle %0d: %0d sweeps since the first double error", cycle, now - injected_at);

  // Each reference logged once
  expected = {};
  for (int f = 0; f < frames; f++) begin
    for (int t = 0; t < 4; t++) begin
      if (!(t == first_tile && f == first_frame)) expected.push_back(entry(GOLDEN_DOUBLE, t, f));
    end
  end
  compare_log("double errors in every reference", collected, expected, 0);
  expect_counters("double errors in every reference", counts[0], counts[1], -1, counts[3] + 4 * frames, counts[4], counts[5]);
  for (int t = 0; t < 4; t++) expect_marks("double errors in every reference", t, marks_all());

  // A lone reference beat is a LOAD_CRC, rewrites the reference and clears the mark
  collected = {};
  fork
    begin
      beat_t beats[$];
      for (int t = 0; t < 4; t++) begin
        for (int f = 0; f < frames; f++) beats.push_back(bad_reference(t, f));
      end
      send_beats(beats);
      tick(6);
      streaming = 0;
    end
    while (streaming) begin
      ahb_op_t ops[$];
      logic [31:0] reads[$];
      repeat (8) ops.push_back(op_read(REG_LOG));
      ahb_burst(ops, reads);
      foreach (reads[i]) if (reads[i] != 0) collected.push_back(reads[i]);
    end
  join
  expected = {};
  for (int t = 0; t < 4; t++) begin
    for (int f = 0; f < frames; f++) expected.push_back(entry(LOAD_CRC, t, f));
  end
  compare_log("lone reference beats", collected, expected, 1);
  for (int t = 0; t < 4; t++) expect_marks("lone reference beats", t, 32'h0);
  expect_counters("lone reference beats", counts[0], counts[1], -1, counts[3] + 4 * frames, counts[4] + 4 * frames, counts[5]);
endtask

// SEC-DED AND GOLDEN SCRUB
int gscrub_start = 0;

// Golden address that the golden scrub's pointers reach about 4 x margin cycles from now
function automatic int golden_ahead(int margin);
  int index = ((cycle - gscrub_start) / 4 + margin) % (5 * frames);
  return index < 4 * frames ? index : 128 + index - 4 * frames;
endfunction

task automatic test_secded();
  logic [31:0] got[$];
  entry_t expected[$];
  logic [31:0] injected_at;
  logic [31:0] now;
  int reference_frame = 1;
  int single_address;
  int single_bit = $urandom_range(31);
  int double_frame;
  int behind_frame;
  int upset_word = any_full_word();
  logic [31:0] behind_flip;
  int pair_address;
  int changes[$];
  logic [31:0] last;

  load_sector("workload");
  write_ctrl(SWEEP_EN | GSCRUB_EN, gscrub_start);

  // Single errors in two consecutive words of tile 0, while the sweep reads check port 1 in every
  // cycle. Each write-back displaces the read of tile 3, so tile 0 reads the second word in its next slot.
  pair_address = golden_ahead(24);
  inject(0, pair_address, 32'h1 << single_bit, 8'h00);
  inject(0, pair_address + 1, 32'h1 << other_bit(single_bit), 8'h00);
  watch_register(REG_CNT_GCORRECTED, 4 * 24 + 40, changes, last);
  if (changes.size() != 2 || last != 2)
    error($sformatf("two single errors in consecutive words: CNT_GCORRECTED changed %0d times, to %0d", changes.size(), last));
  else if (changes[1] - changes[0] != 4)
    error($sformatf("write-backs of consecutive words of tile 0 %0d cycles apart, expected one slot of 4", changes[1] - changes[0]));

  // Double error in a reference of tile 3, found by the sweep long before the golden scrub gets there
  ahb_read(REG_SWEEP_COUNT, injected_at);
  inject(3, 128 + reference_frame, 32'h0000_0011, 8'h00);

  // Ahead of the golden scrub: a data error in tile 0, a check-bit error in tile 1, a double error in tile 2
  single_address = golden_ahead(14);
  inject(0, single_address, 32'h1 << single_bit, 8'h00);
  inject(1, golden_ahead(14), 32'h0, 8'h1 << $urandom_range(7));
  double_frame = golden_ahead(14) / 4;
  inject(2, 4 * double_frame + 3, 32'h8000_0001, 8'h00);
  wait_at_least("two single errors corrected", REG_CNT_GCORRECTED, 4, 24 * frames + 100);
  wait_at_least("two double errors", REG_CNT_GDOUBLE, 2, 24 * frames + 100);
  expected = '{entry(GOLDEN_DOUBLE, 3, reference_frame), entry(GOLDEN_DOUBLE, 2, double_frame)};
  expect_log("double errors in a reference and in a word", expected, 0);
  expect_marks("double error in a reference", 3, 32'h1 << reference_frame);
  expect_marks("double error in a word", 2, 32'h1 << double_frame);

  // A second single error in the word that was corrected, and a double error behind the pointer;
  // then an upset in each frame. The first repairs through the correction, the second must write nothing.
  inject(0, single_address, 32'h1 << other_bit(single_bit), 8'h00);
  behind_frame = ((cycle - gscrub_start) / 4 - 12) / 4;
  inject(1, 4 * behind_frame + 2, 32'h0000_0300, 8'h00);
  behind_flip = random_flip(behind_frame, 0, 1);
  send_beat(upset(0, single_address / 4, upset_word, random_flip(single_address / 4, upset_word, 2)));
  send_beat(upset(1, behind_frame, 0, behind_flip));
  wait_at_least("repair after two single errors", REG_CNT_REPAIRED, 1, 12 * frames + 300);
  wait_at_least("repair that meets a double error", REG_CNT_GDOUBLE, 3, 12 * frames + 300);
  expected = '{entry(REPAIRED, 0, single_address / 4), entry(GOLDEN_DOUBLE, 1, behind_frame)};
  expect_log("repairs", expected, 0);
  expect_latch("repair from a corrected word", 0, single_address / 4, upset_word, golden[0][single_address / 4][upset_word]);
  expect_latch("repair that meets a double error", 1, behind_frame, 0, golden[1][behind_frame][0] ^ behind_flip);
  expect_marks("repair that meets a double error", 1, 32'h1 << behind_frame);

  // The reference is rebuilt when the golden scrub reaches it, which counts once, and never logged again.
  // The next single error in tile 0 waits for the following pass, so the count holds for a while.
  wait_at_least("reference rebuilt", REG_CNT_GCORRECTED, 5, 24 * frames + 200);
  tick(24);
  expect_register("CNT_GCORRECTED after the reference is rebuilt", REG_CNT_GCORRECTED, 5);
  wait_sweeps(1);
  ahb_read(REG_SWEEP_COUNT, now);
  $display("cycle %0d: the double error in a reference has been in place for %0d sweeps", cycle, now - injected_at);
  expect_log_empty("sweeps over a marked reference");
  ahb_write(REG_MARKS0 + 12'hC, 32'h1 << reference_frame);
  wait_sweeps(1);
  expect_log_empty("rebuilt reference");

  // A single error in the rebuilt reference is corrected on the fly for the comparison
  inject(3, 128 + reference_frame, 32'h1 << $urandom_range(15), 8'h00);
  wait_sweeps(2);
  expect_log_empty("single error in the rebuilt reference");

  reload_frame(2, double_frame);
  reload_frame(1, behind_frame);
  expect_marks("frames loaded again", 1, 32'h0);
  expect_marks("frames loaded again", 2, 32'h0);
  expect_counters("end of secded", 1, 0, -1, 3, 0, 0);

  double_references();
endtask

// AHB-LITE REGISTERS
task automatic test_ahb();
  ahb_op_t ops[$];
  logic [31:0] reads[$];
  logic [31:0] value;
  logic [31:0] pattern;
  logic [31:0] sweeps;
  logic [11:0] unmapped[$];
  int frame;
  beat_t beats[$];
  logic [31:0] written [4];

  // Reset values
  for (int address = 0; address <= 12'h07C; address += 4) ops.push_back(op_read(12'(address)));
  ahb_burst(ops, reads);
  for (int i = 0; i < reads.size(); i++) begin
    logic [31:0] expected_value = (i * 4 == REG_ID) ? {16'hDFAB, 8'(frames), 8'(clusters)} : 32'h0;
    if (reads[i] !== expected_value)
      error($sformatf("register 0x%03h after reset: expected 0x%08h, got 0x%08h", i * 4, expected_value, reads[i]));
  end

  // A write in reset is not taken
  fork
    apply_reset(5);
    begin
      tick(1);
      ahb_write(REG_INJ_DATA, 32'hDEAD_BEEF);
    end
  join
  expect_register("INJ_DATA written in reset", REG_INJ_DATA, 32'h0);

  // Read right after write, other sizes, SEQ
  pattern = $urandom();
  ops = '{op_write(REG_INJ_DATA, pattern), op_read(REG_INJ_DATA), op_write(REG_INJ_CHECK, 32'h0000_005A), op_read(REG_INJ_CHECK)};
  ahb_burst(ops, reads);
  expect_value("INJ_DATA read right after its write", pattern, reads[0]);
  expect_value("INJ_CHECK read right after its write", 32'h5A, reads[1] & 32'hFF);
  for (int size = 0; size < 2; size++) begin
    pattern = $urandom();
    ops = '{op_write(REG_INJ_DATA, pattern)};
    ahb_burst(ops, reads, 3'(size));
    expect_register($sformatf("INJ_DATA after a write of size %0d", size), REG_INJ_DATA, pattern);
  end
  pattern = $urandom();
  ops = '{op_write(REG_INJ_DATA, pattern), op_read(REG_INJ_DATA)};
  ahb_burst(ops, reads, 3'b010, 2'b11);
  expect_value("INJ_DATA written and read with SEQ", pattern, reads[0]);

  // Transfers that are not taken: IDLE, BUSY, hsel low, hready low
  ops = '{op_write(REG_INJ_DATA, ~pattern)};
  ahb_burst(ops, reads, 3'b010, 2'b00);
  ahb_burst(ops, reads, 3'b010, 2'b01);
  ahb_hsel = 1'b0;
  ahb_htrans = 2'b10;
  ahb_haddr = REG_INJ_DATA;
  ahb_hwrite = 1'b1;
  tick();
  ahb_htrans = 2'b00;
  ahb_hwdata = ~pattern;
  ahb_hsel = 1'b1;
  ahb_hready = 1'b0;
  ahb_htrans = 2'b10;
  tick();
  ahb_hsel = 1'b0;
  ahb_hready = 1'b1;
  ahb_htrans = 2'b00;
  tick();
  expect_register("INJ_DATA after transfers that are not taken", REG_INJ_DATA, pattern);

  // Unmapped addresses read 0 and ignore writes
  unmapped = '{12'h028, 12'h02C, 12'h048, 12'h04C, 12'h064, 12'h07C, 12'h100, 12'h438, 12'h838, 12'hFFC};
  ops = {};
  foreach (unmapped[i]) ops.push_back(op_write(unmapped[i], 32'hFFFF_FFFF));
  foreach (unmapped[i]) ops.push_back(op_read(unmapped[i]));
  ops.push_back(op_read(REG_INJ_DATA));
  ahb_burst(ops, reads);
  foreach (unmapped[i]) expect_value($sformatf("unmapped address 0x%03h", unmapped[i]), 32'h0, reads[i]);
  expect_value("INJ_DATA after writes to other addresses", pattern, reads[unmapped.size()]);

  // Read-only and W1C registers ignore other writes
  ops = '{op_write(REG_ID, 32'h0), op_write(REG_STATUS, 32'hFFFF_FFFF), op_write(REG_SWEEP_COUNT, 32'hFFFF_FFFF),
          op_write(REG_GSCRUB_COUNT, 32'hFFFF_FFFF), op_write(REG_RDBK_DATA, 32'hFFFF_FFFF), op_write(REG_LOG, 32'hFFFF_FFFF),
          op_write(REG_MARKS0, 32'hFFFF_FFFF), op_write(REG_MARKS0 + 12'h4, 32'hFFFF_FFFF),
          op_write(REG_MARKS0 + 12'h8, 32'hFFFF_FFFF), op_write(REG_MARKS0 + 12'hC, 32'hFFFF_FFFF),
          op_read(REG_ID), op_read(REG_STATUS), op_read(REG_SWEEP_COUNT), op_read(REG_GSCRUB_COUNT),
          op_read(REG_RDBK_DATA), op_read(REG_LOG), op_read(REG_MARKS0), op_read(REG_MARKS0 + 12'h4),
          op_read(REG_MARKS0 + 12'h8), op_read(REG_MARKS0 + 12'hC)};
  ahb_burst(ops, reads);
  expect_value("ID after a write", {16'hDFAB, 8'(frames), 8'(clusters)}, reads[0]);
  for (int i = 1; i < 10; i++) expect_value($sformatf("register 0x%03h after a write", ops[10 + i].addr), 32'h0, reads[i]);

  // Readback window on latches written through the pins
  frame = any_cluster_frame();
  for (int t = 0; t < 4; t++) begin
    written[t] = $urandom();
    beats.push_back(make_beat(CMD_LATCH, t, frame, t % 3, written[t]));
  end
  send_beats(beats);
  tick(8);
  expect_latch("readback window", 1, frame, 1, written[1]);
  expect_register("RDBK_ADDR", REG_RDBK_ADDR, latch_address(1, frame, 1));

  // A second RDBK_ADDR write while the first is busy is ignored
  ops = '{op_write(REG_RDBK_ADDR, latch_address(2, frame, 2)), op_write(REG_RDBK_ADDR, latch_address(3, frame, 0)),
          op_read(REG_RDBK_ADDR)};
  repeat (14) ops.push_back(op_read(REG_STATUS));
  ops.push_back(op_read(REG_RDBK_DATA));
  ahb_burst(ops, reads);
  expect_value("RDBK_ADDR after a write while busy", latch_address(2, frame, 2), reads[0]);
  expect_value("STATUS[4] after the RDBK_ADDR write", 1, reads[1][STATUS_READBACK]);
  expect_value("STATUS[4] 16 cycles after the RDBK_ADDR write", 0, reads[14][STATUS_READBACK]);
  expect_value("RDBK_DATA after a write while busy", written[2], reads[15]);

  // A second INJ_ADDR write while busy is ignored; zero masks leave the golden word as it is
  ops = '{op_write(REG_INJ_DATA, 32'h0), op_write(REG_INJ_CHECK, 32'h0), op_write(REG_INJ_ADDR, 32'h0000_0105),
          op_write(REG_INJ_ADDR, 32'h0000_0306), op_read(REG_INJ_ADDR), op_read(REG_STATUS)};
  ahb_burst(ops, reads);
  expect_value("INJ_ADDR after a write while busy", 32'h0000_0105, reads[0]);
  expect_value("STATUS[5] during an injection", 1, reads[1][STATUS_INJECTION]);
  wait_status_clear(STATUS_INJECTION, 100, "injection with zero masks");

  // STATUS[3] follows the loader's open frame
  frame = any_cluster_frame();
  send_frame(1, frame, random_frame(frame));
  tick(3);
  send_beat(make_beat(CMD_WORD, 1, frame, 0, golden[1][frame][0]));
  expect_register("STATUS[3] after word 0", REG_STATUS, 32'h1 << STATUS_OPEN, 32'h1 << STATUS_OPEN);
  for (int w = 1; w < 4; w++) send_beat(make_beat(CMD_WORD, 1, frame, w, golden[1][frame][w]));
  send_beat(make_beat(CMD_REFERENCE, 1, frame, 0, {16'h0, reference[1][frame]}));
  expect_register("STATUS[3] after the reference", REG_STATUS, 32'h0, 32'h1 << STATUS_OPEN);
  expect_register("CNT_LOAD after whole frames", REG_CNT_LOAD, 32'h0);

  // The log keeps 16 entries in order; more are counted as dropped
  ahb_read(REG_SWEEP_COUNT, sweeps);
  for (int i = 0; i < LOG_DEPTH + 4; i++) send_beat(bad_reference(i % 4, (3 * i) % frames));
  tick(3);
  ahb_read(REG_STATUS, value);
  expect_value("STATUS[6] with a full log", 1, value[STATUS_LOG_FULL]);
  expect_value("STATUS[12:8] with a full log", LOG_DEPTH, value[12:8]);
  expect_counters("full log", 0, 0, 0, 0, LOG_DEPTH + 4, 4);
  ops = {};
  for (int i = 0; i < LOG_DEPTH; i++) begin
    ops.push_back(op_read(REG_LOG));
    ops.push_back(op_read(REG_STATUS));
  end
  ops.push_back(op_read(REG_LOG));
  ahb_burst(ops, reads);
  for (int i = 0; i < LOG_DEPTH; i++) begin
    value = reads[2 * i];
    if (!entry_matches(value, entry(LOAD_CRC, i % 4, (3 * i) % frames)) || value[15:0] != sweeps[15:0])
      error($sformatf("log entry %0d: expected LOAD_CRC tile %0d frame %0d sweep %0d, got %s",
                      i, i % 4, (3 * i) % frames, sweeps[15:0], entry_text(value)));
    expect_value("STATUS[12:8] after a LOG read", LOG_DEPTH - 1 - i, reads[2 * i + 1][12:8]);
    expect_value("STATUS[6] after a LOG read", 0, reads[2 * i + 1][STATUS_LOG_FULL]);
  end
  expect_value("LOG when empty", 0, reads[2 * LOG_DEPTH]);

  // Counters clear on a write of any value
  ops = '{op_write(REG_CNT_LOAD, 32'h0000_0001), op_write(REG_CNT_DROPPED, 32'hFFFF_FFFF), op_read(REG_CNT_LOAD), op_read(REG_CNT_DROPPED)};
  ahb_burst(ops, reads);
  expect_value("CNT_LOAD after a write", 0, reads[0]);
  expect_value("CNT_DROPPED after a write", 0, reads[1]);

  // CTRL read right after its write. The sector holds no image here, so it is cleared again at once.
  ops = '{op_write(REG_CTRL, SWEEP_EN | GSCRUB_EN), op_read(REG_CTRL), op_write(REG_CTRL, 32'h0), op_read(REG_CTRL)};
  ahb_burst(ops, reads);
  expect_value("CTRL read right after its write", SWEEP_EN | GSCRUB_EN, reads[0]);
  expect_value("CTRL cleared", 0, reads[1]);
endtask

// COLLISIONS
task automatic persistent_trial(int w1c_offset, output int mark_offset, output logic [31:0] marks);
  logic [3:0][31:0] words = golden_frame(0, 2);
  int start;
  mark_offset = -1;
  words[1][31] = 1'b1;
  apply_reset(6);
  tick(2);
  send_frame(0, 2, words);
  tick(10);
  write_ctrl(SWEEP_EN, start);
  if (w1c_offset < 0) begin
    int matched;
    poll_until(REG_MARKS0, 32'h4, 32'h4, 8 * frames + 60, matched, marks);
    if (matched >= 0) mark_offset = matched - start;
  end else begin
    wait_until(start + w1c_offset - 1);
    ahb_write(REG_MARKS0, 32'h4);
  end
  tick(8);
  ahb_read(REG_MARKS0, marks);
endtask

// TWO SOURCES IN ONE CYCLE
// The sweep judges frame 9 with a double error in the reference of every tile and handles the four
// tiles in consecutive cycles. The golden scrub, started by the same CTRL write, decodes double errors
// at addresses 11 and 12 of every tile in the eight cycles around that, so the two push together.
localparam int MEETING_FRAME = 9;
localparam int MEETING_ADDRESS = 11;      // word 3 of frame 2, then word 0 of frame 3

// Reads the counter in every cycle after the CTRL write and gives its increments in order.
task automatic meeting_trial(bit full_log, output int steps[$]);
  ahb_op_t ops[$];
  logic [31:0] reads[$];
  logic [11:0] counter = full_log ? REG_CNT_DROPPED : REG_CNT_GDOUBLE;

  apply_reset(6);
  tick(10);
  if (full_log) begin
    beat_t beats[$];
    for (int i = 0; i < LOG_DEPTH; i++) beats.push_back(bad_reference(i % 4, i));
    send_beats(beats);
    tick(10);
  end
  for (int t = 0; t < 4; t++) begin
    inject(t, 128 + MEETING_FRAME, 32'h0000_0011, 8'h00);
    inject(t, MEETING_ADDRESS, 32'h0000_0300, 8'h00);
    inject(t, MEETING_ADDRESS + 1, 32'h0000_0300, 8'h00);
  end

  ops.push_back(op_write(REG_CTRL, SWEEP_EN | GSCRUB_EN));
  repeat (4 * MEETING_FRAME + 30) ops.push_back(op_read(counter));
  ops.push_back(op_write(REG_CTRL, 32'h0));
  ahb_burst(ops, reads);
  steps = {};
  for (int i = 1; i < reads.size(); i++) begin
    if (reads[i] != reads[i - 1]) steps.push_back(reads[i] - reads[i - 1]);
  end
  $display("cycle %0d: %s rose in steps %p", cycle, full_log ? "CNT_DROPPED" : "CNT_GDOUBLE", steps);

  // Reset leaves the SRAMs as they are, so the injected words are loaded again before the next trial.
  for (int t = 0; t < 4; t++) begin
    reload_frame(t, MEETING_FRAME);
    reload_frame(t, MEETING_ADDRESS / 4);
    reload_frame(t, MEETING_ADDRESS / 4 + 1);
    expect_marks("frames loaded again after the meeting", t, 32'h0);
  end
  tick(10);
endtask

function automatic void check_steps(string name, int steps[$], int events);
  int total = 0;
  bit met = 0;
  foreach (steps[i]) begin
    if (steps[i] == 2) met = 1;
    else if (steps[i] != 1) error($sformatf("%s rose by %0d in one cycle", name, steps[i]));
    total += steps[i];
  end
  if (!met) error($sformatf("%s never rose by 2 in one cycle, so the sweep and the golden scrub were not seen to count together", name));
  if (total != events) error($sformatf("%s rose by %0d in all, expected %0d", name, total, events));
endfunction

task automatic two_sources_meet();
  int steps[$];
  int taken = 0;
  logic [31:0] got[$];
  entry_t expected[$];
  entry_t fill[$];

  for (int t = 0; t < 4; t++) begin
    expected.push_back(entry(GOLDEN_DOUBLE, t, MEETING_FRAME));
    expected.push_back(entry(GOLDEN_DOUBLE, t, MEETING_ADDRESS / 4));
    expected.push_back(entry(GOLDEN_DOUBLE, t, MEETING_ADDRESS / 4 + 1));
  end

  // Room in the log: both entries kept, the sweep's ahead of the golden scrub's
  meeting_trial(0, steps);
  check_steps("CNT_GDOUBLE", steps, expected.size());
  drain_log(got);
  compare_log("double errors from the sweep and the golden scrub", got, expected, 0);
  foreach (steps[i]) begin
    if (steps[i] == 2 && taken + 1 < got.size()) begin
      if (got[taken][20:16] != 5'(MEETING_FRAME) || got[taken + 1][20:16] == 5'(MEETING_FRAME))
        error($sformatf("entries pushed in one cycle: expected the sweep's (frame %0d) ahead of the golden scrub's, got %s, then %s",
                        MEETING_FRAME, entry_text(got[taken]), entry_text(got[taken + 1])));
    end
    taken += steps[i];
  end
  expect_counters("double errors from the sweep and the golden scrub", 0, 0, 0, expected.size(), 0, 0);

  // Full log: both entries dropped and counted
  meeting_trial(1, steps);
  check_steps("CNT_DROPPED", steps, expected.size());
  expect_counters("double errors pushed to a full log", 0, 0, 0, expected.size(), LOG_DEPTH, expected.size());
  for (int i = 0; i < LOG_DEPTH; i++) fill.push_back(entry(LOAD_CRC, i % 4, i));
  expect_log("full log after double errors from both sources", fill);
  ahb_write(REG_CTRL, SWEEP_EN | GSCRUB_EN);
  wait_sweeps(1);
  expect_log_empty("after the meeting");
endtask

// REPAIRS CUT SHORT
// An upset goes into frame 1 of one tile with the sweep off, and SWEEP_EN is set in a data phase W one
// cycle after a slot start, so that the frame is judged at a fixed time. S is the first data phase in
// which STATUS[1] reads 1, found once for each tile and then planned from W. In cycle S + d, d = 0 to
// 29, SWEEP_EN is cleared, or a latch-only beat rewrites a word of another tile with the value that
// it holds. Every repair must be logged and counted exactly once, and a repair cut short by SWEEP_EN
// must complete before the sweep is set going again.
localparam int CUT_FRAME = 1;
localparam int CUT_OFFSETS = 30;
localparam int COLUMN_FIRST = 8;
localparam int COLUMN_OFFSETS = 6;

typedef enum int {CUT_NONE, CUT_SWEEP_EN, CUT_BEAT, CUT_COLUMN} cut_t;

// Words 0 and 2 are fully used in every cluster frame
function automatic int cut_word(int offset);
  return 2 * ((offset + offset / 4) % 2);
endfunction

typedef struct {
  bit    active;
  string what;
  int    tile;
} cut_episode_t;

function automatic string column_text(int tile, int offset);
  return $sformatf("latch-only beat to tile %0d, same column, %0d cycles into a repair of tile %0d", tile ^ 2, offset, tile);
endfunction

// One REPAIRED entry for the episode's tile and one count
task automatic account_cut(ref cut_episode_t episode, ref int repaired);
  logic [31:0] got[$];
  logic [31:0] count;
  int found = 0;
  if (!episode.active) return;
  episode.active = 0;
  collect_log(got);
  foreach (got[i]) begin
    if (entry_matches(got[i], entry(REPAIRED, episode.tile, CUT_FRAME))) found++;
    else error($sformatf("%s: unexpected log entry %s", episode.what, entry_text(got[i])));
  end
  if (found != 1)
    error($sformatf("%s: REPAIRED tile %0d frame %0d logged %0d times, expected once", episode.what, episode.tile, CUT_FRAME, found));
  repaired++;
  ahb_read(REG_CNT_REPAIRED, count);
  if (count != 32'(repaired)) begin
    error($sformatf("%s: CNT_REPAIRED %0d, expected %0d", episode.what, count, repaired));
    repaired = count;
  end
endtask

task automatic cut_repair(cut_t cut, int tile, int offset, ref int lead[4], ref cut_episode_t episode, ref int repaired);
  int word = cut_word(offset);
  int sent = cycle;
  int start;
  int planned;
  int matched;
  logic [31:0] status;
  ahb_op_t ops[$];
  logic [31:0] reads[$];
  int other = cut == CUT_COLUMN ? tile ^ 2 : (tile + 1 + offset % 3) % 4;
  int other_frame = (cut == CUT_COLUMN || offset % 2 == 0) ? CUT_FRAME : any_cluster_frame();
  beat_t rewrite = make_beat(CMD_LATCH, other, other_frame, 2, golden[other][other_frame][2] & used_bits(clusters, other_frame, 2));
  string what = "repair";

  if (cut == CUT_SWEEP_EN) what = $sformatf("SWEEP_EN cleared %0d cycles into a repair of tile %0d", offset, tile);
  if (cut == CUT_BEAT) what = $sformatf("latch-only beat to tile %0d frame %0d %0d cycles into a repair of tile %0d",
                                        other, other_frame, offset, tile);
  if (cut == CUT_COLUMN) what = column_text(tile, offset);

  // The upset, then the entries of the episode before, during the idle cycles that the upset needs
  send_beat(upset(tile, CUT_FRAME, word, random_flip(CUT_FRAME, word, 1)));
  account_cut(episode, repaired);
  episode = '{1, what, tile};
  start = slot_from(cycle > sent + 11 ? cycle : sent + 11) + 1;
  wait_until(start - 1);

  // S found for the tile
  if (lead[tile] < 0) begin
    ahb_write(REG_CTRL, SWEEP_EN);
    poll_until(REG_STATUS, 32'h1 << STATUS_REPAIR, 32'h1 << STATUS_REPAIR, 8 * frames, matched, status);
    if (matched < 0) begin
      error($sformatf("upset in tile %0d frame %0d: STATUS[1] never set", tile, CUT_FRAME));
      return;
    end
    lead[tile] = matched - start;
    $display("cycle %0d: tile %0d, STATUS[1] first reads 1 %0d cycles after SWEEP_EN", cycle, tile, lead[tile]);
    poll_until(REG_STATUS, 32'h1 << STATUS_REPAIR, 32'h0, 80, matched, status);
    ahb_write(REG_CTRL, 32'h0);
    return;
  end

  // STATUS read in every cycle up to S + d, where SWEEP_EN is cleared or the beat is sent
  planned = start + lead[tile];
  ops.push_back(op_write(REG_CTRL, SWEEP_EN));
  while (ops.size() < planned + offset - start) ops.push_back(op_read(REG_STATUS));
  ops.push_back(cut == CUT_SWEEP_EN ? op_write(REG_CTRL, 32'h0) : op_read(REG_STATUS));
  fork
    ahb_burst(ops, reads);
    if (cut inside {CUT_BEAT, CUT_COLUMN}) begin
      wait_until(planned + offset);
      send_beat(rewrite);
    end
  join
  if (reads[planned - start - 2][STATUS_REPAIR] !== 1'b0 || (offset > 0 && reads[planned - start - 1][STATUS_REPAIR] !== 1'b1))
    error($sformatf("%s: STATUS[1] did not first read 1 in cycle %0d after SWEEP_EN, as for the first upset of the tile",
                    what, lead[tile]));

  // The beat's repair is counted before the sweep is stopped
  if (cut inside {CUT_BEAT, CUT_COLUMN}) begin
    logic [31:0] count;
    int deadline = cycle + 4 * frames + 60;
    do ahb_read(REG_CNT_REPAIRED, count);
    while (count <= 32'(repaired) && cycle < deadline);
    ahb_write(REG_CTRL, 32'h0);
  end
  poll_until(REG_STATUS, 32'h1 << STATUS_REPAIR, 32'h0, 80, matched, status);
  if (matched < 0) error($sformatf("%s: STATUS[1] still set 80 cycles later", what));
endtask

// After the episodes, a whole sweep with nothing to log, and the latches as loaded
task automatic finish_cuts(string what, int last_word[4], ref cut_episode_t episode, ref int repaired);
  logic [31:0] got[$];
  logic [31:0] count;
  account_cut(episode, repaired);
  ahb_write(REG_CTRL, SWEEP_EN);
  wait_sweeps(1);
  ahb_write(REG_CTRL, 32'h0);
  tick(16);
  collect_log(got);
  foreach (got[i]) error($sformatf("%s, then a whole sweep: unexpected log entry %s", what, entry_text(got[i])));
  ahb_read(REG_CNT_REPAIRED, count);
  if (count != 32'(repaired)) error($sformatf("%s, then a whole sweep: CNT_REPAIRED %0d, expected %0d", what, count, repaired));
  for (int t = 0; t < 4; t++) expect_latch(what, t, CUT_FRAME, last_word[t], golden[t][CUT_FRAME][last_word[t]]);
endtask

task automatic repair_cuts();
  int lead [4] = '{-1, -1, -1, -1};
  int last_word [4];
  int repaired;
  logic [31:0] counts[6];
  cut_episode_t episode = '{0, "", 0};

  ahb_write(REG_CTRL, 32'h0);
  tick(8);
  read_counters(counts);
  repaired = counts[0];
  for (int t = 0; t < 4; t++) cut_repair(CUT_NONE, t, 0, lead, episode, repaired);

  for (int d = 0; d < CUT_OFFSETS; d++) begin
    cut_repair(CUT_SWEEP_EN, d % 4, d, lead, episode, repaired);
    last_word[d % 4] = cut_word(d);
  end
  finish_cuts("repairs cut short by SWEEP_EN", last_word, episode, repaired);

  for (int d = 0; d < CUT_OFFSETS; d++) begin
    cut_repair(CUT_BEAT, d % 4, d, lead, episode, repaired);
    last_word[d % 4] = cut_word(d);
  end
  finish_cuts("repairs cut short by a latch-only beat to another tile", last_word, episode, repaired);

  // Latch-only beat to tile 2 while tile 0 is repaired. The repair's write beats reach the lane
  // arbiter in cycles S + 11 to S + 14 and the beat in S + d + 2, so d runs from the cycle before the
  // first write beat to the cycle after the last.
  for (int d = COLUMN_FIRST; d < COLUMN_FIRST + COLUMN_OFFSETS; d++) begin
    cut_repair(CUT_COLUMN, 0, d, lead, episode, repaired);
    for (int w = 0; w < 4; w++) expect_latch(column_text(0, d), 0, CUT_FRAME, w, golden[0][CUT_FRAME][w]);
    expect_latch(column_text(0, d), 2, CUT_FRAME, 2, golden[2][CUT_FRAME][2]);
    account_cut(episode, repaired);
  end
  expect_counters("after the repairs cut short", repaired, counts[1], counts[2], counts[3], counts[4], counts[5]);
endtask

task automatic test_collide();
  ahb_op_t ops[$];
  logic [31:0] reads[$];
  logic [31:0] value;
  logic [31:0] got[$];
  entry_t expected[$];
  entry_t fill[$];
  int at;
  int mark_offset;
  int unused_offset;
  int changes[$];
  int frame;
  int word;
  int repairs = 0;

  if (!read_case("workload", 1)) return;

  // Counter clear meets an increment; the reference beat is at the pins in cycle at
  for (int offset = 1; offset <= 3; offset++) begin
    send_beat(bad_reference(1, offset));
    tick(3);
    at = cycle + 2;
    fork
      begin
        wait_until(at);
        send_beat(bad_reference(1, offset));
      end
      begin
        wait_until(at + offset - 1);
        ahb_write(REG_CNT_LOAD, $urandom());
      end
    join
    tick(2);
    expect_register($sformatf("CNT_LOAD cleared %0d cycles after a bad reference", offset), REG_CNT_LOAD, offset == 3 ? 0 : 1);
  end
  expected = '{entry(LOAD_CRC, 1, 1), entry(LOAD_CRC, 1, 1), entry(LOAD_CRC, 1, 2), entry(LOAD_CRC, 1, 2),
               entry(LOAD_CRC, 1, 3), entry(LOAD_CRC, 1, 3)};
  expect_log("bad references", expected);

  // LOG read meets a push to an empty log, and one cycle after it
  for (int offset = 2; offset <= 3; offset++) begin
    at = cycle + 2;
    fork
      begin
        wait_until(at);
        send_beat(bad_reference(2, 7));
      end
      begin
        wait_until(at + offset - 1);
        ahb_read(REG_LOG, value);
      end
    join
    if (offset == 2) begin
      expect_value("LOG read meeting a push to an empty log", 0, value);
      expected = '{entry(LOAD_CRC, 2, 7)};
      expect_log("entry pushed as the log was read", expected);
    end else begin
      if (!entry_matches(value, entry(LOAD_CRC, 2, 7)))
        error($sformatf("LOG read one cycle after a push: expected LOAD_CRC tile 2 frame 7, got %s", entry_text(value)));
      expect_log_empty("after the entry was read");
    end
  end

  // A full log: a clear of CNT_DROPPED meets a drop, then a LOG read meets a push
  fill = {};
  for (int i = 0; i < LOG_DEPTH; i++) begin
    fill.push_back(entry(LOAD_CRC, i % 4, (5 * i + 1) % frames));
    send_beat(bad_reference(i % 4, (5 * i + 1) % frames));
  end
  for (int offset = 2; offset <= 3; offset++) begin
    send_beat(bad_reference(3, 3));
    tick(3);
    at = cycle + 2;
    fork
      begin
        wait_until(at);
        send_beat(bad_reference(3, 3));
      end
      begin
        wait_until(at + offset - 1);
        ahb_write(REG_CNT_DROPPED, $urandom());
      end
    join
    tick(2);
    expect_register($sformatf("CNT_DROPPED cleared %0d cycles after a drop", offset), REG_CNT_DROPPED, offset == 3 ? 0 : 1);
  end
  ahb_write(REG_CNT_DROPPED, 0);
  at = cycle + 2;
  fork
    begin
      wait_until(at);
      send_beat(bad_reference(0, 9));
    end
    begin
      wait_until(at + 1);
      ahb_read(REG_LOG, value);
    end
  join
  tick(2);
  if (!entry_matches(value, fill[0]))
    error($sformatf("LOG read meeting a push to a full log: expected %s, got %s", expected_text(fill[0]), entry_text(value)));
  expect_register("CNT_DROPPED after a push that met a read", REG_CNT_DROPPED, 0);
  expected = fill[1:$];
  expected.push_back(entry(LOAD_CRC, 0, 9));
  expect_log("full log read as an entry was pushed", expected);

  // The collisions below need a loaded sector
  load_sector("workload");

  // MARKS write of 1 meets the mark being set: find the cycle, then meet it, then miss it by one
  persistent_trial(-1, mark_offset, value);
  if (mark_offset < 0) begin
    error("no persistent fault was marked");
  end else begin
    $display("cycle %0d: the mark appears %0d cycles after the SWEEP_EN write", cycle, mark_offset);
    persistent_trial(mark_offset - 1, unused_offset, value);
    expect_value("mark set as MARKS0 was written with 1", 32'h4, value);
    persistent_trial(mark_offset, unused_offset, value);
    expect_value("mark cleared one cycle after it was set", 0, value);
  end
  golden[0][2][1][31] = 1'b0;
  reload_frame(0, 2);
  tick(10);
  apply_reset(6);

  // Injection requests around the sweep's reads of the same references, golden scrub off
  write_ctrl(SWEEP_EN, at);
  watch_register(REG_SWEEP_COUNT, 4 * frames + 40, changes, value);
  if (changes.size() == 0) begin
    error("SWEEP_COUNT does not advance");
  end else begin
    // Frame F-1 is judged in cycle T + 10 of its slot, and SWEEP_COUNT shows it from about T + 11.
    int last_slot = changes[changes.size() - 1] - 11;
    int targets [4];
    for (int t = 0; t < 4; t++) begin
      int read_cycle;
      targets[t] = 1 + t * (frames - 2) / 4;
      read_cycle = last_slot + 4 + 4 * targets[t] + t;
      while (read_cycle + t - 2 < cycle + 6) read_cycle += 4 * frames;
      // INJ_ADDR data phase at read_cycle + t - 2, so the four tiles cover four offsets
      wait_until(read_cycle + t - 2 - 3);
      ops = '{op_write(REG_INJ_DATA, 32'h0000_0006), op_write(REG_INJ_CHECK, 32'h0), op_write(REG_INJ_ADDR, {22'h0, 2'(t), 8'(128 + targets[t])})};
      ahb_burst(ops, reads);
      wait_status_clear(STATUS_INJECTION, 100, "injection at the sweep's reference read");
    end
    wait_sweeps(2);
    expected = {};
    for (int t = 0; t < 4; t++) expected.push_back(entry(GOLDEN_DOUBLE, t, targets[t]));
    expect_log("injections at the sweep's reference reads", expected, 0);
    expect_counters("injections at the sweep's reference reads", 0, 0, 0, 4, 0, 0);
    for (int t = 0; t < 4; t++) reload_frame(t, targets[t]);
  end

  // Loader beats to another tile during a repair
  ahb_write(REG_CTRL, SWEEP_EN | GSCRUB_EN);
  for (int delay = 0; delay < 4; delay += 3) begin
    int found = 0;
    frame = (3 * delay + 2) % (3 * clusters);
    word = any_full_word();
    send_beat(upset(0, frame, word, random_flip(frame, word, 2)));
    wait_status_set(STATUS_REPAIR, 8 * frames + 100, "repair");
    tick(delay);
    reload_frame(1, frame);
    wait_sweeps(2);
    tick(40);
    drain_log(got);
    foreach (got[i]) begin
      if (entry_matches(got[i], entry(REPAIRED, 0, frame))) found++;
      else error($sformatf("repair interrupted by loader beats: unexpected log entry %s", entry_text(got[i])));
    end
    if (found != 1)
      error($sformatf("loader beats to tile 1 %0d cycles after STATUS[1]: REPAIRED tile 0 frame %0d logged %0d times, expected once",
                      delay, frame, found));
    repairs++;
    expect_register("CNT_REPAIRED after a repair interrupted by loader beats", REG_CNT_REPAIRED, repairs);
    expect_latch("repair interrupted by loader beats", 0, frame, word, golden[0][frame][word]);
  end

  // Injection, then a new load of that frame a few cycles later: the old word never comes back
  begin
    int loaded [4];
    beat_t beats[$];
    for (int trial = 0; trial < 4; trial++) begin
      int start = cycle + 3;
      loaded[trial] = 4 * trial + 1;
      ops = '{op_write(REG_INJ_DATA, 32'h1 << (trial * 7)), op_write(REG_INJ_CHECK, 32'h0),
              op_write(REG_INJ_ADDR, {22'h0, 2'd2, 8'(4 * loaded[trial] + 1)})};
      fork
        ahb_burst(ops, reads);
        begin
          wait_until(start + 2 * trial);
          send_frame(2, loaded[trial], random_frame(loaded[trial]));
        end
      join
      wait_status_clear(STATUS_INJECTION, 100, "injection before a load");
    end
    tick(20);
    for (int trial = 0; trial < 4; trial++) beats.push_back(upset(2, loaded[trial], 1, random_flip(loaded[trial], 1, 1)));
    send_beats(beats);
    wait_log_entries(4, 12 * frames + 300, "repairs of frames loaded over injections");
    repairs += 4;
    expected = {};
    for (int trial = 0; trial < 4; trial++) expected.push_back(entry(REPAIRED, 2, loaded[trial]));
    expect_log("frames loaded over injections", expected, 0);
    for (int trial = 0; trial < 4; trial += 3)
      expect_latch("frame loaded over an injection", 2, loaded[trial], 1, golden[2][loaded[trial]][1]);
  end

  // A frame held open in the loader is not judged; another tile's frame of that number still is
  begin
    logic [3:0][31:0] words;
    beat_t beats[$];
    frame = any_cluster_frame();
    words = random_frame(frame);
    for (int w = 0; w < 4; w++) beats.push_back(make_beat(CMD_WORD, 0, frame, w, words[w]));
    beats.push_back(upset(1, frame, 0, random_flip(frame, 0, 1)));
    send_beats(beats);
    wait_at_least("repair next to an open frame", REG_CNT_REPAIRED, repairs + 1, 12 * frames + 300);
    repairs++;
    expect_register("STATUS[3] with the frame open", REG_STATUS, 32'h1 << STATUS_OPEN, 32'h1 << STATUS_OPEN);

    // Readback window during the sweep: the sweep leaves one slot out
    ahb_read(REG_SWEEP_COUNT, value);
    poll_until(REG_SWEEP_COUNT, 32'hFFFF_FFFF, value + 1, 4 * frames + 20, at, value);
    if (at >= 0) begin
      int completion = at;
      int with_readback;
      int without;
      wait_until(completion + 30);
      expect_latch("readback during the sweep", 0, frame, 2, words[2]);
      watch_register(REG_SWEEP_COUNT, 4 * frames, changes, value);
      with_readback = changes.size() > 0 ? changes[0] : -1;
      watch_register(REG_SWEEP_COUNT, 4 * frames + 16, changes, value);
      without = changes.size() > 0 ? changes[0] : -1;
      expect_value("cycles of a sweep with a readback", 4 * frames + 4, with_readback - completion);
      expect_value("cycles of a sweep without one", 4 * frames, without - with_readback);

      // SWEEP_EN cleared in mid-sweep and set again: the sweep starts over at frame 0
      wait_until(without + 2 * frames);
      ahb_write(REG_CTRL, GSCRUB_EN);
      watch_register(REG_SWEEP_COUNT, 3 * frames, changes, value);
      if (changes.size() != 0) error("SWEEP_COUNT changed after SWEEP_EN was cleared");
      write_ctrl(SWEEP_EN | GSCRUB_EN, at);
      watch_register(REG_SWEEP_COUNT, 4 * frames + 20, changes, value);
      if (changes.size() == 0) error("no sweep completed after SWEEP_EN was set again");
      else if (changes[0] - at < 4 * frames || changes[0] - at > 4 * frames + 16)
        error($sformatf("first sweep after SWEEP_EN was set again ended %0d cycles after the write, expected %0d to %0d",
                        changes[0] - at, 4 * frames, 4 * frames + 16));
    end else begin
      error("SWEEP_COUNT does not advance");
    end

    expected = '{entry(REPAIRED, 1, frame)};
    expect_log("frame open in the loader", expected);
    send_beat(make_beat(CMD_REFERENCE, 0, frame, 0, {16'h0, crc16(words)}));
    for (int w = 0; w < 4; w++) golden[0][frame][w] = words[w];
    reference[0][frame] = crc16(words);
    wait_sweeps(1);
    expect_log_empty("after the open frame is closed");
  end

  // Readback window while loader beats hold the lane of its column: the read waits for the lane
  for (int column = 0; column < 2; column++) begin
    beat_t beats[$];
    int word = any_full_word();
    frame = any_cluster_frame();
    send_frame(column, frame, random_frame(frame));
    tick(4);
    for (int f = 1; f <= 2; f++) begin
      int loaded = (frame + f) % (3 * clusters);
      frame_beats(beats, column + 2, loaded, golden_frame(column + 2, loaded), reference[column + 2][loaded]);
    end
    fork
      send_beats(beats);
      begin
        tick(1);
        ahb_write(REG_RDBK_ADDR, latch_address(column, frame, word));
      end
    join
    wait_status_clear(STATUS_READBACK, 40, "readback during loader beats");
    expect_register($sformatf("RDBK_DATA of tile %0d read during loader beats to tile %0d", column, column + 2),
                    REG_RDBK_DATA, golden[column][frame][word]);
  end
  wait_sweeps(1);
  expect_log_empty("end of collide");
  expect_counters("end of collide", repairs, 0, -1, 4, 0, 0);

  // Two sources push to the log and count in one cycle
  two_sources_meet();

  // Repairs cut short by SWEEP_EN and by loader beats
  repair_cuts();
endtask

// RESET WINDOW
// One word beat in cycle 0 and rst_n low in cycles k to k + 3. A beat of the two cycles before reset
// is dropped whole, and an earlier one reaches the latches and the golden copy in both rows. The
// golden word is then seen through a repair: an upset in word 0 makes its frame fail, and the repair
// writes the golden words back. The reference is still the old frame's, so a frame whose golden word
// is the new one stays failing and is logged PERSISTENT.
localparam int WINDOW_WORD = 2;

task automatic reset_window();
  int tiles [2] = '{1, 2};
  logic [31:0] expected [2][7];
  entry_t outcomes[$];
  beat_t beats[$];

  track_mode = TRACKS_ZERO;
  ahb_write(REG_CTRL, 32'h0);
  tick(8);

  // Frame k takes the beat sent k cycles before reset
  foreach (tiles[i]) begin
    for (int k = 1; k <= 6; k++) begin
      int start;
      logic [31:0] sent = golden[tiles[i]][k][WINDOW_WORD] ^ random_flip(k, WINDOW_WORD, 1);
      expected[i][k] = (k >= 3 ? sent : golden[tiles[i]][k][WINDOW_WORD]) & used_bits(clusters, k, WINDOW_WORD);
      start = cycle;
      send_beat(make_beat(CMD_WORD, tiles[i], k, WINDOW_WORD, sent));
      wait_until(start + k);
      apply_reset(4);
      tick(2);
    end
  end

  // Latches
  foreach (tiles[i]) begin
    for (int k = 1; k <= 6; k++)
      expect_latch($sformatf("word beat %0d cycles before a reset", k), tiles[i], k, WINDOW_WORD, expected[i][k]);
  end

  // Golden words, through a repair of each frame
  foreach (tiles[i]) begin
    for (int k = 1; k <= 6; k++) begin
      beats.push_back(upset(tiles[i], k, 0, random_flip(k, 0, 1)));
      outcomes.push_back(entry(k >= 3 ? PERSISTENT : REPAIRED, tiles[i], k));
    end
  end
  send_beats(beats);
  ahb_write(REG_CTRL, SWEEP_EN);
  wait_log_entries(outcomes.size(), 8 * frames + 24 * outcomes.size(), "repairs of the frames written before a reset");
  ahb_write(REG_CTRL, 32'h0);
  expect_log("repairs of the frames written before a reset", outcomes, 0);
  foreach (tiles[i]) begin
    for (int k = 1; k <= 6; k++)
      expect_latch($sformatf("golden word of a beat %0d cycles before a reset, repaired into the latch", k),
                   tiles[i], k, WINDOW_WORD, expected[i][k]);
  end

  foreach (tiles[i]) begin
    for (int k = 1; k <= 6; k++) reload_frame(tiles[i], k);
  end
  tick(8);
endtask

// RESET
task automatic test_reset();
  int frame_a = 3;
  int frame_b = 5;
  int first_a;
  int first_b;
  int start;
  int repair_frame = any_cluster_frame();
  int quiet_frame = (repair_frame + 1) % (3 * clusters);
  int late_frame = (repair_frame + 2) % (3 * clusters);
  logic [31:0] flip_quiet;
  logic [31:0] flip_late;
  logic [31:0] got[$];
  int repaired = 0;
  beat_t beats[$];
  ahb_op_t ops[$];
  logic [31:0] reads[$];

  if (!read_case("workload", 1)) return;
  track_mode = TRACKS_RANDOM;

  // Known latch contents in the frames that the resets will hit
  for (int w = 0; w < 4; w++) begin
    beats.push_back(make_beat(CMD_LATCH, 0, frame_a, w, ~golden[0][frame_a][w]));
    beats.push_back(make_beat(CMD_LATCH, 2, frame_b, w, ~golden[2][frame_b][w]));
  end
  send_beats(beats);
  tick(8);

  // Load with two reset pulses: over words 0 to 3 of tile 0 frame 3, and over words 1 to 3 and the
  // reference of tile 2 frame 5. AHB-Lite writes go in during each reset and in the first cycle after it.
  first_a = (0 * frames + frame_a) * 5 + 1;
  first_b = (2 * frames + frame_b) * 5 + 2;
  start = cycle;
  fork
    begin
      for (int k = 1; k <= stream_beats; k++) begin
        rst_n = !((k >= first_a && k < first_a + 4) || (k >= first_b && k < first_b + 4));
        fb_drive('{1'b1, stream[k][47:32], stream[k][31:0]});
        tick();
      end
      rst_n = 1'b1;
      fb_idle();
    end
    begin
      entry_t expected[$];
      wait_until(start + first_a);
      ahb_write(REG_INJ_DATA, 32'hBAD0_0001);
      wait_until(start + first_a + 3);
      ahb_write(REG_INJ_DATA, 32'h1234_5678);
      tick(3);
      expect_register("INJ_DATA written in the first cycle after reset", REG_INJ_DATA, 32'h1234_5678);
      expected = '{entry(LOAD_CRC, 0, frame_a)};
      if (predicted_load_errors.size() != 1) error("testbench: its loader reference does not predict one LOAD_CRC");
      expect_log("frame whose words were lost in reset", expected);
      expect_register("CNT_LOAD after the first reset", REG_CNT_LOAD, 1);
      wait_until(start + first_b + 3);
      ahb_write(REG_INJ_CHECK, 32'h0000_003C);
    end
  join
  tick(8);
  ops = '{op_read(REG_INJ_CHECK), op_read(REG_INJ_DATA), op_read(REG_CNT_LOAD), op_read(REG_LOG)};
  ahb_burst(ops, reads);
  expect_value("INJ_CHECK written in the first cycle after reset", 32'h3C, reads[0] & 32'hFF);
  expect_value("INJ_DATA after the second reset", 0, reads[1]);
  expect_value("CNT_LOAD after the second reset", 0, reads[2]);
  expect_value("LOG after a reset that swallowed a reference", 0, reads[3]);
  expect_latch("word sent in reset", 0, frame_a, 0, ~golden[0][frame_a][0] & used_bits(clusters, frame_a, 0));
  expect_latch("word sent in reset", 0, frame_a, 3, ~golden[0][frame_a][3] & used_bits(clusters, frame_a, 3));
  expect_latch("word sent in reset", 2, frame_b, 2, ~golden[2][frame_b][2] & used_bits(clusters, frame_b, 2));
  expect_latch("word 0 sent in the first cycle after reset", 2, frame_b + 1, 0,
               golden[2][frame_b + 1][0] & used_bits(clusters, frame_b + 1, 0));
  // A reset also drops the lane and SRAM writes still in flight from the beats just before it,
  // so the frames completed in the last cycles before each pulse are loaded again with the damaged ones.
  reload_frame(0, frame_a - 1);
  reload_frame(0, frame_a);
  reload_frame(2, frame_b - 1);
  reload_frame(2, frame_b);

  // Reset during a repair. Beats and a write in reset are dropped; those in the first cycle after it are taken.
  ahb_write(REG_CTRL, SWEEP_EN | GSCRUB_EN);
  flip_quiet = random_flip(quiet_frame, 1, 1);
  flip_late = random_flip(late_frame, 0, 1);
  send_beat(upset(1, repair_frame, 2, random_flip(repair_frame, 2, 3)));
  wait_status_set(STATUS_REPAIR, 8 * frames + 100, "repair");
  start = cycle;
  fork
    apply_reset(4);
    begin
      tick(1);
      send_beat(upset(0, quiet_frame, 1, flip_quiet));
      send_beat(make_beat(CMD_WORD, 0, quiet_frame, 0, ~golden[0][quiet_frame][0]));
      wait_until(start + 4);
      send_beat(upset(3, late_frame, 0, flip_late));
    end
    begin
      tick(1);
      ahb_write(REG_INJ_DATA, 32'hBAD0_0002);
      wait_until(start + 4);
      ops = '{op_write(REG_CTRL, SWEEP_EN | GSCRUB_EN), op_read(REG_CTRL), op_read(REG_STATUS), op_read(REG_INJ_DATA),
              op_read(REG_SWEEP_COUNT), op_read(REG_GSCRUB_COUNT), op_read(REG_LOG)};
      for (int i = 0; i < 6; i++) ops.push_back(op_read(REG_CNT_REPAIRED + 12'(4 * i)));
      for (int t = 0; t < 4; t++) ops.push_back(op_read(REG_MARKS0 + 12'(4 * t)));
      ahb_burst(ops, reads);
      expect_value("CTRL written in the first cycle after reset", SWEEP_EN | GSCRUB_EN, reads[0]);
      expect_value("STATUS[12:3] after reset", 0, reads[1] & 32'h1FF8);
      for (int i = 2; i < reads.size(); i++)
        expect_value($sformatf("register 0x%03h after reset", ops[i + 1].addr), 0, reads[i]);
    end
  join
  wait_log_entries(1, 8 * frames + 200, "repairs after reset");
  wait_sweeps(1);
  tick(40);
  drain_log(got);
  foreach (got[i]) begin
    if (entry_matches(got[i], entry(REPAIRED, 1, repair_frame)) && repaired == 0) repaired = 1;
    else if (!entry_matches(got[i], entry(REPAIRED, 3, late_frame)))
      error($sformatf("after a reset during a repair: unexpected log entry %s", entry_text(got[i])));
  end
  if (got.size() != 1 + repaired) error($sformatf("after a reset during a repair: %0d log entries, expected %0d", got.size(), 1 + repaired));
  expect_register("CNT_REPAIRED", REG_CNT_REPAIRED, 1 + repaired);
  expect_latch("repair cut by reset", 1, repair_frame, 2, golden[1][repair_frame][2]);
  expect_latch("upset sent in the first cycle after reset", 3, late_frame, 0, golden[3][late_frame][0]);
  expect_latch("upset sent in reset", 0, quiet_frame, 1, golden[0][quiet_frame][1]);
  expect_latch("word sent in reset", 0, quiet_frame, 0, golden[0][quiet_frame][0]);

  reset_window();
endtask

// FABRIC
// The carry configuration sets every LE, with arith everywhere and initial values of both kinds.
task automatic test_fabric();
  int start;
  int stop;

  if (!read_fabric("carry")) return;
  track_mode = TRACKS_RANDOM;
  load_sector("carry");
  if (!read_rewrite("carry")) return;
  track_mode = TRACKS_ZERO;
  tick(2);

  // config_rewrite: one latch changes a track output's function while the sector runs
  write_ctrl(RUN_ALL, start);
  run_vectors(start, vector_count, TRACKS_RANDOM, 1);
  $display("cycle %0d: config_rewrite of %s through the pins at vector line %0d, held to the new rows from line %0d",
           cycle, expected_values["rewrite_track"], rewrite_line, rewrite_check);

  // The golden word goes back before the next runs, which expect the loaded image
  send_beat(upset(rewrite_beat.addr[9:8], rewrite_beat.addr[6:2], rewrite_beat.addr[1:0], 32'h0));
  tick(10);

  // Stopped, every track is low from cycle 4 on, whatever the inputs
  write_ctrl(32'h0, stop);
  tick(20);
  track_mode = TRACKS_ZERO;
  tick(2);

  // Started again, the user registers begin from their initial values
  write_ctrl(RUN_ALL, start);
  run_vectors(start, vector_count < 40 ? vector_count : 40, TRACKS_RANDOM);

  // One column at a time
  write_ctrl(32'h0000_0050, stop);
  tick(20);
  write_ctrl(32'h0000_00A0, stop);
  tick(20);
  write_ctrl(RUN_ALL, stop);
  tick(8);

  // Scan shift holds every track low while the tiles run
  scan_in = 8'h00;
  scan_en = 1'b1;
  tick(3);
  scan_en = 1'b0;
  tick(2);
endtask

// BAD REFERENCE
task automatic test_bad_reference();
  logic [31:0] collected[$];
  bit streaming = 1;
  int count;

  // The case is loaded over the sector image that it names
  if (!file_exists("tests/cases/bad_reference/expect.txt")) begin
    error("test input tests/cases/bad_reference/expect.txt is missing");
    return;
  end
  read_expected("bad_reference");
  if (expected_values.exists("preload")) load_sector(expected_values["preload"]);
  if (!read_case("bad_reference", 0)) return;
  predicted_load_errors.delete();

  // Stream the case while the log is read in every cycle, so that no entry is dropped
  fork
    begin
      send_stream();
      tick(6);
      streaming = 0;
    end
    while (streaming) begin
      ahb_op_t ops[$];
      logic [31:0] reads[$];
      repeat (16) ops.push_back(op_read(REG_LOG));
      ahb_burst(ops, reads);
      foreach (reads[i]) if (reads[i] != 0) collected.push_back(reads[i]);
    end
  join
  compare_log("bad_reference against the loader rules", collected, predicted_load_errors, 1);
  expect_counters("bad_reference", 0, 0, 0, 0, predicted_load_errors.size(), 0);
  foreach (collected[i]) begin
    if (collected[i][15:0] != 0) error($sformatf("LOAD_CRC entry %s carries a sweep count with the sweep off", entry_text(collected[i])));
  end

  if (!expected_values.exists("load_crc_count")) begin
    error("expect.txt gives no load_crc_count");
  end else begin
    count = expected_values["load_crc_count"].atoi();
    if (count != collected.size()) error($sformatf("expect.txt lists %0d LOAD_CRC entries, the log gave %0d", count, collected.size()));
    for (int i = 0; i < count && i < collected.size(); i++) begin
      string key = $sformatf("load_crc_%0d", i);
      logic [15:0] high = expected_values.exists(key) ? 16'(expected_values[key].atohex()) : 16'h0;
      if (collected[i][31:16] !== high)
        error($sformatf("LOAD_CRC entry %0d: expect.txt gives %04h, the log gave %04h", i, high, collected[i][31:16]));
    end
  end

  // Entries of the first sweeps over the loaded sector
  if (expected_values.exists("first_sweep_entries")) begin
    count = expected_values["first_sweep_entries"].atoi();
    ahb_write(REG_CTRL, SWEEP_EN);
    wait_sweeps(2);
    drain_log(collected);
    if (count != collected.size()) error($sformatf("expect.txt lists %0d entries from the first sweep, the log gave %0d", count, collected.size()));
    for (int i = 0; i < count && i < collected.size(); i++) begin
      string key = $sformatf("first_sweep_%0d", i);
      logic [15:0] high = expected_values.exists(key) ? 16'(expected_values[key].atohex()) : 16'h0;
      if (collected[i][31:16] !== high)
        error($sformatf("first sweep entry %0d: expect.txt gives %04h, the log gave %s", i, high, entry_text(collected[i])));
    end
  end
endtask

// DENSE FABRIC
// Every LE, crossbar mux and switch-box output of the four tiles is set, and every track output is
// checked in every cycle. Each later configuration is loaded over the one before, and only the
// frames that change are loaded. dense_2 and dense_3 keep the LUTs and initial values, dense_4
// gives a few crossbar muxes selects that the others leave out, with parity LUTs behind them, and
// dense_5 puts every switch-box output on a register of the group that the others leave out. The
// sweep runs once the first configuration is in, so the latches are checked too.
task automatic test_dense();
  string names[$] = '{"dense_1", "dense_2", "dense_3", "dense_4", "dense_5"};
  int start;
  int stop;

  foreach (names[i]) begin
    if (!read_fabric(names[i])) return;
    if (i == 0) load_sector(names[i]);
    else load_changes(names[i]);
    write_ctrl(SWEEP_EN | RUN_ALL, start);
    run_vectors(start, vector_count, TRACKS_ZERO);
    write_ctrl(SWEEP_EN, stop);
    tick(8);
  end

  wait_sweeps(1);
  expect_log_empty("after the dense configurations");
  expect_counters("after the dense configurations", 0, 0, 0, 0, 0, 0);
endtask


// READBACK AGAINST A LOADER STREAM
// RDBK_ADDR is written in the first or in the last cycle of a stream of latch-only beats in every
// cycle, with the write at each of the four places in its frame slot. A stream on the tile's column
// holds its lane, and one on the other column does not.
localparam int STREAM_BEATS = 32;

typedef enum int {STREAM_FIRST, STREAM_LAST, STREAM_OTHER_COLUMN} stream_place_t;

// First slot start from cycle `from` on
function automatic int slot_from(int from);
  int slot = from;
  while ((slot - slot_origin) % 4 != 0) slot++;
  return slot;
endfunction

// The trial runs twice, reading STATUS in every cycle after the write and then RDBK_DATA. A word of
// the tile beside it is read first each time, so that RDBK_DATA visibly changes at the read under test.
task automatic stream_trial(int tile, stream_place_t place, int lead);
  int frame = any_cluster_frame();
  int word = any_full_word();
  int marker_tile = tile ^ 1;
  int stream_tile = (place == STREAM_OTHER_COLUMN) ? tile ^ 1 : tile;
  logic [31:0] old_word = $urandom();
  logic [31:0] new_word = ~old_word;
  logic [31:0] marker_word = old_word ^ 32'h5A5A_0F0F;
  string where = "first";
  string column = "same";
  beat_t beats[$];

  if (place == STREAM_LAST) where = "last";
  if (place == STREAM_OTHER_COLUMN) column = "other";

  // Latch-only beats to both tiles of a column, never to the frame under test but once, three beats
  // from the end
  for (int k = 0; k < STREAM_BEATS; k++) begin
    int other_frame = (frame + 1 + k % 5) % (3 * clusters);
    beats.push_back(make_beat(CMD_LATCH, (k % 2 == 0) ? stream_tile : stream_tile ^ 2, other_frame, k % 3, $urandom()));
  end
  if (place != STREAM_OTHER_COLUMN) beats[STREAM_BEATS - 3] = make_beat(CMD_LATCH, tile, frame, word, new_word);

  for (int pass = 0; pass < 2; pass++) begin
    ahb_op_t ops[$];
    logic [31:0] reads[$];
    logic [31:0] value;
    beat_t preset[$];
    int written;
    int start;
    int slot;
    int ready;
    int table_slot;
    int wrong = -1;
    logic [31:0] expected_word = old_word;

    preset = '{make_beat(CMD_LATCH, tile, frame, word, old_word), make_beat(CMD_LATCH, marker_tile, frame, word, marker_word)};
    send_beats(preset);
    tick(8);
    read_latch(marker_tile, frame, word, value);
    expect_value("RDBK_DATA before the stream", marker_word, value);

    // The first slot start after the write's data phase comes lead + 1 cycles after it
    written = cycle + 4 + (place == STREAM_LAST ? STREAM_BEATS : 0);
    while ((written + 1 + lead - slot_origin) % 4 != 0) written++;
    start = place == STREAM_LAST ? written - STREAM_BEATS + 1 : written;
    ops.push_back(op_write(REG_RDBK_ADDR, latch_address(tile, frame, word)));
    repeat (STREAM_BEATS + 16) ops.push_back(op_read(pass == 0 ? REG_STATUS : REG_RDBK_DATA));
    fork
      begin
        wait_until(start);
        send_beats(beats);
      end
      begin
        wait_until(written - 1);
        ahb_burst(ops, reads);
      end
    join

    slot = readback_slot(written, tile);
    ready = readback_ready(written, tile);
    case (place)
      STREAM_FIRST: table_slot = lead == 0 ? written + 1 : slot_from(written + STREAM_BEATS + 2);
      STREAM_LAST: table_slot = slot_from(written + 3);
      default: table_slot = written + 1 + lead;
    endcase
    if (slot != table_slot)
      error($sformatf("testbench: the readback rule gives slot start %0d, the table %0d", slot - written, table_slot - written));
    foreach (beats[k]) begin
      if (start + k <= slot - 2 && beats[k].addr == header(CMD_LATCH, 0, tile, frame, word)) expected_word = beats[k].data;
    end

    for (int i = 0; i < reads.size() && wrong < 0; i++) begin
      int data_phase = written + 1 + i;
      if (pass == 0 && reads[i][STATUS_READBACK] !== (data_phase < ready)) wrong = i;
      if (pass == 1 && reads[i] !== (data_phase < ready ? marker_word : expected_word)) wrong = i;
    end
    if (wrong >= 0) begin
      string register_name = "RDBK_DATA";
      string outcome = $sformatf("0x%08h", expected_word);
      if (pass == 0) begin
        register_name = "STATUS";
        outcome = "STATUS[4] clear";
      end
      error($sformatf("tile %0d, RDBK_ADDR written in the %s cycle of a stream on the %s column, next slot start in cycle %0d: %s is 0x%08h in cycle %0d after the write, expected %s from cycle %0d",
                      tile, where, column, lead + 1, register_name, reads[wrong], wrong + 1, outcome, ready - written));
    end
    if (pass == 1) begin
      string source = expected_word == new_word ? "written by the stream" : "from before the stream";
      $display("cycle %0d: tile %0d, RDBK_ADDR written in the %s cycle of a %0d-beat stream on the %s column, next slot start in cycle %0d: read at slot start %0d, word ready in cycle %0d (%s)",
               cycle, tile, where, STREAM_BEATS, column, lead + 1, slot - written, ready - written, source);
    end
  end
endtask

task automatic test_readback_stream();
  for (int lead = 0; lead < 4; lead++) begin
    stream_trial(lead, STREAM_FIRST, lead);
    stream_trial((lead + 2) % 4, STREAM_LAST, lead);
  end
  stream_trial(1, STREAM_OTHER_COLUMN, 2);
  stream_trial(2, STREAM_OTHER_COLUMN, 3);
  expect_log_empty("after the streams");
  expect_counters("after the streams", 0, 0, 0, 0, 0, 0);
endtask

// SWEEP WITH AN UNCORRECTABLE REFERENCE
// Right after a sweep completes, double errors are injected into the references of one frame, and
// SWEEP_COUNT is read in every cycle over the next three sweeps. Interval `restarted` (0 is the one
// under way at the injection) must take 4F + 16 cycles and the others 4F. The golden scrub stays off,
// so the sweep is the one that finds the errors.
task automatic restart_trial(string what, int tiles[$], int frame, int restarted);
  logic [31:0] start_count;
  logic [31:0] value;
  int completion;
  int changes[$];
  int intervals[$];
  int previous;
  logic [31:0] got[$];
  entry_t expected[$];

  ahb_read(REG_SWEEP_COUNT, start_count);
  poll_until(REG_SWEEP_COUNT, 32'hFFFF_FFFF, start_count + 1, 4 * frames + 20, completion, value);
  if (completion < 0) begin
    error($sformatf("%s: SWEEP_COUNT does not advance", what));
    return;
  end
  foreach (tiles[i]) inject(tiles[i], 128 + frame, 32'h0000_0011, 8'h00);
  watch_register(REG_SWEEP_COUNT, completion + 3 * 4 * frames + 16 + 8 - cycle, changes, value);

  if (changes.size() != 3) error($sformatf("%s: %0d sweeps completed in the three intervals watched", what, changes.size()));
  previous = completion;
  foreach (changes[i]) begin
    int expected_cycles = 4 * frames + (i == restarted ? 16 : 0);
    intervals.push_back(changes[i] - previous);
    if (changes[i] - previous != expected_cycles)
      error($sformatf("%s: sweep %0d after the injection took %0d cycles, expected %0d", what, i, changes[i] - previous, expected_cycles));
    previous = changes[i];
  end
  begin
    string listed = "";
    foreach (intervals[i]) listed = i == 0 ? $sformatf("%0d", intervals[i]) : $sformatf("%s, %0d", listed, intervals[i]);
    $display("cycle %0d: %s, sweeps of %s cycles from the completion before the injection", cycle, what, listed);
  end

  // One entry per tile, in tile order, with the count that the lengthened interval started from
  foreach (tiles[i]) expected.push_back(entry(GOLDEN_DOUBLE, tiles[i], frame));
  drain_log(got);
  compare_log(what, got, expected, 1);
  foreach (got[i]) begin
    if (got[i][15:0] != 16'(start_count + 1 + restarted))
      error($sformatf("%s: entry %s, expected sweep %0d", what, entry_text(got[i]), 16'(start_count + 1 + restarted)));
  end
  foreach (tiles[i]) expect_marks(what, tiles[i], 32'h1 << frame);

  foreach (tiles[i]) reload_frame(tiles[i], frame);
  wait_sweeps(1);
endtask

// GOLDEN SCRUB AND SWEEP ON ONE REFERENCE
// After a reset, double errors go into the references of frame F - 1 of all four tiles with both
// engines off. The golden scrub starts at a slot start and the sweep 16F - 8 + shift cycles later,
// so that the sweep judges frame F - 1 a few cycles before or after the golden scrub decodes those
// references. The four tiles are decoded in consecutive cycles, so one trial gives four offsets.
// Each reference must be logged, counted and marked once.
task automatic golden_meet_trial(int shift, ref int offsets[$]);
  int last = frames - 1;
  int golden_start;
  int sweep_start;
  int planned;
  int judged;
  int entries [4];
  logic [31:0] value;
  logic [31:0] got[$];

  apply_reset(6);
  tick(10);
  for (int t = 0; t < 4; t++) inject(t, 128 + last, 32'h0000_0011, 8'h00);

  // Both enables are set from a slot start
  golden_start = slot_from(cycle + 4);
  sweep_start = golden_start + 16 * frames - 8 + shift;
  wait_until(golden_start - 2);
  ahb_write(REG_CTRL, GSCRUB_EN);
  wait_until(sweep_start - 2);
  ahb_write(REG_CTRL, SWEEP_EN | GSCRUB_EN);

  // Frame F - 1 is the last of the first sweep. Its lanes read from T = slot start + 2, and it is
  // judged at T + 10, which SWEEP_COUNT shows from the next cycle.
  planned = sweep_start + 4 * last + 12;
  poll_until(REG_SWEEP_COUNT, 32'hFFFF_FFFF, 1, 4 * frames + 40, judged, value);
  judged--;
  if (judged != planned) error($sformatf("golden scrub meeting: frame F - 1 judged %0d cycles after the SWEEP_EN write, planned %0d",
                                         judged - sweep_start + 1, planned - sweep_start + 1));
  tick(8);
  ahb_write(REG_CTRL, 32'h0);

  // Entries per tile
  drain_log(got);
  foreach (entries[t]) entries[t] = 0;
  foreach (got[i]) begin
    if (got[i][31:29] == 3'(GOLDEN_DOUBLE) && got[i][20:16] == 5'(last)) entries[got[i][25:24]]++;
    else error($sformatf("golden scrub meeting: unexpected log entry %s", entry_text(got[i])));
  end

  // Tile t is served in phase t - 1, and its read reaches the SRAM one cycle later and is decoded two
  // cycles after that. Reference F - 1 is the last of 5F addresses.
  for (int t = 0; t < 4; t++) begin
    int decoded = golden_start + (t + 3) % 4 + 4 * (5 * frames - 1) + 3;
    offsets.push_back(judged - decoded);
    $display("cycle %0d: sweep judges tile %0d's reference %0d cycles after the golden scrub decodes it: %0d entries",
             cycle, t, judged - decoded, entries[t]);
    if (entries[t] != 1)
      error($sformatf("tile %0d, sweep judgement %0d cycles after the golden scrub's decode: GOLDEN_DOUBLE of frame %0d logged %0d times, expected once",
                      t, judged - decoded, last, entries[t]));
    expect_marks("golden scrub meeting", t, 32'h1 << last);
  end
  expect_counters($sformatf("golden scrub meeting, sweep started %0d cycles after the golden scrub", sweep_start - golden_start),
                  0, 0, -1, 4, 0, 0);

  // A reset drops the writes of beats taken just before it, so the next trial waits for them.
  for (int t = 0; t < 4; t++) reload_frame(t, last);
  tick(4);
endtask

// ONE UNCORRECTABLE ADDRESS
// After a reset of four cycles, R being the first cycle after it, one golden address of one tile is
// made uncorrectable and upsets go into frame f of the planted tiles. GSCRUB_EN is set in a data
// phase G two cycles after a slot start, so that every tile's golden scrub starts at address 0, and
// SWEEP_EN in G + 4m. For a reference, m = n puts the sweep's turn for the tile, after the repairs of
// the planted tiles, in the cycle where the golden scrub decodes that reference, and m = n - 1 and
// n + 1 one slot either side. For word w of frame f, m = 3f + w - j brings the golden scrub to the word
// after the sweep has judged the frame and before the repair of the tile reads it. Either way the
// address must be logged and counted exactly once.
task automatic double_once_trial(int tile, int address, logic [3:0] planted, int m);
  int frame = address < 128 ? address / 4 : address - 128;
  int index = address < 128 ? address : 4 * frames + address - 128;
  int origin;
  int golden_start;
  int stop;
  int repaired = 0;
  string what;
  logic [31:0] got[$];
  entry_t expected[$];
  beat_t beats[$];

  what = $sformatf("golden address %0d of tile %0d uncorrectable, upsets in frame %0d of tiles %4b, sweep %0d slots after the golden scrub",
                   address, tile, frame, planted, m);
  apply_reset(4);
  origin = cycle;
  inject(tile, address, 32'h0, 8'h03);
  for (int p = 0; p < 4; p++) begin
    int word = any_full_word();
    if (planted[p]) beats.push_back(upset(p, frame, word, random_flip(frame, word, 1)));
  end
  send_beats(beats);

  golden_start = slot_from(cycle + 8) + 2;
  wait_until(golden_start - 1);
  ahb_write(REG_CTRL, GSCRUB_EN);
  wait_until(golden_start + 4 * m - 1);
  ahb_write(REG_CTRL, SWEEP_EN | GSCRUB_EN);

  // Both scrubbers are done with the frame: the repairs, and a rebuilt reference
  stop = golden_start + 4 * m + 4 * frame + 24 * $countones(planted) + 32;
  if (stop < golden_start + 4 * index + 24) stop = golden_start + 4 * index + 24;
  wait_until(stop);
  ahb_write(REG_CTRL, 32'h0);
  tick(4);

  for (int p = 0; p < 4; p++) begin
    if (planted[p] && p != tile) begin
      expected.push_back(entry(REPAIRED, p, frame));
      repaired++;
    end
  end
  expected.push_back(entry(GOLDEN_DOUBLE, tile, frame));
  drain_log(got);
  compare_log(what, got, expected, 0);
  expect_counters(what, repaired, 0, -1, 1, 0, 0);
  $display("cycle %0d: %s, R = %0d, G = R + %0d: %0d entries", cycle, what, origin, golden_start - origin, got.size());

  // Golden words, reference and latches as loaded
  reload_frame(tile, frame);
  for (int p = 0; p < 4; p++) begin
    if (planted[p] && p != tile) reload_frame(p, frame);
  end
  tick(4);
endtask

typedef struct {
  int         tile;
  logic [3:0] planted;
  int         n;
} reference_row_t;

typedef struct {
  int frame;
  int word;
  int tile;
  int j;
} word_case_t;

task automatic double_once();
  reference_row_t rows[$];
  word_case_t cases[$];
  int trial = 0;

  // Reference of tile u, planted tiles, n
  rows = '{'{2, 4'b0010, 68}, '{3, 4'b0010, 68}, '{3, 4'b0100, 68}, '{2, 4'b0011, 62}, '{3, 4'b0011, 62}, '{3, 4'b0111, 56}};
  foreach (rows[r]) begin
    for (int m = rows[r].n - 1; m <= rows[r].n + 1; m++) begin
      double_once_trial(rows[r].tile, 128 + trial % 3, rows[r].planted, m);
      trial++;
    end
  end

  // Frame f, word w, tile t with the upsets in tiles 0 to t, j
  cases = '{'{8, 3, 1, 4}, '{9, 3, 3, 8}, '{8, 0, 2, 10}, '{8, 2, 3, 12}, '{9, 1, 3, 16}, '{10, 2, 3, 18}};
  foreach (cases[c]) begin
    double_once_trial(cases[c].tile, 4 * cases[c].frame + cases[c].word, 4'((2 << cases[c].tile) - 1),
                      3 * cases[c].frame + cases[c].word - cases[c].j);
  end
endtask

task automatic test_sweep_double();
  int one[$] = '{1};
  int two[$] = '{0, 3};
  int offsets[$];
  load_sector("workload");
  ahb_write(REG_CTRL, SWEEP_EN);
  wait_sweeps(1);
  restart_trial("double error in one reference of frame 10", one, 10, 0);
  restart_trial("double errors in two references of frame F - 1", two, frames - 1, 1);
  expect_log_empty("end of sweep_double");
  expect_counters("end of sweep_double", 0, 0, 0, 3, 0, 0);

  golden_meet_trial(0, offsets);
  golden_meet_trial(4, offsets);
  for (int offset = 0; offset <= 3; offset++) begin
    bit placed = 0;
    foreach (offsets[i]) placed |= offsets[i] == offset;
    if (!placed) error($sformatf("golden scrub meeting: no tile was judged %0d cycles after its decode (offsets %p)", offset, offsets));
  end
  expect_log_empty("end of the golden scrub meetings");

  double_once();
endtask

// LATCH-ONLY BEAT DURING A REPAIR OF ITS OWN FRAME
// Three bits of word 0 of frame f of tile t are upset with the sweep on, and S is the first data phase
// in which STATUS[1] reads 1. In cycle S + d a latch-only beat writes word w of the same frame with the
// value that it already holds. That beat is no load of the frame, so every trial must give one
// REPAIRED entry and one count, and leave the four words as loaded.
localparam int HELD_OFFSETS = 30;

typedef struct {
  int tile;
  int frame;
  int word;
} held_target_t;

task automatic held_word_trial(held_target_t target, int offset, ref int repaired);
  int tile = target.tile;
  int frame = target.frame;
  logic [31:0] held = golden[tile][frame][target.word] & used_bits(clusters, frame, target.word);
  beat_t rewrite = make_beat(CMD_LATCH, tile, frame, target.word, held);
  string what = $sformatf("d %0d, tile %0d frame %0d word %0d", offset, tile, frame, target.word);
  int repair_start = -1;
  int sent = -1;
  int logged = -1;
  int deadline;
  int found = 0;
  logic [31:0] status;
  logic [31:0] got[$];
  logic [31:0] count;

  // Sweep on, then the upset
  ahb_write(REG_CTRL, SWEEP_EN);
  send_beat(upset(tile, frame, 0, random_flip(frame, 0, 3)));

  // STATUS read in every cycle. The trial ends at the first log entry once the beat is out, or 4F + 100
  // cycles after the beat. An entry that comes later shows in the next trial's log or in the closing sweep.
  deadline = cycle + 4 * frames + 60;
  ahb_hsel = 1'b1;
  ahb_htrans = 2'b10;
  ahb_haddr = REG_STATUS;
  ahb_hwrite = 1'b0;
  ahb_hsize = 3'b010;
  tick();
  while (cycle <= deadline && (sent < 0 || logged < 0)) begin
    tick();
    if (sent == cycle - 1) fb_idle();
    status = hrdata_sampled;
    if (repair_start < 0 && status[STATUS_REPAIR]) repair_start = cycle - 1;
    if (logged < 0 && status[12:8] != 0) logged = cycle - 1;
    if (repair_start >= 0 && sent < 0 && cycle == repair_start + offset) begin
      fb_drive(rewrite);
      sent = cycle;
      deadline = sent + 4 * frames + 100;
    end
  end
  ahb_hsel = 1'b0;
  ahb_htrans = 2'b00;
  tick();
  fb_idle();
  if (repair_start < 0) error($sformatf("%s: STATUS[1] never read 1 after the upset", what));

  // Log, count and latches
  collect_log(got);
  foreach (got[i]) begin
    if (entry_matches(got[i], entry(REPAIRED, tile, frame))) found++;
    else error($sformatf("%s: unexpected log entry %s", what, entry_text(got[i])));
  end
  if (found != 1)
    error($sformatf("%s: REPAIRED tile %0d frame %0d logged %0d times, expected once", what, tile, frame, found));
  repaired++;
  ahb_read(REG_CNT_REPAIRED, count);
  if (count != 32'(repaired)) begin
    error($sformatf("%s: CNT_REPAIRED %0d, expected %0d", what, count, repaired));
    repaired = count;
  end
  ahb_write(REG_CTRL, 32'h0);
  for (int w = 0; w < 4; w++) expect_latch(what, tile, frame, w, golden[tile][frame][w]);
endtask

// NEWER LOAD DURING A REPAIR OF ITS OWN FRAME
// The same upset, and from cycle S + d a reload of the frame as the column controller sends it: the
// four words with new data, then their reference. In tiles 0 to 2 the repair's write beats reach the
// lane arbiter from S + 11 and its check is made in S + 23, so with d from 11 to 22 the first word
// meets a repair that has written the latches. Every trial must leave no entry and no count, and the
// new words in the latches. From d = 19 on the reference comes after the check, so the words alone
// must abandon the repair.
typedef struct {
  int tile;
  int frame;
  int offset;
} reload_trial_t;

task automatic reload_trial(reload_trial_t trial, ref int repaired);
  int tile = trial.tile;
  int frame = trial.frame;
  logic [3:0][31:0] words = random_frame(frame);
  logic [15:0] crc = crc16(words);
  beat_t beats[$];
  string what = $sformatf("reload at d %0d, tile %0d frame %0d", trial.offset, tile, frame);
  int repair_start = -1;
  int sent = -1;
  int deadline;
  logic [31:0] status;
  logic [31:0] count;

  frame_beats(beats, tile, frame, words, crc);

  // Sweep on, then the upset
  ahb_write(REG_CTRL, SWEEP_EN);
  send_beat(upset(tile, frame, 0, random_flip(frame, 0, 3)));

  // STATUS read in every cycle, the five beats from S + d, then a whole sweep with the new reference
  deadline = cycle + 4 * frames + 60;
  ahb_hsel = 1'b1;
  ahb_htrans = 2'b10;
  ahb_haddr = REG_STATUS;
  ahb_hwrite = 1'b0;
  ahb_hsize = 3'b010;
  tick();
  while (cycle <= deadline) begin
    tick();
    if (sent >= 0 && cycle - sent < beats.size()) fb_drive(beats[cycle - sent]);
    else if (sent >= 0 && cycle - sent == beats.size()) fb_idle();
    status = hrdata_sampled;
    if (repair_start < 0 && status[STATUS_REPAIR]) repair_start = cycle - 1;
    if (repair_start >= 0 && sent < 0 && cycle == repair_start + trial.offset) begin
      fb_drive(beats[0]);
      sent = cycle;
      deadline = sent + beats.size() + 4 * frames + 20;
    end
  end
  ahb_hsel = 1'b0;
  ahb_htrans = 2'b00;
  tick();
  ahb_write(REG_CTRL, 32'h0);
  if (repair_start < 0) error($sformatf("%s: STATUS[1] never read 1 after the upset", what));
  for (int w = 0; w < 4; w++) golden[tile][frame][w] = words[w];
  reference[tile][frame] = crc;

  // Log, counts and latches
  expect_log_empty(what);
  ahb_read(REG_CNT_REPAIRED, count);
  if (count != 32'(repaired)) begin
    error($sformatf("%s: CNT_REPAIRED %0d, expected %0d", what, count, repaired));
    repaired = count;
  end
  expect_register($sformatf("%s: CNT_LOAD", what), REG_CNT_LOAD, 0);
  for (int w = 0; w < 4; w++) expect_latch(what, tile, frame, w, words[w]);
endtask

task automatic test_latch_repair();
  held_target_t targets[4] = '{'{0, 1, 2}, '{2, 0, 1}, '{3, 1, 3}, '{1, 0, 3}};
  reload_trial_t reloads[8] = '{'{1, 1, 11}, '{2, 0, 13}, '{1, 1, 15}, '{2, 0, 17},
                                '{1, 1, 19}, '{2, 0, 20}, '{1, 1, 21}, '{2, 0, 22}};
  string failed_reloads[2] = '{"", ""};
  string failed[2] = '{"", ""};
  string rows[2] = '{"south", "north"};
  int repaired = 0;
  logic [31:0] count;

  load_sector("workload");

  // One trial per d, each row at both parities of d
  for (int d = 1; d <= HELD_OFFSETS; d++) begin
    held_target_t target = targets[d % 4];
    int earlier = errors;
    held_word_trial(target, d, repaired);
    if (errors != earlier) failed[target.tile / 2] = $sformatf("%s %0d", failed[target.tile / 2], d);
  end
  for (int row = 0; row < 2; row++)
    $display("cycle %0d: %s row, d failing:%s", cycle, rows[row], failed[row] == "" ? " none" : failed[row]);

  // Reloads, four values of d in each row
  for (int i = 0; i < $size(reloads); i++) begin
    int earlier = errors;
    int row = reloads[i].tile / 2;
    reload_trial(reloads[i], repaired);
    if (errors != earlier) failed_reloads[row] = $sformatf("%s %0d", failed_reloads[row], reloads[i].offset);
  end
  for (int row = 0; row < 2; row++)
    $display("cycle %0d: %s row, reload d failing:%s", cycle, rows[row], failed_reloads[row] == "" ? " none" : failed_reloads[row]);

  // Closing sweep with nothing to log
  ahb_write(REG_CTRL, SWEEP_EN);
  wait_sweeps(1);
  ahb_write(REG_CTRL, 32'h0);
  tick(40);
  expect_log_empty("latch-only beats and reloads during repairs, then a whole sweep");
  ahb_read(REG_CNT_REPAIRED, count);
  if (count != HELD_OFFSETS)
    error($sformatf("after %0d latch-only trials and the reloads: CNT_REPAIRED %0d, expected %0d", HELD_OFFSETS, count, HELD_OFFSETS));
  expect_counters("latch-only beats and reloads during repairs", -1, 0, 0, 0, 0, 0);
  for (int t = 0; t < 4; t++) expect_marks("latch-only beats and reloads during repairs", t, 32'h0);
endtask
