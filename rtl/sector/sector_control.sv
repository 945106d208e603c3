// Sector control: frame-bus stage 1, loader, scrubbers, AHB-Lite slave and the SRAMs.
module sector_control #(
  parameter int CLUSTERS = 6,
  parameter int FRAMES = 3 * CLUSTERS + 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FRAME BUS
  input  logic [31:0] fb_in_data,
  input  logic [15:0] fb_in_addr,
  input  logic        fb_in_valid,
  output logic [31:0] fb_stage_data,
  output logic [15:0] fb_stage_addr,
  output logic        fb_stage_valid,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hsize,        // every access is a word access
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // WEST LANE
  output logic [31:0] west_cfg_wdata,
  output logic [6:0]  west_cfg_addr,
  output logic [1:0]  west_cfg_wr,
  output logic [1:0]  west_cfg_rd,
  output logic [1:0]  west_cfg_run,
  input  logic [31:0] west_rdbk_own_data,
  input  logic        west_rdbk_own_valid,
  input  logic [31:0] west_rdbk_pass_data,
  input  logic        west_rdbk_pass_valid,

  // EAST LANE
  output logic [31:0] east_cfg_wdata,
  output logic [6:0]  east_cfg_addr,
  output logic [1:0]  east_cfg_wr,
  output logic [1:0]  east_cfg_rd,
  output logic [1:0]  east_cfg_run,
  input  logic [31:0] east_rdbk_own_data,
  input  logic        east_rdbk_own_valid,
  input  logic [31:0] east_rdbk_pass_data,
  input  logic        east_rdbk_pass_valid
);

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // FRAME-BUS STAGE 1
  logic take;

  frame_bus_stage u_frame_bus_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (fb_in_data),
    .in_addr   (fb_in_addr),
    .in_valid  (fb_in_valid),
    .out_data  (fb_stage_data),
    .out_addr  (fb_stage_addr),
    .out_valid (fb_stage_valid),
    .take      (take)
  );

  // LOADER
  logic        loader_lane_valid;
  logic        loader_memory_valid;
  logic [1:0]  loader_tile;
  logic [6:0]  loader_lane_addr;
  logic [7:0]  loader_memory_addr;
  logic [31:0] loader_data;
  logic [7:0]  loader_check;
  logic        loader_mark_clear;
  logic [4:0]  loader_mark_frame;
  logic        loader_open;
  logic [1:0]  loader_open_tile;
  logic [4:0]  loader_open_frame;
  logic        load_error;
  logic [1:0]  load_error_tile;
  logic [4:0]  load_error_frame;

  loader u_loader (
    .clk          (clk),
    .rst_n        (rst_n),
    .take         (take),
    .beat_addr    (fb_stage_addr),
    .beat_data    (fb_stage_data),
    .lane_valid   (loader_lane_valid),
    .memory_valid (loader_memory_valid),
    .tile         (loader_tile),
    .lane_addr    (loader_lane_addr),
    .memory_addr  (loader_memory_addr),
    .data         (loader_data),
    .check        (loader_check),
    .mark_clear   (loader_mark_clear),
    .mark_frame   (loader_mark_frame),
    .open         (loader_open),
    .open_tile    (loader_open_tile),
    .open_frame   (loader_open_frame),
    .error_valid  (load_error),
    .error_tile   (load_error_tile),
    .error_frame  (load_error_frame)
  );

  // AHB-LITE SLAVE
  logic                   sweep_enable;
  logic                   gscrub_enable;
  logic [3:0]             run;
  logic                   readback_start;
  logic [1:0]             readback_tile;
  logic [6:0]             readback_addr;
  logic                   readback_busy;
  logic                   readback_done;
  logic [31:0]            readback_data;
  logic                   injection_start;
  logic [1:0]             injection_tile;
  logic [7:0]             injection_addr;
  logic [31:0]            injection_data;
  logic [7:0]             injection_check;
  logic                   injection_busy;
  logic                   log_pop;
  logic [31:0]            log_head;
  logic [4:0]             log_count;
  logic                   log_full;
  logic [1:0]             log_dropped;
  logic [3:0][FRAMES-1:0] marks;
  logic [3:0][FRAMES-1:0] mark_clear;
  logic                   count_repaired;
  logic                   count_persistent;
  logic                   count_corrected;
  logic                   scrub_double;
  logic                   gscrub_double;
  logic                   sweep_done;
  logic                   pass_done;
  logic                   sweep_active;
  logic                   repair_active;
  logic                   gscrub_active;
  logic [15:0]            sweep_stamp;

  ahb_slave #(
    .CLUSTERS (CLUSTERS),
    .FRAMES   (FRAMES)
  ) u_ahb_slave (
    .clk              (clk),
    .rst_n            (rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .sweep_enable     (sweep_enable),
    .gscrub_enable    (gscrub_enable),
    .run              (run),
    .readback_start   (readback_start),
    .readback_tile    (readback_tile),
    .readback_addr    (readback_addr),
    .readback_busy    (readback_busy),
    .readback_done    (readback_done),
    .readback_data    (readback_data),
    .injection_start  (injection_start),
    .injection_tile   (injection_tile),
    .injection_addr   (injection_addr),
    .injection_data   (injection_data),
    .injection_check  (injection_check),
    .injection_busy   (injection_busy),
    .log_pop          (log_pop),
    .log_head         (log_head),
    .log_count        (log_count),
    .log_full         (log_full),
    .log_dropped      (log_dropped),
    .marks            (marks),
    .mark_clear       (mark_clear),
    .load_error       (load_error),
    .count_repaired   (count_repaired),
    .count_persistent (count_persistent),
    .count_corrected  (count_corrected),
    .count_double     ({gscrub_double, scrub_double}),
    .sweep_done       (sweep_done),
    .pass_done        (pass_done),
    .sweep_active     (sweep_active),
    .repair_active    (repair_active),
    .gscrub_active    (gscrub_active),
    .loader_open      (loader_open),
    .sweep_stamp      (sweep_stamp)
  );

  // RUN LEVELS
  // The south row gets its bit one cycle late, so that it changes on the same edge as the tile above.
  logic [1:0] run_delayed;

  voted_register #(.WIDTH(2)) u_run_delayed (
    .clk    (clk),
    .reset  (~rst_n),
    .enable (1'b1),
    .next   (run[1:0]),
    .value  (run_delayed)
  );

  voted_register #(.WIDTH(2)) u_west_run (
    .clk    (clk),
    .reset  (~rst_n),
    .enable (1'b1),
    .next   ({run[2], run_delayed[0]}),
    .value  (west_cfg_run)
  );

  voted_register #(.WIDTH(2)) u_east_run (
    .clk    (clk),
    .reset  (~rst_n),
    .enable (1'b1),
    .next   ({run[3], run_delayed[1]}),
    .value  (east_cfg_run)
  );

  // SCRUBBER
  logic [1:0][1:0]  scrub_lane_wr;
  logic [1:0][1:0]  scrub_lane_rd;
  logic [1:0][6:0]  scrub_lane_addr;
  logic [1:0][31:0] scrub_lane_data;
  logic             scrub_read_valid;
  logic [1:0]       scrub_read_tile;
  logic [7:0]       scrub_read_addr;
  logic [3:0][31:0] golden_rdata;
  logic [7:0]       check_rdata0;
  logic [7:0]       check_rdata1;
  logic             scrub_log_valid;
  logic [2:0]       scrub_log_code;
  logic [1:0]       scrub_log_tile;
  logic [4:0]       scrub_log_frame;
  logic             scrub_mark_valid;
  logic [1:0]       scrub_mark_tile;
  logic [4:0]       scrub_mark_frame;
  logic [1:0]       phase;
  logic             quiet;
  logic [1:0]       loader_lane;
  logic [1:0]       gscrub_double_tile;
  logic [4:0]       gscrub_double_frame;

  assign loader_lane = {loader_lane_valid & loader_tile[0], loader_lane_valid & ~loader_tile[0]};

  scrubber #(
    .FRAMES (FRAMES)
  ) u_scrubber (
    .clk                 (clk),
    .rst_n               (rst_n),
    .sweep_enable        (sweep_enable),
    .loader_beat         (take),
    .loader_load         (fb_stage_addr[15:14] == 2'd0 || fb_stage_addr[15:14] == 2'd2),
    .loader_tile         (fb_stage_addr[9:8]),
    .loader_frame        (fb_stage_addr[6:2]),
    .loader_lane         (loader_lane),
    .open                (loader_open),
    .open_tile           (loader_open_tile),
    .open_frame          (loader_open_frame),
    .marks               (marks),
    .golden_double       (gscrub_double),
    .golden_double_tile  (gscrub_double_tile),
    .golden_double_frame (gscrub_double_frame),
    .readback_start      (readback_start),
    .readback_tile       (readback_tile),
    .readback_addr       (readback_addr),
    .readback_busy       (readback_busy),
    .readback_done       (readback_done),
    .readback_data       (readback_data),
    .lane_wr             (scrub_lane_wr),
    .lane_rd             (scrub_lane_rd),
    .lane_addr           (scrub_lane_addr),
    .lane_data           (scrub_lane_data),
    .read_valid          (scrub_read_valid),
    .read_tile           (scrub_read_tile),
    .read_addr           (scrub_read_addr),
    .golden_data         (golden_rdata),
    .check_data          (check_rdata1),
    .own_data            ({east_rdbk_own_data, west_rdbk_own_data}),
    .own_valid           ({east_rdbk_own_valid, west_rdbk_own_valid}),
    .pass_data           ({east_rdbk_pass_data, west_rdbk_pass_data}),
    .pass_valid          ({east_rdbk_pass_valid, west_rdbk_pass_valid}),
    .log_valid           (scrub_log_valid),
    .log_code            (scrub_log_code),
    .log_tile            (scrub_log_tile),
    .log_frame           (scrub_log_frame),
    .mark_valid          (scrub_mark_valid),
    .mark_tile           (scrub_mark_tile),
    .mark_frame          (scrub_mark_frame),
    .count_repaired      (count_repaired),
    .count_persistent    (count_persistent),
    .count_double        (scrub_double),
    .sweep_done          (sweep_done),
    .phase               (phase),
    .quiet               (quiet),
    .sweep_active        (sweep_active),
    .repair_active       (repair_active)
  );

  // GOLDEN SCRUB
  logic [3:0]  golden_free;
  logic        check_free;
  logic        gscrub_valid;
  logic        gscrub_write;
  logic [1:0]  gscrub_tile;
  logic [7:0]  gscrub_addr;
  logic [31:0] gscrub_data;
  logic [7:0]  gscrub_check;

  golden_scrub #(
    .FRAMES (FRAMES)
  ) u_golden_scrub (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (gscrub_enable),
    .loader_beat      (take),
    .quiet            (quiet),
    .phase            (phase),
    .marks            (marks),
    .sweep_mark       (scrub_mark_valid),
    .sweep_mark_tile  (scrub_mark_tile),
    .sweep_mark_frame (scrub_mark_frame),
    .injection_start  (injection_start),
    .injection_tile   (injection_tile),
    .injection_addr   (injection_addr),
    .injection_data   (injection_data),
    .injection_check  (injection_check),
    .injection_busy   (injection_busy),
    .golden_free      (golden_free),
    .check_free       (check_free),
    .golden_data      (golden_rdata),
    .check_data       (check_rdata0),
    .request_valid    (gscrub_valid),
    .request_write    (gscrub_write),
    .request_tile     (gscrub_tile),
    .request_addr     (gscrub_addr),
    .request_data     (gscrub_data),
    .request_check    (gscrub_check),
    .double_valid     (gscrub_double),
    .double_tile      (gscrub_double_tile),
    .double_frame     (gscrub_double_frame),
    .count_corrected  (count_corrected),
    .pass_done        (pass_done),
    .active           (gscrub_active)
  );

  // FAULT MARKS AND ERROR LOG
  fault_marks #(
    .FRAMES (FRAMES)
  ) u_fault_marks (
    .clk         (clk),
    .rst_n       (rst_n),
    .load_clear  (loader_mark_clear),
    .load_tile   (loader_tile),
    .load_frame  (loader_mark_frame),
    .set_valid   ({gscrub_double, scrub_mark_valid}),
    .set_tile    ({gscrub_double_tile, scrub_mark_tile}),
    .set_frame   ({gscrub_double_frame, scrub_mark_frame}),
    .write_clear (mark_clear),
    .marks       (marks)
  );

  error_log u_error_log (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid ({gscrub_double, scrub_log_valid, load_error}),
    .push_entry ({{3'd3, gscrub_double_tile, gscrub_double_frame},
                  {scrub_log_code, scrub_log_tile, scrub_log_frame},
                  {3'd4, load_error_tile, load_error_frame}}),
    .stamp      (sweep_stamp),
    .pop        (log_pop),
    .head       (log_head),
    .count      (log_count),
    .full       (log_full),
    .dropped    (log_dropped)
  );

  // PORT ARBITER
  logic [3:0]       golden_enable;
  logic [3:0]       golden_write;
  logic [3:0][7:0]  golden_addr;
  logic [3:0][31:0] golden_wdata;
  logic             check0_enable;
  logic             check0_write;
  logic [9:0]       check0_addr;
  logic [7:0]       check0_wdata;
  logic             check1_enable;
  logic [9:0]       check1_addr;
  logic             check_hold;
  logic [1:0][1:0]  lane_wr;
  logic [1:0][1:0]  lane_rd;
  logic [1:0][6:0]  lane_addr;
  logic [1:0][31:0] lane_wdata;

  arbiter u_arbiter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .loader_lane_valid   (loader_lane_valid),
    .loader_memory_valid (loader_memory_valid),
    .loader_tile         (loader_tile),
    .loader_lane_addr    (loader_lane_addr),
    .loader_memory_addr  (loader_memory_addr),
    .loader_data         (loader_data),
    .loader_check        (loader_check),
    .scrub_lane_wr       (scrub_lane_wr),
    .scrub_lane_rd       (scrub_lane_rd),
    .scrub_lane_addr     (scrub_lane_addr),
    .scrub_lane_data     (scrub_lane_data),
    .scrub_read_valid    (scrub_read_valid),
    .scrub_read_tile     (scrub_read_tile),
    .scrub_read_addr     (scrub_read_addr),
    .gscrub_valid        (gscrub_valid),
    .gscrub_write        (gscrub_write),
    .gscrub_tile         (gscrub_tile),
    .gscrub_addr         (gscrub_addr),
    .gscrub_data         (gscrub_data),
    .gscrub_check        (gscrub_check),
    .check_hold          (check_hold),
    .golden_free         (golden_free),
    .check_free          (check_free),
    .golden_enable       (golden_enable),
    .golden_write        (golden_write),
    .golden_addr         (golden_addr),
    .golden_wdata        (golden_wdata),
    .check0_enable       (check0_enable),
    .check0_write        (check0_write),
    .check0_addr         (check0_addr),
    .check0_wdata        (check0_wdata),
    .check1_enable       (check1_enable),
    .check1_addr         (check1_addr),
    .lane_wr             (lane_wr),
    .lane_rd             (lane_rd),
    .lane_addr           (lane_addr),
    .lane_wdata          (lane_wdata)
  );

  assign west_cfg_wdata = lane_wdata[0];
  assign west_cfg_addr = lane_addr[0];
  assign west_cfg_wr = lane_wr[0];
  assign west_cfg_rd = lane_rd[0];
  assign east_cfg_wdata = lane_wdata[1];
  assign east_cfg_addr = lane_addr[1];
  assign east_cfg_wr = lane_wr[1];
  assign east_cfg_rd = lane_rd[1];

  // SRAMS
  golden_ram u_golden_sw (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (golden_enable[0]),
    .write   (golden_write[0]),
    .addr    (golden_addr[0]),
    .wdata   (golden_wdata[0]),
    .rdata   (golden_rdata[0])
  );

  golden_ram u_golden_se (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (golden_enable[1]),
    .write   (golden_write[1]),
    .addr    (golden_addr[1]),
    .wdata   (golden_wdata[1]),
    .rdata   (golden_rdata[1])
  );

  golden_ram u_golden_nw (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (golden_enable[2]),
    .write   (golden_write[2]),
    .addr    (golden_addr[2]),
    .wdata   (golden_wdata[2]),
    .rdata   (golden_rdata[2])
  );

  golden_ram u_golden_ne (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (golden_enable[3]),
    .write   (golden_write[3]),
    .addr    (golden_addr[3]),
    .wdata   (golden_wdata[3]),
    .rdata   (golden_rdata[3])
  );

  check_ram u_check (
    .clk     (clk),
    .scan_en (scan_en),
    .enable0 (check0_enable),
    .write0  (check0_write),
    .addr0   (check0_addr),
    .wdata0  (check0_wdata),
    .rdata0  (check_rdata0),
    .enable1 (check1_enable),
    .addr1   (check1_addr),
    .rdata1  (check_rdata1),
    .hold    (check_hold)
  );

endmodule
