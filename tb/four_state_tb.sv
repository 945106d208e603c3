`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 13.333;
  localparam real DRIVE_NS = 1.0;           // inputs change this long after a rising edge
  localparam real SAMPLE_NS = 1.0;          // outputs are sampled this long before a rising edge
  localparam int RESET_CYCLES = 4;
  localparam int TRACKS_LOW_FROM = 4;       // cycle of reset from which both tile rows are reset
  localparam int VALID_LOW_FROM = 4;        // cycle of reset from which fb_out_valid is low
  localparam int HRDATA_ZERO_FROM = 2;      // cycle of reset from which ahb_hrdata is 0
  localparam int CYCLES = 240;
  localparam int MAX_REPORTS = 40;

  // PINS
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
    forever begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      cycle = cycle + 1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end
  end

  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(DRIVE_NS);
    end
  endtask

  // CHECKS
  int errors = 0;
  int samples = 0;
  int data_phases = 0;
  int forwarded_beats = 0;
  bit read_phase = 0;                       // a read address phase was taken in the cycle before
  logic [11:0] read_address = 12'h0;

  task automatic report(string text);
    errors = errors + 1;
    if (errors <= MAX_REPORTS) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Reset cycle n is the n-th cycle with rst_n low at the pins, counted from the start of the run.
  function automatic bit reset_from(int first);
    return cycle >= first - 1;
  endfunction

  // Every output is tested on its own. Icarus 13 can find a concatenation of known values unknown once
  // an unknown value has been formatted earlier in the same task.
  task automatic check_outputs();
    samples = samples + 1;

    if (ahb_hreadyout !== 1'b1) report($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
    if (ahb_hresp !== 1'b0) report($sformatf("ahb_hresp is %b", ahb_hresp));
    if ($isunknown(scan_out)) report($sformatf("scan_out is %b", scan_out));

    if (reset_from(TRACKS_LOW_FROM)) begin
      if (trk_n_o !== '0) report($sformatf("trk_n_o not low before RUN: %h", trk_n_o));
      if (trk_e_o !== '0) report($sformatf("trk_e_o not low before RUN: %h", trk_e_o));
      if (trk_s_o !== '0) report($sformatf("trk_s_o not low before RUN: %h", trk_s_o));
      if (trk_w_o !== '0) report($sformatf("trk_w_o not low before RUN: %h", trk_w_o));
    end
    if (reset_from(VALID_LOW_FROM)) begin
      if ($isunknown(fb_out_valid)) report($sformatf("fb_out_valid is %b", fb_out_valid));
      if (!rst_n && fb_out_valid !== 1'b0) report("fb_out_valid high in reset");
      if (fb_out_valid === 1'b1) begin
        forwarded_beats = forwarded_beats + 1;
        if ($isunknown(fb_out_addr)) report($sformatf("beat with unknown header %b", fb_out_addr));
        if ($isunknown(fb_out_data)) report($sformatf("beat with unknown data %b", fb_out_data));
      end
    end
    if (reset_from(HRDATA_ZERO_FROM) && !rst_n && ahb_hrdata !== 32'h0)
      report($sformatf("ahb_hrdata is %h in reset", ahb_hrdata));
    if (read_phase) begin
      data_phases = data_phases + 1;
      if ($isunknown(ahb_hrdata)) report($sformatf("read of 0x%03h returns %h", read_address, ahb_hrdata));
    end
  endtask

  initial begin
    forever begin
      @(posedge clk);
      read_phase = rst_n && ahb_hsel && ahb_hready && ahb_htrans[1] && !ahb_hwrite;
      read_address = ahb_haddr;
      #(PERIOD_NS - SAMPLE_NS);
      check_outputs();
    end
  end

  // STIMULUS
  // Every listed register, read back to back in the first cycles after reset
  localparam int REGISTERS = 21;

  function automatic logic [11:0] register_offset(int index);
    if (index < 10) return 12'(4 * index);
    if (index < 16) return 12'(12'h030 + 4 * (index - 10));
    return 12'(12'h050 + 4 * (index - 16));
  endfunction

  initial begin
    // Reset held low for its minimum length
    #(DRIVE_NS);
    tick(RESET_CYCLES);
    rst_n = 1'b1;

    // A forwarded beat (hop 1) in the first cycle after reset, and the register reads behind it
    fb_in_valid = 1'b1;
    fb_in_addr = {2'd0, 4'd1, 2'd0, 1'b0, 5'd0, 2'd0};
    fb_in_data = 32'hC0DE_0001;
    for (int i = 0; i < REGISTERS; i++) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      ahb_haddr = register_offset(i);
      tick();
      fb_in_valid = 1'b0;
      fb_in_addr = 16'h0;
      fb_in_data = 32'h0;
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'h0;

    // Idle with the inputs held
    while (cycle < CYCLES) tick();

    if (data_phases != REGISTERS) report($sformatf("%0d read data phases seen, %0d issued", data_phases, REGISTERS));
    if (forwarded_beats != 1) report($sformatf("%0d forwarded beats left the north pins, 1 sent", forwarded_beats));
    $display("four-state reset: %0d cycles, %0d samples, %0d read data phases, %0d forwarded beats, %0d errors",
             cycle, samples, data_phases, forwarded_beats, errors);
    if (errors == 0) $display("FOUR_STATE PASS");
    else $display("FOUR_STATE FAIL");
    $finish;
  end

endmodule
