// Logic tile of the fabric sector, hardened once and placed four times.
module tile #(
  parameter int CLUSTERS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_in,       // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        scan_out,

  input  logic [23:0] trk_n_i,
  input  logic [23:0] trk_e_i,
  input  logic [23:0] trk_s_i,
  input  logic [23:0] trk_w_i,
  output logic [23:0] trk_n_o,
  output logic [23:0] trk_e_o,
  output logic [23:0] trk_s_o,
  output logic [23:0] trk_w_o,

  input  logic [31:0] fb_in_data,
  input  logic [15:0] fb_in_addr,
  input  logic        fb_in_valid,
  output logic [31:0] fb_out_data,
  output logic [15:0] fb_out_addr,
  output logic        fb_out_valid,

  input  logic [31:0] cfg_in_wdata,
  input  logic [6:0]  cfg_in_addr,
  input  logic [1:0]  cfg_in_wr,
  input  logic [1:0]  cfg_in_rd,
  input  logic [1:0]  cfg_in_run,
  output logic [31:0] cfg_out_wdata,
  output logic [6:0]  cfg_out_addr,
  output logic [1:0]  cfg_out_wr,
  output logic [1:0]  cfg_out_rd,
  output logic [1:0]  cfg_out_run,

  input  logic [31:0] rdbk_in_data,
  input  logic        rdbk_in_valid,
  output logic [31:0] rdbk_own_data,
  output logic        rdbk_own_valid,
  output logic [31:0] rdbk_pass_data,
  output logic        rdbk_pass_valid
);

  import fabric_pattern_pkg::*;

  localparam int ELEMENTS = 8 * CLUSTERS;
  localparam int FRAMES = 3 * CLUSTERS + 1;
  localparam int CONFIG_BITS = 128 * FRAMES;

  // CONFIGURATION BIT MAP
  // cluster fields at CLUSTER_BITS * c, switch-box selects and initial values as placed by the pattern
  localparam int LUT_BASE = 0;
  localparam int SELECT_BASE = 128;
  localparam int MODE_BASE = 293;
  localparam int CG_ENABLE_BIT = 309;

  function automatic logic [CONFIG_BITS-1:0] used_bits();
    logic [CONFIG_BITS-1:0] used;
    used = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int b = 0; b < INIT_BASE; b++) begin
        used[CLUSTER_BITS*c + b] = 1'b1;
      end
      for (int k = 0; k < 8; k++) begin
        used[CLUSTER_BITS*c + INIT_BASE + k] = 1'b1;
      end
    end
    for (int x = 0; x < TRACKS; x++) begin
      for (int b = 0; b < 4; b++) begin
        used[route_bit(x, CLUSTERS) + b] = 1'b1;
      end
    end
    return used;
  endfunction

  // RESET
  // One upset in a single flop would reset the whole tile, so the registered reset is voted.
  logic tile_reset;

  voted_register #(
    .WIDTH(1)
  ) u_reset_register (
    .clk   (clk),
    .reset (1'b0),
    .enable(1'b1),
    .next  (~rst_n),
    .value (tile_reset)
  );

  // SCAN
  // Scan insertion stitches the chain after synthesis and replaces this tie.
  assign scan_out = 1'b0;

  // CONFIGURATION PORT
  logic                     run;
  logic [4*FRAMES-1:0]      write_enable;
  logic [31:0]              write_data;
  logic [CONFIG_BITS-1:0]   config_bits;

  config_port #(
    .FRAMES(FRAMES)
  ) u_config_port (
    .clk            (clk),
    .tile_reset     (tile_reset),
    .scan_en        (scan_en),
    .cfg_in_wdata   (cfg_in_wdata),
    .cfg_in_addr    (cfg_in_addr),
    .cfg_in_wr      (cfg_in_wr),
    .cfg_in_rd      (cfg_in_rd),
    .cfg_in_run     (cfg_in_run),
    .cfg_out_wdata  (cfg_out_wdata),
    .cfg_out_addr   (cfg_out_addr),
    .cfg_out_wr     (cfg_out_wr),
    .cfg_out_rd     (cfg_out_rd),
    .cfg_out_run    (cfg_out_run),
    .rdbk_in_data   (rdbk_in_data),
    .rdbk_in_valid  (rdbk_in_valid),
    .rdbk_own_data  (rdbk_own_data),
    .rdbk_own_valid (rdbk_own_valid),
    .rdbk_pass_data (rdbk_pass_data),
    .rdbk_pass_valid(rdbk_pass_valid),
    .fb_in_data     (fb_in_data),
    .fb_in_addr     (fb_in_addr),
    .fb_in_valid    (fb_in_valid),
    .fb_out_data    (fb_out_data),
    .fb_out_addr    (fb_out_addr),
    .fb_out_valid   (fb_out_valid),
    .run            (run),
    .write_enable   (write_enable),
    .write_data     (write_data),
    .config_bits    (config_bits)
  );

  // CONFIGURATION STORE
  config_store #(
    .FRAMES   (FRAMES),
    .USED_BITS(used_bits())
  ) u_config_store (
    .clk         (clk),
    .write_enable(write_enable),
    .write_data  (write_data),
    .config_bits (config_bits)
  );

  // TRACKS
  // track 24e + t, edges north, east, south, west
  logic [TRACKS-1:0] track_in;
  logic [TRACKS-1:0] track_out;

  logic [TRACKS-1:0] track_port;

  assign track_in = {trk_w_i, trk_s_i, trk_e_i, trk_n_i};

  // PORT BUFFERS
  // The clusters read track_out, and each port has a buffer of its own with a fixed name.
  for (genvar x = 0; x < TRACKS; x++) begin : g_port
    sky130_fd_sc_hd__buf_4 u_buffer (
      .A(track_out[x]),
      .X(track_port[x])
    );
  end

  assign trk_n_o = track_port[23:0];
  assign trk_e_o = track_port[47:24];
  assign trk_s_o = track_port[71:48];
  assign trk_w_o = track_port[95:72];

  // CLUSTERS
  logic [ELEMENTS-1:0] q;
  logic [ELEMENTS-1:0] o;
  logic [CLUSTERS-1:0] carry_out;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    localparam int BASE = CLUSTER_BITS * c;

    cluster #(
      .INDEX   (c),
      .CLUSTERS(CLUSTERS)
    ) u_cluster (
      .clk      (clk),
      .scan_en  (scan_en),
      .run      (run),
      .lut      (config_bits[BASE + LUT_BASE +: 128]),
      .select   (config_bits[BASE + SELECT_BASE +: 165]),
      .mode     (config_bits[BASE + MODE_BASE +: 16]),
      .cg_enable(config_bits[BASE + CG_ENABLE_BIT]),
      .init     (config_bits[BASE + INIT_BASE +: 8]),
      .track_in (track_in),
      .track_out(track_out),
      .q        (q[8*c +: 8]),
      .o        (o[8*c +: 8]),
      .carry_out(carry_out[c])
    );
  end

  // SWITCH BOX
  logic [4*TRACKS-1:0] route_select;

  for (genvar x = 0; x < TRACKS; x++) begin : g_route
    localparam int BIT = route_bit(x, CLUSTERS);
    assign route_select[4*x +: 4] = config_bits[BIT +: 4];
  end

  switch_box #(
    .CLUSTERS(CLUSTERS)
  ) u_switch_box (
    .scan_en  (scan_en),
    .run      (run),
    .select   (route_select),
    .track_in (track_in),
    .q        (q),
    .o        (o),
    .carry_out(carry_out),
    .track_out(track_out)
  );

endmodule
