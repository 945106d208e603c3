# Fabric sector: sector control, five SRAM macros and four copies of the logic tile.

kind = "block"
kit = "sky130hd"
cells = 24000                  # twice the planned 12,000 cells of the sector's own logic

[limits]
ir_drop_pct = 2.0              # the sector grid's share of the 3% static drop per rail; each tile takes 1%

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0, sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0 }

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 13.333             # fabric clock, 75 MHz at ss 1.60 V 100 C; AHB-Lite runs on it
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0               # scan shift clock, 20 MHz
uncertainty_ns = [0.05, 0.4]

# Frame bus to and from the adjacent sectors
[[timing.port]]
name = ["fb_in_*", "fb_out_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# AHB-Lite, from the controller at the foot of the column
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Routing tracks to the neighboring sectors
[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port, every mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Frame bus latency, south pins to north pins
[[goal]]
figure = "bench_fb_latency_cycles"
max = 3

# Scrubber throughput: cycles of a full sweep over the frames of one tile
[[goal]]
figure = "scrub_cycles_per_frame"
value = "bench_sweep_cycles / bench_sweep_frames"
max = 4.0
