`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 50.0;         // scan shift clock, 20 MHz
  localparam int RESET_CYCLES = 4;
  localparam int WALK_BITS = 64;            // a lone one, then zeros, then random bits
  localparam int MIN_COMPARE = 64;          // bits that must match after the chain delay
  localparam int MAX_REPORTS = 20;

  // The netlist reader writes the chain lengths and the signals that must stay off during shift.
  `include "scan_watch.svh"

  localparam int SHIFT_CYCLES = 2 * LONGEST + MIN_COMPARE;

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [31:0] fb_in_data = '0;
  logic [15:0] fb_in_addr = '0;
  logic fb_in_valid = 1'b0;

`ifdef SECTOR
  localparam int TRACKS = 48;
`else
  localparam int TRACKS = 24;
`endif
  logic [TRACKS-1:0] trk_n_i = '0;
  logic [TRACKS-1:0] trk_e_i = '0;
  logic [TRACKS-1:0] trk_s_i = '0;
  logic [TRACKS-1:0] trk_w_i = '0;
  wire [TRACKS-1:0] trk_n_o;
  wire [TRACKS-1:0] trk_e_o;
  wire [TRACKS-1:0] trk_s_o;
  wire [TRACKS-1:0] trk_w_o;

`ifdef SECTOR
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;

  sector dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .fb_in_data    (fb_in_data),
    .fb_in_addr    (fb_in_addr),
    .fb_in_valid   (fb_in_valid),
    .fb_out_data   (),
    .fb_out_addr   (),
    .fb_out_valid  (),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .trk_n_i       (trk_n_i),
    .trk_n_o       (trk_n_o),
    .trk_e_i       (trk_e_i),
    .trk_e_o       (trk_e_o),
    .trk_s_i       (trk_s_i),
    .trk_s_o       (trk_s_o),
    .trk_w_i       (trk_w_i),
    .trk_w_o       (trk_w_o)
  );
`else
  logic [31:0] cfg_in_wdata = '0;
  logic [6:0] cfg_in_addr = '0;
  logic [1:0] cfg_in_wr = '0;
  logic [1:0] cfg_in_rd = '0;
  logic [1:0] cfg_in_run = '0;
  logic [31:0] rdbk_in_data = '0;
  logic rdbk_in_valid = 1'b0;

  tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0]),
    .scan_out        (scan_out[0]),
    .trk_n_i         (trk_n_i),
    .trk_e_i         (trk_e_i),
    .trk_s_i         (trk_s_i),
    .trk_w_i         (trk_w_i),
    .trk_n_o         (trk_n_o),
    .trk_e_o         (trk_e_o),
    .trk_s_o         (trk_s_o),
    .trk_w_o         (trk_w_o),
    .fb_in_data      (fb_in_data),
    .fb_in_addr      (fb_in_addr),
    .fb_in_valid     (fb_in_valid),
    .fb_out_data     (),
    .fb_out_addr     (),
    .fb_out_valid    (),
    .cfg_in_wdata    (cfg_in_wdata),
    .cfg_in_addr     (cfg_in_addr),
    .cfg_in_wr       (cfg_in_wr),
    .cfg_in_rd       (cfg_in_rd),
    .cfg_in_run      (cfg_in_run),
    .cfg_out_wdata   (),
    .cfg_out_addr    (),
    .cfg_out_wr      (),
    .cfg_out_rd      (),
    .cfg_out_run     (),
    .rdbk_in_data    (rdbk_in_data),
    .rdbk_in_valid   (rdbk_in_valid),
    .rdbk_own_data   (),
    .rdbk_own_valid  (),
    .rdbk_pass_data  (),
    .rdbk_pass_valid ()
  );
`endif

  always #(PERIOD_NS / 2) clk = ~clk;

  // STIMULUS
  function automatic logic [TRACKS-1:0] random_tracks();
    return {$urandom, $urandom};
  endfunction

  task automatic randomize_inputs();
    trk_n_i = random_tracks();
    trk_e_i = random_tracks();
    trk_s_i = random_tracks();
    trk_w_i = random_tracks();
    fb_in_data = $urandom;
    fb_in_addr = $urandom;
    fb_in_valid = $urandom;
`ifdef SECTOR
    ahb_hsel = $urandom;
    ahb_haddr = $urandom;
    ahb_htrans = $urandom;
    ahb_hwrite = $urandom;
    ahb_hwdata = $urandom;
`else
    cfg_in_wdata = $urandom;
    cfg_in_addr = $urandom;
    cfg_in_wr = $urandom;
    cfg_in_rd = $urandom;
    cfg_in_run = $urandom;
    rdbk_in_data = $urandom;
    rdbk_in_valid = $urandom;
`endif
  endtask

  // WATCH
  // Every SRAM select must stay high, and every latch gate, word gate and track output low, from the
  // first falling edge with scan_en high to the last.
  logic shifting = 1'b0;
  int errors = 0;
  int reports = 0;

  task automatic report(string text);
    errors++;
    if (reports < MAX_REPORTS) begin
      $display("ERROR %0t: %s", $time, text);
      reports++;
    end
  endtask

  always @(select_watch or shifting) begin
    if (shifting && select_watch !== '1) begin
      for (int i = 0; i < SELECT_COUNT; i++) begin
        if (select_watch[i] !== 1'b1) report($sformatf("SRAM select %s is %b during shift", select_name[i], select_watch[i]));
      end
    end
  end

  always @(gate_watch or shifting) begin
    if (shifting && gate_watch !== '0) begin
      for (int i = 0; i < GATE_COUNT; i++) begin
        if (gate_watch[i] !== 1'b0) report($sformatf("gate %s is %b during shift", gate_name[i], gate_watch[i]));
      end
    end
  end

  always @(track_watch or shifting) begin
    if (shifting && track_watch !== '0) begin
      for (int i = 0; i < TRACK_COUNT; i++) begin
        if (track_watch[i] !== 1'b0) report($sformatf("track output %s is %b during shift", track_name[i], track_watch[i]));
      end
    end
  end

  // A tile runs when two of the three copies of its run bit are set.
  int run_cycles = 0;
  function automatic bit tile_running();
    for (int copy = 0; copy < RUN_COUNT; copy += 3) begin
      if (run_watch[copy] + run_watch[copy + 1] + run_watch[copy + 2] >= 2) return 1'b1;
    end
    return 1'b0;
  endfunction

  // SHIFT RECORD
  logic [SHIFT_CYCLES-1:0] sent [CHAINS];
  logic [SHIFT_CYCLES-1:0] seen [CHAINS];

  // The pattern leaves scan_out exactly as many cycles after it entered as the chain holds flops.
  // Every length is tried, so a chain that is too long or too short is measured as well.
  task automatic judge_chain(int chain);
    int fits = 0;
    int length = 0;
    for (int delay = 1; delay <= SHIFT_CYCLES - MIN_COMPARE; delay++) begin
      bit same = 1'b1;
      for (int cycle = delay; cycle < SHIFT_CYCLES && same; cycle++) begin
        if (seen[chain][cycle] !== sent[chain][cycle - delay]) same = 1'b0;
      end
      if (same) begin
        fits++;
        if (length == 0) length = delay;
      end
    end
    if (fits == 0) begin
      report($sformatf("chain %0d: the pattern never arrived at scan_out (expected after %0d cycles)", chain, expected_length[chain]));
    end else if (fits > 1 || length != expected_length[chain]) begin
      report($sformatf("chain %0d: the pattern arrived after %0d cycles, the netlist holds %0d flops", chain, length, expected_length[chain]));
    end else begin
      $display("chain %0d: %0d flops, the pattern arrived after %0d cycles", chain, expected_length[chain], length);
    end
  endtask

  // SEQUENCE
  int unknown_latches = 0;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    $display("scan shift: %0d chains, %0d shift cycles, %0d SRAM selects, %0d gates, %0d track outputs",
             CHAINS, SHIFT_CYCLES, SELECT_COUNT, GATE_COUNT, TRACK_COUNT);

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

`ifndef SECTOR
    // Random latch contents through the configuration lane, every frame and word address
    for (int address = 0; address < 128; address++) begin
      cfg_in_addr = address;
      cfg_in_wdata = $urandom;
      cfg_in_wr = 2'b01;
      @(negedge clk);
    end
    cfg_in_wr = 2'b00;
    repeat (4) @(negedge clk);
    for (int i = 0; i < LATCH_COUNT; i++) begin
      if (latch_watch[i] !== 1'b0 && latch_watch[i] !== 1'b1) unknown_latches++;
    end
    if (unknown_latches > 0) report($sformatf("%0d of %0d latches unknown after the random load", unknown_latches, LATCH_COUNT));
    else $display("random load: %0d latches known", LATCH_COUNT);

`endif

    // Shift every chain together, each with its own walking one and random bits.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        sent[chain][cycle] = cycle == 0 ? 1'b1 : cycle < WALK_BITS ? 1'b0 : 1'b1 & $urandom;
      end
    end
    scan_en = 1'b1;
    #1 shifting = 1'b1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      if (cycle > 0) @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
      randomize_inputs();
      if (tile_running()) run_cycles++;
    end
    @(negedge clk);
    shifting = 1'b0;
    // scan_en stays high to the end. A tile that the shift left running would run on random
    // configuration, and its loops would oscillate in a simulation without delays.
    if (run_cycles == 0) report("no tile's run register held 1 during the shift");
    else $display("run: a tile's run register held 1 in %0d of %0d shift cycles", run_cycles, SHIFT_CYCLES);

    for (int chain = 0; chain < CHAINS; chain++) begin
      judge_chain(chain);
    end
    $display("scan shift: %0d errors", errors);
    if (errors == 0) $display("SCAN_SHIFT PASS");
    else $display("SCAN_SHIFT FAIL");
    $finish;
  end

endmodule
