# Logic tile: the hardened partition placed four times in the sector's 2x2 array.
# Its port budgets come from the sector floorplan and are kept with the tile's own configuration.

kind = "block"
kit = "sky130hd"
cells = 34000                  # twice the planned 17,000 cells of the tile

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% static drop per rail; the sector grid takes 2%

[routing]
top_layer = "met4"
top_supply_layer = "met4"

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
period_ns = 13.333             # fabric clock, 75 MHz at ss 1.60 V 100 C
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0               # scan shift clock, 20 MHz
uncertainty_ns = [0.05, 0.4]

# Near-square outline at 48% utilization: 189,010 um2 of placed cells over 0.48, plus the die margin
[[goal]]
figure = "die_area_um2"
max = 408000
