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

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the placement scripts"
