// AHB-Lite register slave of the sector control.
module ahb_slave #(
  parameter int CLUSTERS = 6,
  parameter int FRAMES = 3 * CLUSTERS + 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            ahb_haddr,         // bits 1:0 unused, word accesses
  input  logic [1:0]             ahb_htrans,        // NONSEQ and SEQ alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   ahb_hwrite,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,

  // CONTROL
  output logic                   sweep_enable,
  output logic                   gscrub_enable,
  output logic [3:0]             run,

  // READBACK WINDOW
  output logic                   readback_start,
  output logic [1:0]             readback_tile,
  output logic [6:0]             readback_addr,
  input  logic                   readback_busy,
  input  logic                   readback_done,
  input  logic [31:0]            readback_data,

  // INJECTION
  output logic                   injection_start,
  output logic [1:0]             injection_tile,
  output logic [7:0]             injection_addr,
  output logic [31:0]            injection_data,
  output logic [7:0]             injection_check,
  input  logic                   injection_busy,

  // LOG AND MARKS
  output logic                   log_pop,
  input  logic [31:0]            log_head,
  input  logic [4:0]             log_count,
  input  logic                   log_full,
  input  logic [1:0]             log_dropped,
  input  logic [3:0][FRAMES-1:0] marks,
  output logic [3:0][FRAMES-1:0] mark_clear,

  // EVENTS AND STATUS
  input  logic                   load_error,
  input  logic                   count_repaired,
  input  logic                   count_persistent,
  input  logic                   count_corrected,
  input  logic [1:0]             count_double,      // scrubber, golden scrub
  input  logic                   sweep_done,
  input  logic                   pass_done,
  input  logic                   sweep_active,
  input  logic                   repair_active,
  input  logic                   gscrub_active,
  input  logic                   loader_open,
  output logic [15:0]            sweep_stamp
);

  localparam logic [4:0] INDEX_CTRL = 5'h00;
  localparam logic [4:0] INDEX_STATUS = 5'h01;
  localparam logic [4:0] INDEX_SWEEP_COUNT = 5'h02;
  localparam logic [4:0] INDEX_GSCRUB_COUNT = 5'h03;
  localparam logic [4:0] INDEX_CNT_REPAIRED = 5'h04;
  localparam logic [4:0] INDEX_CNT_PERSISTENT = 5'h05;
  localparam logic [4:0] INDEX_CNT_GCORRECTED = 5'h06;
  localparam logic [4:0] INDEX_CNT_GDOUBLE = 5'h07;
  localparam logic [4:0] INDEX_CNT_LOAD = 5'h08;
  localparam logic [4:0] INDEX_CNT_DROPPED = 5'h09;
  localparam logic [4:0] INDEX_RDBK_ADDR = 5'h0C;
  localparam logic [4:0] INDEX_RDBK_DATA = 5'h0D;
  localparam logic [4:0] INDEX_INJ_DATA = 5'h0E;
  localparam logic [4:0] INDEX_INJ_CHECK = 5'h0F;
  localparam logic [4:0] INDEX_INJ_ADDR = 5'h10;
  localparam logic [4:0] INDEX_LOG = 5'h11;
  localparam logic [4:0] INDEX_MARKS0 = 5'h14;
  localparam logic [4:0] INDEX_ID = 5'h18;
  localparam logic [15:0] ID_CODE = 16'hDFAB;

  // ADDRESS PHASE
  logic       access_read;
  logic       access_write;
  logic       access_hit;
  logic [4:0] access_index;
  logic       address_phase;

  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_read <= address_phase & ~ahb_hwrite;
      access_write <= address_phase & ahb_hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (address_phase) begin
      access_hit <= ahb_haddr[11:7] == 5'd0;
      access_index <= ahb_haddr[6:2];
    end
  end

  // DATA PHASE WRITES
  logic [31:0] write_select;
  logic [31:0] read_select;

  always_comb begin
    write_select = '0;
    read_select = '0;
    write_select[access_index] = access_write & access_hit;
    read_select[access_index] = access_read & access_hit;
  end

  assign readback_start = write_select[INDEX_RDBK_ADDR] & ~readback_busy;
  assign injection_start = write_select[INDEX_INJ_ADDR] & ~injection_busy;
  assign log_pop = read_select[INDEX_LOG];

  for (genvar tile = 0; tile < 4; tile++) begin : g_mark_clear
    assign mark_clear[tile] = ahb_hwdata[FRAMES-1:0] & {FRAMES{write_select[INDEX_MARKS0 + 5'(tile)]}};
  end

  // CTRL
  logic [3:0] run_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_enable <= 1'b0;
      gscrub_enable <= 1'b0;
    end else if (write_select[INDEX_CTRL]) begin
      sweep_enable <= ahb_hwdata[0];
      gscrub_enable <= ahb_hwdata[1];
    end
  end

  assign run_next = ahb_hwdata[7:4];

  voted_register #(.WIDTH(4)) u_run (
    .clk    (clk),
    .reset  (~rst_n),
    .enable (write_select[INDEX_CTRL]),
    .next   (run_next),
    .value  (run)
  );

  // READBACK AND INJECTION REGISTERS
  logic [31:0] readback_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_tile <= 2'd0;
      readback_addr <= 7'd0;
      readback_word <= 32'd0;
      injection_tile <= 2'd0;
      injection_addr <= 8'd0;
      injection_data <= 32'd0;
      injection_check <= 8'd0;
    end else begin
      if (readback_start) begin
        readback_tile <= ahb_hwdata[9:8];
        readback_addr <= ahb_hwdata[6:0];
      end
      if (readback_done) begin
        readback_word <= readback_data;
      end
      if (injection_start) begin
        injection_tile <= ahb_hwdata[9:8];
        injection_addr <= ahb_hwdata[7:0];
      end
      if (write_select[INDEX_INJ_DATA]) begin
        injection_data <= ahb_hwdata;
      end
      if (write_select[INDEX_INJ_CHECK]) begin
        injection_check <= ahb_hwdata[7:0];
      end
    end
  end

  // PASS COUNTERS
  logic [31:0] sweep_count;
  logic [31:0] gscrub_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= 32'd0;
      gscrub_count <= 32'd0;
    end else begin
      if (sweep_done) begin
        sweep_count <= sweep_count + 32'd1;
      end
      if (pass_done) begin
        gscrub_count <= gscrub_count + 32'd1;
      end
    end
  end

  assign sweep_stamp = sweep_count[15:0];

  // ERROR COUNTERS
  logic [15:0] cnt_repaired;
  logic [15:0] cnt_persistent;
  logic [15:0] cnt_gcorrected;
  logic [15:0] cnt_gdouble;
  logic [15:0] cnt_load;
  logic [15:0] cnt_dropped;

  saturating_counter u_cnt_repaired (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_select[INDEX_CNT_REPAIRED]),
    .increment ({1'b0, count_repaired}),
    .value     (cnt_repaired)
  );

  saturating_counter u_cnt_persistent (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_select[INDEX_CNT_PERSISTENT]),
    .increment ({1'b0, count_persistent}),
    .value     (cnt_persistent)
  );

  saturating_counter u_cnt_gcorrected (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_select[INDEX_CNT_GCORRECTED]),
    .increment ({1'b0, count_corrected}),
    .value     (cnt_gcorrected)
  );

  saturating_counter u_cnt_gdouble (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_select[INDEX_CNT_GDOUBLE]),
    .increment (2'(count_double[0]) + 2'(count_double[1])),
    .value     (cnt_gdouble)
  );

  saturating_counter u_cnt_load (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_select[INDEX_CNT_LOAD]),
    .increment ({1'b0, load_error}),
    .value     (cnt_load)
  );

  saturating_counter u_cnt_dropped (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_select[INDEX_CNT_DROPPED]),
    .increment (log_dropped),
    .value     (cnt_dropped)
  );

  // READ DATA
  logic [31:0] read_value;
  logic [12:0] status;

  assign status = {log_count, 1'b0, log_full, injection_busy, readback_busy, loader_open,
                   gscrub_active, repair_active, sweep_active};

  always_comb begin
    case (access_index)
      INDEX_CTRL: read_value = {24'd0, run, 2'b00, gscrub_enable, sweep_enable};
      INDEX_STATUS: read_value = {19'd0, status};
      INDEX_SWEEP_COUNT: read_value = sweep_count;
      INDEX_GSCRUB_COUNT: read_value = gscrub_count;
      INDEX_CNT_REPAIRED: read_value = {16'd0, cnt_repaired};
      INDEX_CNT_PERSISTENT: read_value = {16'd0, cnt_persistent};
      INDEX_CNT_GCORRECTED: read_value = {16'd0, cnt_gcorrected};
      INDEX_CNT_GDOUBLE: read_value = {16'd0, cnt_gdouble};
      INDEX_CNT_LOAD: read_value = {16'd0, cnt_load};
      INDEX_CNT_DROPPED: read_value = {16'd0, cnt_dropped};
      INDEX_RDBK_ADDR: read_value = {22'd0, readback_tile, 1'b0, readback_addr};
      INDEX_RDBK_DATA: read_value = readback_word;
      INDEX_INJ_DATA: read_value = injection_data;
      INDEX_INJ_CHECK: read_value = {24'd0, injection_check};
      INDEX_INJ_ADDR: read_value = {22'd0, injection_tile, injection_addr};
      INDEX_LOG: read_value = log_head;
      INDEX_MARKS0: read_value = 32'(marks[0]);
      INDEX_MARKS0 + 5'd1: read_value = 32'(marks[1]);
      INDEX_MARKS0 + 5'd2: read_value = 32'(marks[2]);
      INDEX_MARKS0 + 5'd3: read_value = 32'(marks[3]);
      INDEX_ID: read_value = {ID_CODE, 8'(FRAMES), 8'(CLUSTERS)};
      default: read_value = 32'd0;
    endcase
  end

  // The read data is held at 0 outside a read's data phase, which covers reset from its second cycle.
  assign ahb_hrdata = (access_read & access_hit) ? read_value : 32'd0;

endmodule
