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

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the placement scripts"
