// Fabric sector: four logic tiles in a 2x2 array around the sector control.
module sector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,          // chains 4 to 7 are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // FRAME BUS
  input  logic [31:0] fb_in_data,
  input  logic [15:0] fb_in_addr,
  input  logic        fb_in_valid,
  output logic [31:0] fb_out_data,
  output logic [15:0] fb_out_addr,
  output logic        fb_out_valid,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // ROUTING TRACKS, BITS 23:0 AT THE WEST OR SOUTH TILE
  input  logic [47:0] trk_n_i,
  output logic [47:0] trk_n_o,
  input  logic [47:0] trk_e_i,
  output logic [47:0] trk_e_o,
  input  logic [47:0] trk_s_i,
  output logic [47:0] trk_s_o,
  input  logic [47:0] trk_w_i,
  output logic [47:0] trk_w_o
);

  // The tile is hardened once with its default CLUSTERS, so this copy must equal that default.
  localparam int CLUSTERS = 6;
  localparam int FRAMES = 3 * CLUSTERS + 1;

  // FRAME-BUS STAGE 1 AND LANES OF THE SOUTH TILES
  logic [31:0] fb_stage_data;
  logic [15:0] fb_stage_addr;
  logic        fb_stage_valid;
  logic [31:0] west_cfg_wdata;
  logic [6:0]  west_cfg_addr;
  logic [1:0]  west_cfg_wr;
  logic [1:0]  west_cfg_rd;
  logic [1:0]  west_cfg_run;
  logic [31:0] east_cfg_wdata;
  logic [6:0]  east_cfg_addr;
  logic [1:0]  east_cfg_wr;
  logic [1:0]  east_cfg_rd;
  logic [1:0]  east_cfg_run;
  logic [31:0] west_rdbk_own_data;
  logic        west_rdbk_own_valid;
  logic [31:0] west_rdbk_pass_data;
  logic        west_rdbk_pass_valid;
  logic [31:0] east_rdbk_own_data;
  logic        east_rdbk_own_valid;
  logic [31:0] east_rdbk_pass_data;
  logic        east_rdbk_pass_valid;

  sector_control #(
    .CLUSTERS (CLUSTERS),
    .FRAMES   (FRAMES)
  ) u_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .fb_in_data           (fb_in_data),
    .fb_in_addr           (fb_in_addr),
    .fb_in_valid          (fb_in_valid),
    .fb_stage_data        (fb_stage_data),
    .fb_stage_addr        (fb_stage_addr),
    .fb_stage_valid       (fb_stage_valid),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .west_cfg_wdata       (west_cfg_wdata),
    .west_cfg_addr        (west_cfg_addr),
    .west_cfg_wr          (west_cfg_wr),
    .west_cfg_rd          (west_cfg_rd),
    .west_cfg_run         (west_cfg_run),
    .west_rdbk_own_data   (west_rdbk_own_data),
    .west_rdbk_own_valid  (west_rdbk_own_valid),
    .west_rdbk_pass_data  (west_rdbk_pass_data),
    .west_rdbk_pass_valid (west_rdbk_pass_valid),
    .east_cfg_wdata       (east_cfg_wdata),
    .east_cfg_addr        (east_cfg_addr),
    .east_cfg_wr          (east_cfg_wr),
    .east_cfg_rd          (east_cfg_rd),
    .east_cfg_run         (east_cfg_run),
    .east_rdbk_own_data   (east_rdbk_own_data),
    .east_rdbk_own_valid  (east_rdbk_own_valid),
    .east_rdbk_pass_data  (east_rdbk_pass_data),
    .east_rdbk_pass_valid (east_rdbk_pass_valid)
  );

  // TILE-TO-TILE NETS
  logic [23:0] sw_to_nw;
  logic [23:0] nw_to_sw;
  logic [23:0] se_to_ne;
  logic [23:0] ne_to_se;
  logic [23:0] sw_to_se;
  logic [23:0] se_to_sw;
  logic [23:0] nw_to_ne;
  logic [23:0] ne_to_nw;
  logic [31:0] fb_mid_data;
  logic [15:0] fb_mid_addr;
  logic        fb_mid_valid;
  logic [31:0] west_mid_wdata;
  logic [6:0]  west_mid_addr;
  logic [1:0]  west_mid_wr;
  logic [1:0]  west_mid_rd;
  logic [1:0]  west_mid_run;
  logic [31:0] east_mid_wdata;
  logic [6:0]  east_mid_addr;
  logic [1:0]  east_mid_wr;
  logic [1:0]  east_mid_rd;
  logic [1:0]  east_mid_run;
  logic [31:0] nw_rdbk_data;
  logic        nw_rdbk_valid;
  logic [31:0] ne_rdbk_data;
  logic        ne_rdbk_valid;

  // Outputs that leave a north tile toward the north edge, or an east-column frame-bus lane, are left open.
  /* verilator lint_off PINCONNECTEMPTY */

  // TILE 0, SOUTH-WEST
  tile u_tile_sw (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0]),
    .scan_out        (scan_out[0]),
    .trk_n_i         (nw_to_sw),
    .trk_n_o         (sw_to_nw),
    .trk_e_i         (se_to_sw),
    .trk_e_o         (sw_to_se),
    .trk_s_i         (trk_s_i[23:0]),
    .trk_s_o         (trk_s_o[23:0]),
    .trk_w_i         (trk_w_i[23:0]),
    .trk_w_o         (trk_w_o[23:0]),
    .fb_in_data      (fb_stage_data),
    .fb_in_addr      (fb_stage_addr),
    .fb_in_valid     (fb_stage_valid),
    .fb_out_data     (fb_mid_data),
    .fb_out_addr     (fb_mid_addr),
    .fb_out_valid    (fb_mid_valid),
    .cfg_in_wdata    (west_cfg_wdata),
    .cfg_in_addr     (west_cfg_addr),
    .cfg_in_wr       (west_cfg_wr),
    .cfg_in_rd       (west_cfg_rd),
    .cfg_in_run      (west_cfg_run),
    .cfg_out_wdata   (west_mid_wdata),
    .cfg_out_addr    (west_mid_addr),
    .cfg_out_wr      (west_mid_wr),
    .cfg_out_rd      (west_mid_rd),
    .cfg_out_run     (west_mid_run),
    .rdbk_in_data    (nw_rdbk_data),
    .rdbk_in_valid   (nw_rdbk_valid),
    .rdbk_own_data   (west_rdbk_own_data),
    .rdbk_own_valid  (west_rdbk_own_valid),
    .rdbk_pass_data  (west_rdbk_pass_data),
    .rdbk_pass_valid (west_rdbk_pass_valid)
  );

  // TILE 1, SOUTH-EAST
  tile u_tile_se (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1]),
    .scan_out        (scan_out[1]),
    .trk_n_i         (ne_to_se),
    .trk_n_o         (se_to_ne),
    .trk_e_i         (trk_e_i[23:0]),
    .trk_e_o         (trk_e_o[23:0]),
    .trk_s_i         (trk_s_i[47:24]),
    .trk_s_o         (trk_s_o[47:24]),
    .trk_w_i         (sw_to_se),
    .trk_w_o         (se_to_sw),
    .fb_in_data      (32'd0),
    .fb_in_addr      (16'd0),
    .fb_in_valid     (1'b0),
    .fb_out_data     (),
    .fb_out_addr     (),
    .fb_out_valid    (),
    .cfg_in_wdata    (east_cfg_wdata),
    .cfg_in_addr     (east_cfg_addr),
    .cfg_in_wr       (east_cfg_wr),
    .cfg_in_rd       (east_cfg_rd),
    .cfg_in_run      (east_cfg_run),
    .cfg_out_wdata   (east_mid_wdata),
    .cfg_out_addr    (east_mid_addr),
    .cfg_out_wr      (east_mid_wr),
    .cfg_out_rd      (east_mid_rd),
    .cfg_out_run     (east_mid_run),
    .rdbk_in_data    (ne_rdbk_data),
    .rdbk_in_valid   (ne_rdbk_valid),
    .rdbk_own_data   (east_rdbk_own_data),
    .rdbk_own_valid  (east_rdbk_own_valid),
    .rdbk_pass_data  (east_rdbk_pass_data),
    .rdbk_pass_valid (east_rdbk_pass_valid)
  );

  // TILE 2, NORTH-WEST
  tile u_tile_nw (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2]),
    .scan_out        (scan_out[2]),
    .trk_n_i         (trk_n_i[23:0]),
    .trk_n_o         (trk_n_o[23:0]),
    .trk_e_i         (ne_to_nw),
    .trk_e_o         (nw_to_ne),
    .trk_s_i         (sw_to_nw),
    .trk_s_o         (nw_to_sw),
    .trk_w_i         (trk_w_i[47:24]),
    .trk_w_o         (trk_w_o[47:24]),
    .fb_in_data      (fb_mid_data),
    .fb_in_addr      (fb_mid_addr),
    .fb_in_valid     (fb_mid_valid),
    .fb_out_data     (fb_out_data),
    .fb_out_addr     (fb_out_addr),
    .fb_out_valid    (fb_out_valid),
    .cfg_in_wdata    (west_mid_wdata),
    .cfg_in_addr     (west_mid_addr),
    .cfg_in_wr       (west_mid_wr),
    .cfg_in_rd       (west_mid_rd),
    .cfg_in_run      (west_mid_run),
    .cfg_out_wdata   (),
    .cfg_out_addr    (),
    .cfg_out_wr      (),
    .cfg_out_rd      (),
    .cfg_out_run     (),
    .rdbk_in_data    (32'd0),
    .rdbk_in_valid   (1'b0),
    .rdbk_own_data   (nw_rdbk_data),
    .rdbk_own_valid  (nw_rdbk_valid),
    .rdbk_pass_data  (),
    .rdbk_pass_valid ()
  );

  // TILE 3, NORTH-EAST
  tile u_tile_ne (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3]),
    .scan_out        (scan_out[3]),
    .trk_n_i         (trk_n_i[47:24]),
    .trk_n_o         (trk_n_o[47:24]),
    .trk_e_i         (trk_e_i[47:24]),
    .trk_e_o         (trk_e_o[47:24]),
    .trk_s_i         (se_to_ne),
    .trk_s_o         (ne_to_se),
    .trk_w_i         (nw_to_ne),
    .trk_w_o         (ne_to_nw),
    .fb_in_data      (32'd0),
    .fb_in_addr      (16'd0),
    .fb_in_valid     (1'b0),
    .fb_out_data     (),
    .fb_out_addr     (),
    .fb_out_valid    (),
    .cfg_in_wdata    (east_mid_wdata),
    .cfg_in_addr     (east_mid_addr),
    .cfg_in_wr       (east_mid_wr),
    .cfg_in_rd       (east_mid_rd),
    .cfg_in_run      (east_mid_run),
    .cfg_out_wdata   (),
    .cfg_out_addr    (),
    .cfg_out_wr      (),
    .cfg_out_rd      (),
    .cfg_out_run     (),
    .rdbk_in_data    (32'd0),
    .rdbk_in_valid   (1'b0),
    .rdbk_own_data   (ne_rdbk_data),
    .rdbk_own_valid  (ne_rdbk_valid),
    .rdbk_pass_data  (),
    .rdbk_pass_valid ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Chains 4 to 7 through the sector control are connected when scan is inserted.
  assign scan_out[7:4] = 4'b0000;

endmodule
