include = "signoff/sector.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sector/1_synth.v"
odb = "build/sector/final.odb"
gds = "build/sector/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sector.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sector.sdc"]

[[macro]]
name = "tile"
lef = "build/tile/views/tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/tile_ss_100C_1v60.lib", typical = "build/tile/views/tile_tt_025C_1v80.lib", fast = "build/tile/views/tile_ff_n40C_1v95.lib" }

# The run-time copies of the SRAM abstracts carry antenna gate areas that the kit's LEFs lack.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/sector/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/sector/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# The SRAM views limit address and mask slew to 0.04 ns, which no kit driver meets at ss. These pins
# are held to the SDC's max_transition instead.
[[timing.macro_pin]]
name = ["u_control.u_golden_*.u_sram/addr0*", "u_control.u_golden_*.u_sram/wmask0*", "u_control.u_golden_*.u_sram/addr1*",
        "u_control.u_check.u_sram/addr0*", "u_control.u_check.u_sram/wmask0*", "u_control.u_check.u_sram/addr1*"]
reason = "the macro's Liberty limit of 0.04 ns is below what any driver in the kit reaches"

# POWER
# The die mesh feeds the sector at the east and west ends of every met5 strap. The feed points are
# written by scripts/power_sources.tcl from the sector's database. Each SRAM is counted at 4 mW.
[power]
mode = "func"
sources.VDD = [["met5", 1.00, 2708.10], ["met5", 1322.88, 2708.10], ["met5", 1.00, 2060.38], ["met5", 1322.88, 2060.38], ["met5", 1.00, 2686.78], ["met5", 1322.88, 2686.78], ["met5", 1.00, 2631.70], ["met5", 1322.88, 2631.70], ["met5", 1.00, 2576.62], ["met5", 1322.88, 2576.62], ["met5", 1.00, 2521.54], ["met5", 1322.88, 2521.54], ["met5", 1.00, 2466.46], ["met5", 1322.88, 2466.46], ["met5", 1.00, 2411.38], ["met5", 1322.88, 2411.38], ["met5", 1.00, 2356.30], ["met5", 1322.88, 2356.30], ["met5", 1.00, 2301.22], ["met5", 1322.88, 2301.22], ["met5", 1.00, 2246.14], ["met5", 1322.88, 2246.14], ["met5", 1.00, 2191.06], ["met5", 1322.88, 2191.06], ["met5", 1.00, 2135.98], ["met5", 1322.88, 2135.98], ["met5", 1.00, 2080.90], ["met5", 1322.88, 2080.90], ["met5", 1.00, 2025.82], ["met5", 1322.88, 2025.82], ["met5", 1.00, 1970.74], ["met5", 1322.88, 1970.74], ["met5", 1.00, 1915.66], ["met5", 1322.88, 1915.66], ["met5", 1.00, 1860.58], ["met5", 1322.88, 1860.58], ["met5", 1.00, 1805.50], ["met5", 1322.88, 1805.50], ["met5", 1.00, 1750.42], ["met5", 1322.88, 1750.42], ["met5", 1.00, 1695.34], ["met5", 1322.88, 1695.34], ["met5", 1.00, 1640.26], ["met5", 1322.88, 1640.26], ["met5", 1.00, 1585.18], ["met5", 1322.88, 1585.18], ["met5", 1.00, 1530.10], ["met5", 1322.88, 1530.10], ["met5", 1.00, 1475.02], ["met5", 1322.88, 1475.02], ["met5", 1.00, 1419.94], ["met5", 1322.88, 1419.94], ["met5", 1.00, 1364.86], ["met5", 1322.88, 1364.86], ["met5", 1.00, 1309.78], ["met5", 1322.88, 1309.78], ["met5", 1.00, 1254.70], ["met5", 1322.88, 1254.70], ["met5", 1.00, 1199.62], ["met5", 1322.88, 1199.62], ["met5", 1.00, 1144.54], ["met5", 1322.88, 1144.54], ["met5", 1.00, 1089.46], ["met5", 1322.88, 1089.46], ["met5", 1.00, 1034.38], ["met5", 1322.88, 1034.38], ["met5", 1.00, 979.30], ["met5", 1322.88, 979.30], ["met5", 1.00, 924.22], ["met5", 1322.88, 924.22], ["met5", 1.00, 869.14], ["met5", 1322.88, 869.14], ["met5", 1.00, 814.06], ["met5", 1322.88, 814.06], ["met5", 1.00, 758.98], ["met5", 1322.88, 758.98], ["met5", 1.00, 703.90], ["met5", 1322.88, 703.90], ["met5", 1.00, 648.82], ["met5", 1322.88, 648.82], ["met5", 1.00, 593.74], ["met5", 1322.88, 593.74], ["met5", 1.00, 538.66], ["met5", 1322.88, 538.66], ["met5", 1.00, 483.58], ["met5", 1322.88, 483.58], ["met5", 1.00, 428.50], ["met5", 1322.88, 428.50], ["met5", 1.00, 373.42], ["met5", 1322.88, 373.42], ["met5", 1.00, 318.34], ["met5", 1322.88, 318.34], ["met5", 1.00, 263.26], ["met5", 1322.88, 263.26], ["met5", 1.00, 208.18], ["met5", 1322.88, 208.18], ["met5", 1.00, 153.10], ["met5", 1322.88, 153.10], ["met5", 1.00, 98.02], ["met5", 1322.88, 98.02], ["met5", 1.00, 42.94], ["met5", 1322.88, 42.94]]
sources.VSS = [["met5", 1.00, 2714.32], ["met5", 1322.88, 2714.32], ["met5", 1.00, 2659.24], ["met5", 1322.88, 2659.24], ["met5", 1.00, 2604.16], ["met5", 1322.88, 2604.16], ["met5", 1.00, 2549.08], ["met5", 1322.88, 2549.08], ["met5", 1.00, 2494.00], ["met5", 1322.88, 2494.00], ["met5", 1.00, 2438.92], ["met5", 1322.88, 2438.92], ["met5", 1.00, 2383.84], ["met5", 1322.88, 2383.84], ["met5", 1.00, 2328.76], ["met5", 1322.88, 2328.76], ["met5", 1.00, 2273.68], ["met5", 1322.88, 2273.68], ["met5", 1.00, 2218.60], ["met5", 1322.88, 2218.60], ["met5", 1.00, 2163.52], ["met5", 1322.88, 2163.52], ["met5", 1.00, 2108.44], ["met5", 1322.88, 2108.44], ["met5", 1.00, 2053.36], ["met5", 1322.88, 2053.36], ["met5", 1.00, 1998.28], ["met5", 1322.88, 1998.28], ["met5", 1.00, 1943.20], ["met5", 1322.88, 1943.20], ["met5", 1.00, 1888.12], ["met5", 1322.88, 1888.12], ["met5", 1.00, 1833.04], ["met5", 1322.88, 1833.04], ["met5", 1.00, 1777.96], ["met5", 1322.88, 1777.96], ["met5", 1.00, 1722.88], ["met5", 1322.88, 1722.88], ["met5", 1.00, 1667.80], ["met5", 1322.88, 1667.80], ["met5", 1.00, 1612.72], ["met5", 1322.88, 1612.72], ["met5", 1.00, 1557.64], ["met5", 1322.88, 1557.64], ["met5", 1.00, 1502.56], ["met5", 1322.88, 1502.56], ["met5", 1.00, 1447.48], ["met5", 1322.88, 1447.48], ["met5", 1.00, 1392.40], ["met5", 1322.88, 1392.40], ["met5", 1.00, 1337.32], ["met5", 1322.88, 1337.32], ["met5", 1.00, 1282.24], ["met5", 1322.88, 1282.24], ["met5", 1.00, 1227.16], ["met5", 1322.88, 1227.16], ["met5", 1.00, 1172.08], ["met5", 1322.88, 1172.08], ["met5", 1.00, 1117.00], ["met5", 1322.88, 1117.00], ["met5", 1.00, 1061.92], ["met5", 1322.88, 1061.92], ["met5", 1.00, 1006.84], ["met5", 1322.88, 1006.84], ["met5", 1.00, 951.76], ["met5", 1322.88, 951.76], ["met5", 1.00, 896.68], ["met5", 1322.88, 896.68], ["met5", 1.00, 841.60], ["met5", 1322.88, 841.60], ["met5", 1.00, 786.52], ["met5", 1322.88, 786.52], ["met5", 1.00, 731.44], ["met5", 1322.88, 731.44], ["met5", 1.00, 676.36], ["met5", 1322.88, 676.36], ["met5", 1.00, 621.28], ["met5", 1322.88, 621.28], ["met5", 1.00, 566.20], ["met5", 1322.88, 566.20], ["met5", 1.00, 511.12], ["met5", 1322.88, 511.12], ["met5", 1.00, 456.04], ["met5", 1322.88, 456.04], ["met5", 1.00, 400.96], ["met5", 1322.88, 400.96], ["met5", 1.00, 345.88], ["met5", 1322.88, 345.88], ["met5", 1.00, 290.80], ["met5", 1322.88, 290.80], ["met5", 1.00, 235.72], ["met5", 1322.88, 235.72], ["met5", 1.00, 180.64], ["met5", 1322.88, 180.64], ["met5", 1.00, 125.56], ["met5", 1322.88, 125.56], ["met5", 1.00, 70.48], ["met5", 1322.88, 70.48], ["met5", 1.00, 15.40], ["met5", 1322.88, 15.40]]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0

# Reset and scan from the controller at the foot of the column, timed like AHB-Lite
[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Shift mode keeps the functional shares, with the scan enable at 20% so that its path through the
# tiles to the track outputs fits the period.
[[timing.port]]
name = ["fb_*", "trk_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["ahb_*", "rst_n", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_pct = [0, 20]

# Functional mode holds scan_en at 0, and the sector constraints declare the scan inputs false there
# (section SCAN DATA IN FUNCTIONAL MODE), which makes them asynchronous inputs to this check.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile_ne.scan_in", "u_tile_nw.scan_in", "u_tile_se.scan_in", "u_tile_sw.scan_in"]
modes = ["func"]
reason = "scan data is captured only while scan_en is 1; in functional mode scan_en is held at 0, so each scan input reaches only deselected scan-data pins and tile scan inputs, which scripts/check_scan_inputs.tcl shows on the final databases"

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the placement scripts"

# UNREACHABLE CODE
[[coverage.exclude]]
module = "check_ram"
text = ["if (hold) begin", "held_valid ? held_addr : addr0", "held_valid ? held_wdata : wdata0"]
reason = "the scrubber reads check port 1 only together with golden port 0 of the same tile, the golden scrub writes check port 0 only for a tile whose golden port 0 is free, and a loader write follows a taken beat that stops the scrubber for 8 cycles, so a port-0 write never meets a port-1 read of its address and the hold never acts"

[[coverage.exclude]]
module = "error_log"
text = ["ordered[1] = (push_valid[0] & push_valid[1])"]
reason = "LOAD_CRC is pushed in the cycle after its taken beat, and that beat returns the scrubber to its sweep state and stops the golden scrub's decode, so the loader never pushes together with another source"

[[coverage.exclude]]
module = "saturating_counter"
text = ["default: next = plus_three[16]"]
reason = "only CNT_DROPPED can take an increment of 3, which needs pushes from all three sources in one cycle, and the loader never pushes together with another source"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the AHB-Lite slave has no wait states and always answers OKAY (Interface specification, AHB-Lite slave)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize*", "ahb_htrans[0]"]
reason = "only word accesses are defined, so the byte offset and the size are not read, and htrans[1] alone marks a transfer that is taken"

# SIMULATION
# The fabric's loops close through the tiles' switch-box cut cells (sky130_fd_sc_hd__buf_2), and the
# tiles are simulated as RTL here. From a random or all-ones start a loop can be closed before reset
# clears the run registers, and with no delay anywhere it never settles. The model gives every buf_2
# 50 ps, so such a loop oscillates in time until reset acts. Other buf_2 cells only drive data.
[sim]
models = ["tb/cut_buffer.v"]
