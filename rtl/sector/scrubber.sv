// Readback sweep of the four tiles, frame judgement, repair and the readback window.
module scrubber #(
  parameter int FRAMES = 25
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sweep_enable,
  input  logic                   loader_beat,
  input  logic                   loader_load,         // that beat is a word or a reference
  input  logic [1:0]             loader_tile,         // header of that beat
  input  logic [4:0]             loader_frame,
  input  logic [1:0]             loader_lane,         // loader beat at the lane arbiter, per column
  input  logic                   open,
  input  logic [1:0]             open_tile,
  input  logic [4:0]             open_frame,
  input  logic [3:0][FRAMES-1:0] marks,
  input  logic                   golden_double,       // golden scrub's mark, one cycle before the marks
  input  logic [1:0]             golden_double_tile,
  input  logic [4:0]             golden_double_frame,

  // READBACK WINDOW
  input  logic                   readback_start,
  input  logic [1:0]             readback_tile,
  input  logic [6:0]             readback_addr,
  output logic                   readback_busy,
  output logic                   readback_done,
  output logic [31:0]            readback_data,

  // LANE BEATS, COLUMN 0 WEST AND 1 EAST
  output logic [1:0][1:0]        lane_wr,
  output logic [1:0][1:0]        lane_rd,
  output logic [1:0][6:0]        lane_addr,
  output logic [1:0][31:0]       lane_data,

  // GOLDEN PORT 0 AND CHECK PORT 1 READS
  output logic                   read_valid,
  output logic [1:0]             read_tile,
  output logic [7:0]             read_addr,
  input  logic [3:0][31:0]       golden_data,
  input  logic [7:0]             check_data,

  // READBACK FROM THE SOUTH TILES
  input  logic [1:0][31:0]       own_data,
  input  logic [1:0]             own_valid,
  input  logic [1:0][31:0]       pass_data,
  input  logic [1:0]             pass_valid,

  // EVENTS
  output logic                   log_valid,
  output logic [2:0]             log_code,
  output logic [1:0]             log_tile,
  output logic [4:0]             log_frame,
  output logic                   mark_valid,
  output logic [1:0]             mark_tile,
  output logic [4:0]             mark_frame,
  output logic                   count_repaired,
  output logic                   count_persistent,
  output logic                   count_double,
  output logic                   sweep_done,
  output logic [1:0]             phase,
  output logic                   quiet,
  output logic                   sweep_active,
  output logic                   repair_active
);

  localparam logic [4:0] LAST_FRAME = 5'(FRAMES - 1);
  localparam logic [1:0] STATE_SWEEP = 2'd0;
  localparam logic [1:0] STATE_HANDLE = 2'd1;
  localparam logic [1:0] STATE_READ = 2'd2;
  localparam logic [1:0] STATE_REPAIR = 2'd3;
  localparam logic [2:0] CODE_REPAIRED = 3'd1;
  localparam logic [2:0] CODE_PERSISTENT = 3'd2;
  localparam logic [2:0] CODE_DOUBLE = 3'd3;
  localparam logic [3:0] CHECK_STEP = 4'd12;

  logic reset;

  assign reset = ~rst_n;

  // PHASE
  voted_register #(.WIDTH(2)) u_phase (
    .clk    (clk),
    .reset  (reset),
    .enable (1'b1),
    .next   (phase + 2'd1),
    .value  (phase)
  );

  // LOADER QUIET TIME
  logic [3:0] quiet_count;
  logic [3:0] quiet_next;
  logic       run;

  assign quiet = quiet_count[3];
  assign quiet_next = loader_beat ? 4'd0 : (quiet ? quiet_count : quiet_count + 4'd1);
  assign run = quiet & ~loader_beat;

  voted_register #(.WIDTH(4)) u_quiet (
    .clk    (clk),
    .reset  (reset),
    .enable (1'b1),
    .next   (quiet_next),
    .value  (quiet_count)
  );

  // CONTROL STATE
  logic [1:0] state;
  logic [1:0] state_next;
  logic [4:0] issue_frame;
  logic [4:0] issue_frame_next;
  logic [4:0] judge_frame;
  logic [4:0] judge_frame_next;
  logic [2:0] slot_valid;
  logic [2:0] slot_valid_next;
  logic [1:0] repair_tile;
  logic [1:0] repair_tile_next;
  logic [3:0] step;
  logic [3:0] step_next;
  logic       repair_written;
  logic       repair_written_next;
  logic       stopped;                  // SWEEP_EN low during a repair
  logic       stopped_next;

  voted_register #(.WIDTH(2)) u_state (
    .clk    (clk),
    .reset  (reset),
    .enable (1'b1),
    .next   (state_next),
    .value  (state)
  );

  voted_register #(.WIDTH(5)) u_issue_frame (
    .clk    (clk),
    .reset  (reset),
    .enable (1'b1),
    .next   (issue_frame_next),
    .value  (issue_frame)
  );

  voted_register #(.WIDTH(5)) u_judge_frame (
    .clk    (clk),
    .reset  (reset),
    .enable (1'b1),
    .next   (judge_frame_next),
    .value  (judge_frame)
  );

  voted_register #(.WIDTH(3)) u_slot_valid (
    .clk    (clk),
    .reset  (reset),
    .enable (1'b1),
    .next   (slot_valid_next),
    .value  (slot_valid)
  );

  voted_register #(.WIDTH(2)) u_repair_tile (
    .clk    (clk),
    .reset  (reset),
    .enable (1'b1),
    .next   (repair_tile_next),
    .value  (repair_tile)
  );

  voted_register #(.WIDTH(4)) u_step (
    .clk    (clk),
    .reset  (reset),
    .enable (1'b1),
    .next   (step_next),
    .value  (step)
  );

  voted_register #(.WIDTH(2)) u_repair_flags (
    .clk    (clk),
    .reset  (reset),
    .enable (1'b1),
    .next   ({repair_written_next, stopped_next}),
    .value  ({repair_written, stopped})
  );

  // READBACK WINDOW
  logic       readback_pending;
  logic       readback_flight;
  logic [3:0] readback_count;
  logic       readback_issue;
  logic       slot_start;

  assign slot_start = phase == 2'd0;
  assign readback_issue = readback_pending & slot_start & ~loader_lane[readback_tile[0]];
  assign readback_busy = readback_pending | readback_flight;

  // The south tile's word is captured 6 cycles after the issue, the north tile's 8.
  assign readback_done = readback_flight & (readback_count == (readback_tile[1] ? 4'd8 : 4'd6));

  always_ff @(posedge clk) begin
    if (reset) begin
      readback_pending <= 1'b0;
      readback_flight <= 1'b0;
    end else begin
      readback_pending <= (readback_pending & ~readback_issue) | readback_start;
      readback_flight <= (readback_flight & ~readback_done) | readback_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (readback_issue) begin
      readback_count <= 4'd1;
    end else if (readback_flight) begin
      readback_count <= readback_count + 4'd1;
    end
  end

  // SWEEP ISSUE
  logic       sweep_run;
  logic       reload;
  logic       abort;
  logic       slot_active;
  logic       judge_now;

  // A loader beat abandons a repair that has not written yet, or one whose own frame it loads with a
  // word or a reference. Once the latches are written, the repair completes otherwise, so that it is
  // logged; a latch-only word leaves the golden copy and the reference as they are.
  assign sweep_run = sweep_enable & run;
  assign reload = loader_load & (loader_tile == repair_tile) & (loader_frame == judge_frame);
  assign abort = loader_beat & (~repair_written | reload);
  assign slot_active = (state == STATE_SWEEP) & sweep_run & (slot_start ? ~readback_issue : slot_valid[0]);
  assign judge_now = (state == STATE_SWEEP) & sweep_run & slot_start & slot_valid[2];
  assign sweep_done = judge_now & (judge_frame == LAST_FRAME);
  assign sweep_active = sweep_enable & quiet;
  assign repair_active = state != STATE_SWEEP;

  // CAPTURE AND CRC ENGINES
  logic [3:0][31:0] capture_data;
  logic [3:0]       capture_valid;
  logic [3:0][15:0] engine;
  logic [3:0][15:0] engine_next;
  logic [1:0][15:0] south_final;
  logic [3:0][15:0] frame_crc;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= {pass_valid, own_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 2; column++) begin
      if (own_valid[column]) begin
        capture_data[column] <= own_data[column];
      end
      if (pass_valid[column]) begin
        capture_data[column + 2] <= pass_data[column];
      end
    end
  end

  // A south word 0 is captured in phase 2 and a north word 0 in phase 0.
  for (genvar tile = 0; tile < 4; tile++) begin : g_engine
    logic first_word;

    assign first_word = (tile < 2) ? (phase == 2'd2) : (phase == 2'd0);

    crc16_word u_crc (
      .crc  (first_word ? 16'hFFFF : engine[tile]),
      .word (capture_data[tile]),
      .next (engine_next[tile])
    );

    always_ff @(posedge clk) begin
      if (capture_valid[tile]) begin
        engine[tile] <= engine_next[tile];
      end
    end
  end

  // The south engines start the next frame before the judgement, so their results are held.
  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      south_final <= {engine[1], engine[0]};
    end
  end

  assign frame_crc = {engine[3], engine[2], south_final};

  // REFERENCE AND REPAIR WORD DECODE
  logic [2:0]       reference_flight;
  logic [1:0]       decode_tile;
  logic [31:0]      decode_data;
  logic [7:0]       decode_check_unused;
  logic             decode_single_unused;
  logic             decode_double;
  logic             repair_result;
  logic [1:0]       repair_word;
  logic [3:0][15:0] reference_new;
  logic [3:0]       reference_new_double;
  logic [3:0][15:0] reference_mid;
  logic [3:0]       reference_mid_double;
  logic [3:0][15:0] reference_judged;
  logic [3:0]       reference_judged_double;
  logic [3:0][31:0] repair_buffer;
  logic             repair_double;

  always_ff @(posedge clk) begin
    if (reset) begin
      reference_flight <= '0;
    end else begin
      reference_flight <= {reference_flight[1:0], slot_active};
    end
  end

  assign repair_result = (state == STATE_READ) & (step >= 4'd3) & (step <= 4'd6);
  assign repair_word = step[1:0] + 2'd1;
  assign decode_tile = (state == STATE_READ) ? repair_tile : phase + 2'd1;

  secded_decode u_decode (
    .data            (golden_data[decode_tile]),
    .check           (check_data),
    .corrected_data  (decode_data),
    .corrected_check (decode_check_unused),
    .single_error    (decode_single_unused),
    .double_error    (decode_double)
  );

  // A reference read in phase t returns in phase t + 3.
  always_ff @(posedge clk) begin
    if (reference_flight[2]) begin
      reference_new[decode_tile] <= decode_data[15:0];
      reference_new_double[decode_tile] <= decode_double;
    end
  end

  // References of three frames are in flight, and the oldest is judged in phase 0.
  always_ff @(posedge clk) begin
    if (state == STATE_SWEEP && phase == 2'd3) begin
      reference_mid <= reference_new;
      reference_mid_double <= reference_new_double;
      reference_judged <= reference_mid;
      reference_judged_double <= reference_mid_double;
    end
  end

  always_ff @(posedge clk) begin
    if (repair_result) begin
      repair_buffer[repair_word] <= decode_data;
      repair_double <= (repair_double & (step != 4'd3)) | decode_double;
    end
  end

  // JUDGEMENT
  logic [3:0] skip;
  logic [3:0] marked;
  logic [3:0] double_event;
  logic [3:0] fail_event;
  logic [3:0] double_flag;
  logic [3:0] fail_flag;
  logic       any_event;

  for (genvar tile = 0; tile < 4; tile++) begin : g_judge
    assign skip[tile] = open & (open_tile == 2'(tile)) & (open_frame == judge_frame);
    assign marked[tile] = marks[tile][judge_frame]
                          | (golden_double & (golden_double_tile == 2'(tile)) & (golden_double_frame == judge_frame));
    assign double_event[tile] = ~skip[tile] & ~marked[tile] & reference_judged_double[tile];
    assign fail_event[tile] = ~skip[tile] & ~marked[tile] & ~reference_judged_double[tile]
                              & (frame_crc[tile] != reference_judged[tile]);
  end

  assign any_event = |{double_event, fail_event};

  always_ff @(posedge clk) begin
    if (judge_now) begin
      double_flag <= double_event;
      fail_flag <= fail_event;
    end
  end

  // STATE MACHINE
  logic       tile_done;
  logic       handle_done;
  logic       repair_collision;
  logic       repair_issue;
  logic       repair_pass;
  logic [4:0] following_frame;

  // The arbiter gives a loader lane beat the column, so a repair beat that meets one is lost. All
  // four words are then sent again from the next slot start, which also restarts the CRC engine.
  assign repair_collision = loader_lane[repair_tile[0]];
  assign repair_issue = (state == STATE_REPAIR) & ~repair_collision
                        & (((step == 4'd0) & slot_start & ~readback_issue) | ((step >= 4'd1) & (step <= 4'd3)));
  assign repair_pass = frame_crc[repair_tile] == reference_judged[repair_tile];
  assign following_frame = (judge_frame == LAST_FRAME) ? 5'd0 : judge_frame + 5'd1;

  always_comb begin
    tile_done = 1'b0;
    step_next = step;
    state_next = state;
    case (state)
      STATE_SWEEP: begin
        if (judge_now && any_event) begin
          state_next = STATE_HANDLE;
        end
      end
      STATE_HANDLE: begin
        if (fail_flag[repair_tile] && !double_flag[repair_tile]) begin
          state_next = STATE_READ;
          step_next = 4'd0;
        end else begin
          tile_done = 1'b1;
        end
      end
      STATE_READ: begin
        if (step == 4'd7) begin
          if (repair_double) begin
            tile_done = 1'b1;
          end else begin
            state_next = STATE_REPAIR;
            step_next = 4'd0;
          end
        end else begin
          step_next = step + 4'd1;
        end
      end
      default: begin
        if (step == CHECK_STEP) begin
          tile_done = 1'b1;
        end else if (step >= 4'd1 && step <= 4'd3 && repair_collision) begin
          step_next = 4'd0;
        end else if (step != 4'd0 || repair_issue) begin
          step_next = step + 4'd1;
        end
      end
    endcase

    handle_done = tile_done & (repair_tile == 2'd3);
    if (tile_done) begin
      state_next = handle_done ? STATE_SWEEP : STATE_HANDLE;
    end
    if (abort) begin
      state_next = STATE_SWEEP;
    end
  end

  assign repair_written_next = (state_next == STATE_REPAIR) & (repair_written | (repair_issue & ~abort));
  assign stopped_next = (state_next != STATE_SWEEP) & (stopped | ~sweep_enable);

  always_comb begin
    repair_tile_next = repair_tile;
    if (state == STATE_SWEEP) begin
      repair_tile_next = 2'd0;
    end else if (tile_done) begin
      repair_tile_next = repair_tile + 2'd1;
    end
  end

  // FRAME POINTERS
  // SWEEP_EN low lets a repair finish, and the sweep then starts again at frame 0.
  logic sweep_leave;

  assign sweep_leave = (state == STATE_SWEEP) | abort | handle_done;

  always_comb begin
    issue_frame_next = issue_frame;
    judge_frame_next = judge_frame;
    slot_valid_next = slot_valid;
    if ((!sweep_enable || stopped) && sweep_leave) begin
      issue_frame_next = 5'd0;
      judge_frame_next = 5'd0;
      slot_valid_next = '0;
    end else if (abort) begin
      issue_frame_next = judge_frame;
      slot_valid_next = '0;
    end else if (state != STATE_SWEEP) begin
      slot_valid_next = '0;
      if (handle_done) begin
        issue_frame_next = following_frame;
        judge_frame_next = following_frame;
      end
    end else if (judge_now && any_event) begin
      slot_valid_next = '0;
    end else if (sweep_run) begin
      if (slot_start) begin
        slot_valid_next = {slot_valid[1:0], slot_active};
      end
      if (slot_active && phase == 2'd3) begin
        issue_frame_next = (issue_frame == LAST_FRAME) ? 5'd0 : issue_frame + 5'd1;
      end
      if (judge_now) begin
        judge_frame_next = following_frame;
      end
    end
  end

  // EVENTS
  logic handle_double;
  logic read_double;
  logic repair_check;

  // The golden scrub may mark the frame between the judgement and this tile's turn, and then it has
  // logged the reference already, so the mark is looked at again here.
  assign handle_double = (state == STATE_HANDLE) & double_flag[repair_tile] & ~marked[repair_tile];
  assign read_double = (state == STATE_READ) & (step == 4'd7) & repair_double & ~marked[repair_tile];
  assign repair_check = (state == STATE_REPAIR) & (step == CHECK_STEP);

  assign log_valid = ~abort & (handle_double | read_double | repair_check);
  assign log_tile = repair_tile;
  assign log_frame = judge_frame;
  assign mark_valid = ~abort & (handle_double | read_double | (repair_check & ~repair_pass));
  assign mark_tile = repair_tile;
  assign mark_frame = judge_frame;
  assign count_double = ~abort & (handle_double | read_double);
  assign count_repaired = ~abort & repair_check & repair_pass;
  assign count_persistent = ~abort & repair_check & ~repair_pass;

  always_comb begin
    if (repair_check) begin
      log_code = repair_pass ? CODE_REPAIRED : CODE_PERSISTENT;
    end else begin
      log_code = CODE_DOUBLE;
    end
  end

  // GOLDEN READS
  always_comb begin
    if (state == STATE_READ) begin
      read_valid = ~abort & (step <= 4'd3);
      read_tile = repair_tile;
      read_addr = {1'b0, judge_frame, step[1:0]};
    end else begin
      read_valid = slot_active;
      read_tile = phase;
      read_addr = {3'b100, issue_frame};
    end
  end

  // LANE BEATS
  always_comb begin
    for (int column = 0; column < 2; column++) begin
      lane_wr[column] = 2'b00;
      lane_rd[column] = 2'b00;
      lane_addr[column] = {issue_frame, phase};
      lane_data[column] = repair_buffer[phase];
      if (slot_active) begin
        lane_rd[column] = 2'b11;
      end else if (readback_issue && readback_tile[0] == 1'(column)) begin
        lane_rd[column] = readback_tile[1] ? 2'b10 : 2'b01;
        lane_addr[column] = readback_addr;
      end else if (repair_issue && !abort && repair_tile[0] == 1'(column)) begin
        lane_wr[column] = repair_tile[1] ? 2'b10 : 2'b01;
        lane_rd[column] = repair_tile[1] ? 2'b10 : 2'b01;
        lane_addr[column] = {judge_frame, phase};
      end
    end
  end

  assign readback_data = capture_data[readback_tile];

endmodule
