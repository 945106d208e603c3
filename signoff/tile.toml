include = "signoff/tile.limits.toml"
design = "designs/tile.json"
patience = 2

[files]
synth = "build/tile/1_synth.v"
odb = "build/tile/final.odb"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile.sdc"]

# The tile is tested where it stands in the sector's bench, which needs the sector's SRAMs.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

# The sector reads rdbk_own_valid only to enable captures whose cycle is fixed, so a wrong valid shows
# only at the tile's own pins. This bench checks the lane timing there.
[[extra_bench]]
top = "tile_lane_tb"
files = ["tb/sector_tb_pkg.sv", "tb/tile_lane_tb.sv"]
plusargs = ["+test=lanes"]

# PORT BUDGETS
# Derived in the floorplan notes for every tile position: a sector edge takes the sector's share plus
# the wire and port buffer to the tile pin, a hop takes what the facing tile and the channel leave.
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["trk_s_i*"]
modes = ["func"]
input_ns = [-0.2, 6.533]

[[timing.port]]
name = ["trk_n_i*", "trk_e_i*", "trk_w_i*"]
modes = ["func"]
input_ns = [-0.2, 5.633]

[[timing.port]]
name = ["trk_n_o*"]
modes = ["func"]
output_ns = [0.0, 6.75]

[[timing.port]]
name = ["trk_s_o*", "trk_e_o*", "trk_w_o*"]
modes = ["func"]
output_ns = [0.0, 7.65]

[[timing.port]]
name = ["fb_in_*", "cfg_in_*", "rdbk_in_*"]
modes = ["func"]
input_ns = [-0.2, 6.641]

[[timing.port]]
name = ["fb_out_*", "cfg_out_*", "rdbk_own_*", "rdbk_pass_*"]
modes = ["func"]
output_ns = [0.0, 6.641]

[[timing.port]]
name = ["rst_n", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 8.166]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 8.166]

# Shift mode: the same derivation at 50 ns, with the scan enable at 20% so that its path to the
# track outputs fits the period.
[[timing.port]]
name = ["trk_s_i*"]
modes = ["shift"]
input_ns = [-0.2, 21.2]

[[timing.port]]
name = ["trk_n_i*", "trk_e_i*", "trk_w_i*"]
modes = ["shift"]
input_ns = [-0.2, 20.3]

[[timing.port]]
name = ["trk_n_o*"]
modes = ["shift"]
output_ns = [0.0, 28.75]

[[timing.port]]
name = ["trk_s_o*", "trk_e_o*", "trk_w_o*"]
modes = ["shift"]
output_ns = [0.0, 29.65]

[[timing.port]]
name = ["fb_in_*", "cfg_in_*", "rdbk_in_*"]
modes = ["shift"]
input_ns = [-0.2, 24.975]

[[timing.port]]
name = ["fb_out_*", "cfg_out_*", "rdbk_own_*", "rdbk_pass_*"]
modes = ["shift"]
output_ns = [0.0, 24.975]

[[timing.port]]
name = ["rst_n", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 26.5]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 11.5]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 26.5]

# STRUCTURE
[[allow]]
what = "latch"
names = ["u_config_store.*"]
reason = "the configuration store is an array of kit latches behind a wrapper, each word written through its own clock gate"

[[allow]]
what = "loop"
names = ["u_switch_box.g_cut_*"]
reason = "the routing multiplexers close loops through the tracks at run time; every loop enters the switch box through one of these cut buffers, where the constraints disable the arc"

[[allow]]
what = "constant_output"
names = ["cfg_out_wr[1]", "cfg_out_rd[1]", "cfg_out_run[1]"]
reason = "each tile shifts the strobes down by one, so bit 1 leaves the tile as 0 and the tile needs no position input"

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the placement scripts"

# SIMULATION
# The fabric's loops close through the switch-box cut cells. From a random or all-ones start a loop
# can be closed before reset clears the run register, and with no delay anywhere it never settles, so
# the cut cells take a delay in the netlists and such a loop oscillates in time until reset acts.
[sim]
delay_ps = {"*g_cut_*" = 50}
