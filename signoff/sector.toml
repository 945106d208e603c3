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
sources.VDD = [["met5", 1.00, 2936.99], ["met5", 1545.52, 2936.99], ["met5", 1.00, 2170.90], ["met5", 1545.52, 2170.90], ["met5", 1.00, 2903.20], ["met5", 1545.52, 2903.20], ["met5", 1.00, 2848.51], ["met5", 1545.52, 2848.51], ["met5", 1.00, 2793.82], ["met5", 1545.52, 2793.82], ["met5", 1.00, 2739.12], ["met5", 1545.52, 2739.12], ["met5", 1.00, 2684.43], ["met5", 1545.52, 2684.43], ["met5", 1.00, 2629.74], ["met5", 1545.52, 2629.74], ["met5", 1.00, 2575.05], ["met5", 1545.52, 2575.05], ["met5", 1.00, 2520.36], ["met5", 1545.52, 2520.36], ["met5", 1.00, 2465.68], ["met5", 1545.52, 2465.68], ["met5", 1.00, 2410.99], ["met5", 1545.52, 2410.99], ["met5", 1.00, 2356.30], ["met5", 1545.52, 2356.30], ["met5", 1.00, 2301.61], ["met5", 1545.52, 2301.61], ["met5", 1.00, 2246.91], ["met5", 1545.52, 2246.91], ["met5", 1.00, 2192.22], ["met5", 1545.52, 2192.22], ["met5", 1.00, 2137.53], ["met5", 1545.52, 2137.53], ["met5", 1.00, 2082.84], ["met5", 1545.52, 2082.84], ["met5", 1.00, 2028.15], ["met5", 1545.52, 2028.15], ["met5", 1.00, 1973.46], ["met5", 1545.52, 1973.46], ["met5", 1.00, 1918.78], ["met5", 1545.52, 1918.78], ["met5", 1.00, 1864.09], ["met5", 1545.52, 1864.09], ["met5", 1.00, 1809.39], ["met5", 1545.52, 1809.39], ["met5", 1.00, 1754.70], ["met5", 1545.52, 1754.70], ["met5", 1.00, 1700.02], ["met5", 1545.52, 1700.02], ["met5", 1.00, 1645.33], ["met5", 1545.52, 1645.33], ["met5", 1.00, 1590.63], ["met5", 1545.52, 1590.63], ["met5", 1.00, 1535.94], ["met5", 1545.52, 1535.94], ["met5", 1.00, 1481.26], ["met5", 1545.52, 1481.26], ["met5", 1.00, 1426.57], ["met5", 1545.52, 1426.57], ["met5", 1.00, 1371.88], ["met5", 1545.52, 1371.88], ["met5", 1.00, 1317.18], ["met5", 1545.52, 1317.18], ["met5", 1.00, 1262.49], ["met5", 1545.52, 1262.49], ["met5", 1.00, 1207.81], ["met5", 1545.52, 1207.81], ["met5", 1.00, 1153.12], ["met5", 1545.52, 1153.12], ["met5", 1.00, 1098.42], ["met5", 1545.52, 1098.42], ["met5", 1.00, 1043.73], ["met5", 1545.52, 1043.73], ["met5", 1.00, 989.04], ["met5", 1545.52, 989.04], ["met5", 1.00, 934.36], ["met5", 1545.52, 934.36], ["met5", 1.00, 879.66], ["met5", 1545.52, 879.66], ["met5", 1.00, 824.98], ["met5", 1545.52, 824.98], ["met5", 1.00, 770.28], ["met5", 1545.52, 770.28], ["met5", 1.00, 715.60], ["met5", 1545.52, 715.60], ["met5", 1.00, 660.90], ["met5", 1545.52, 660.90], ["met5", 1.00, 606.22], ["met5", 1545.52, 606.22], ["met5", 1.00, 551.52], ["met5", 1545.52, 551.52], ["met5", 1.00, 496.83], ["met5", 1545.52, 496.83], ["met5", 1.00, 442.14], ["met5", 1545.52, 442.14], ["met5", 1.00, 387.45], ["met5", 1545.52, 387.45], ["met5", 1.00, 332.76], ["met5", 1545.52, 332.76], ["met5", 1.00, 278.07], ["met5", 1545.52, 278.07], ["met5", 1.00, 223.38], ["met5", 1545.52, 223.38], ["met5", 1.00, 168.69], ["met5", 1545.52, 168.69], ["met5", 1.00, 114.00], ["met5", 1545.52, 114.00], ["met5", 1.00, 59.31], ["met5", 1545.52, 59.31]]
sources.VSS = [["met5", 1.00, 2930.54], ["met5", 1545.52, 2930.54], ["met5", 1.00, 2875.85], ["met5", 1545.52, 2875.85], ["met5", 1.00, 2821.16], ["met5", 1545.52, 2821.16], ["met5", 1.00, 2766.47], ["met5", 1545.52, 2766.47], ["met5", 1.00, 2711.78], ["met5", 1545.52, 2711.78], ["met5", 1.00, 2657.09], ["met5", 1545.52, 2657.09], ["met5", 1.00, 2602.40], ["met5", 1545.52, 2602.40], ["met5", 1.00, 2547.71], ["met5", 1545.52, 2547.71], ["met5", 1.00, 2493.02], ["met5", 1545.52, 2493.02], ["met5", 1.00, 2438.33], ["met5", 1545.52, 2438.33], ["met5", 1.00, 2383.64], ["met5", 1545.52, 2383.64], ["met5", 1.00, 2328.95], ["met5", 1545.52, 2328.95], ["met5", 1.00, 2274.26], ["met5", 1545.52, 2274.26], ["met5", 1.00, 2219.57], ["met5", 1545.52, 2219.57], ["met5", 1.00, 2164.88], ["met5", 1545.52, 2164.88], ["met5", 1.00, 2110.19], ["met5", 1545.52, 2110.19], ["met5", 1.00, 2055.50], ["met5", 1545.52, 2055.50], ["met5", 1.00, 2000.81], ["met5", 1545.52, 2000.81], ["met5", 1.00, 1946.12], ["met5", 1545.52, 1946.12], ["met5", 1.00, 1891.43], ["met5", 1545.52, 1891.43], ["met5", 1.00, 1836.74], ["met5", 1545.52, 1836.74], ["met5", 1.00, 1782.05], ["met5", 1545.52, 1782.05], ["met5", 1.00, 1727.36], ["met5", 1545.52, 1727.36], ["met5", 1.00, 1672.67], ["met5", 1545.52, 1672.67], ["met5", 1.00, 1617.98], ["met5", 1545.52, 1617.98], ["met5", 1.00, 1563.29], ["met5", 1545.52, 1563.29], ["met5", 1.00, 1508.60], ["met5", 1545.52, 1508.60], ["met5", 1.00, 1453.91], ["met5", 1545.52, 1453.91], ["met5", 1.00, 1399.22], ["met5", 1545.52, 1399.22], ["met5", 1.00, 1344.53], ["met5", 1545.52, 1344.53], ["met5", 1.00, 1289.84], ["met5", 1545.52, 1289.84], ["met5", 1.00, 1235.15], ["met5", 1545.52, 1235.15], ["met5", 1.00, 1180.46], ["met5", 1545.52, 1180.46], ["met5", 1.00, 1125.77], ["met5", 1545.52, 1125.77], ["met5", 1.00, 1071.08], ["met5", 1545.52, 1071.08], ["met5", 1.00, 1016.39], ["met5", 1545.52, 1016.39], ["met5", 1.00, 961.70], ["met5", 1545.52, 961.70], ["met5", 1.00, 907.01], ["met5", 1545.52, 907.01], ["met5", 1.00, 852.32], ["met5", 1545.52, 852.32], ["met5", 1.00, 797.63], ["met5", 1545.52, 797.63], ["met5", 1.00, 742.94], ["met5", 1545.52, 742.94], ["met5", 1.00, 688.25], ["met5", 1545.52, 688.25], ["met5", 1.00, 633.56], ["met5", 1545.52, 633.56], ["met5", 1.00, 578.87], ["met5", 1545.52, 578.87], ["met5", 1.00, 524.18], ["met5", 1545.52, 524.18], ["met5", 1.00, 469.49], ["met5", 1545.52, 469.49], ["met5", 1.00, 414.80], ["met5", 1545.52, 414.80], ["met5", 1.00, 360.11], ["met5", 1545.52, 360.11], ["met5", 1.00, 305.42], ["met5", 1545.52, 305.42], ["met5", 1.00, 250.73], ["met5", 1545.52, 250.73], ["met5", 1.00, 196.04], ["met5", 1545.52, 196.04], ["met5", 1.00, 141.35], ["met5", 1545.52, 141.35], ["met5", 1.00, 86.66], ["met5", 1545.52, 86.66], ["met5", 1.00, 31.97], ["met5", 1545.52, 31.97]]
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
