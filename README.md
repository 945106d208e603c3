# Dowagiac-FAB sector

One fabric sector of a radiation-tolerant, nonvolatile FPGA in sky130 (sky130_fd_sc_hd) at 75 MHz. The
sector holds four copies of a hardened logic tile in a 2x2 array, the sector control along the south
edge and five SRAM macros. At power-up the configuration is loaded over the frame bus into the tiles'
latches and a golden copy in SRAM. A readback scrubber then checks every frame against its reference
CRC-16 and rewrites a failing frame from the SEC-DED protected golden copy. AHB-Lite gives control,
error counters and a 16-entry error log.

<img src="runs/pictures/sector_route.png" width="300" alt="Routed sector: four tiles above the control strip with its five SRAMs">

The routed sector (run R38): four tiles on top, the control strip below with the four golden SRAMs,
the check SRAM and the control logic. The tiles are drawn as their abstracts.

## Status

The design is **not signed off**. In this pass the tile was routed with its repaired flow and
antenna repair on the global routes (R34), and the sector was routed on that tile with its clock
balanced on the global routes (R38). The tile was built at 358f99c and finished with the netlist-name
fix of 793daf0; its two antenna rounds and two ECO rounds took it from 108 antenna nets to 3. R38
and flat timing used a copy of the tile's database after the first antenna round (26 nets), made
while the later rounds ran. The commits after 358f99c change the tile's placement
repair and clock stage (R35, judged at global route) and the sector's antenna rounds, and have not
been routed.

Release 1.0 is not cut. The build host was replaced, so the databases of R34 and R38 are gone, and
the clean `make signoff` run began from an empty build folder at 3ed042a (R41). Its tile part
repeats R34 exactly (the same diodes, antenna nets and router markers at every step), so the tile
figures below stand for R41 too. The tile's whole sign-off run of R41 ends SIGNOFF OPEN with 24
checks passed and the same figures as R34. The sector's flow on the reset change of 3ed042a
reached GDS (R41): the reset input left the failing paths, but the detailed route has one met5
short at `u_tile_sw`'s south-west corner and 127 antenna nets, the flow's timing at ss reads
-3.17 ns on new paths at `u_tile_nw`'s north edge, and the tiles' clock pins spread 0.157 ns at
ss. The sector's whole run of R41 ends SIGNOFF FAIL (24 passed; routing and LVS
fail on the short; setup -3.16 ns, hold +0.007 ns). The own checks, the sector hand-off and release
1.0 are not done; the sector figures below are still R38's.

* Tile (R34, final database): 636.64 x 636.48 um, 49.7% utilization, no router marker on met1 to
  met4. Its whole run ends SIGNOFF OPEN with 23 checks passed and none failed, among them
  equivalence and RTL (the loop nets now match), LVS, DRC, routing, parasitics, clocks, gate
  simulation, power (5.92 mW) and IR drop (0.012%). Open: setup (-1.05 ns between registers,
  -0.87 ns to a track output), 3 antenna nets, 95 slew and 42 capacitance pins, and the OpenSTA
  loop row.
* Sector (R38): 1323.88 x 2717.28 um, no router marker. Its whole run (not recorded) passes
  equivalence, RTL, LVS (clean inside the tile now), DRC, routing, clocks, constrained, gate
  simulation and the bench. Open: setup -3.01 ns on the reset input to the far tile, 42 slew pins
  behind antenna diodes and 127 antenna nets. Its IR drop is 0.147% at 78.7 mW, with the feed points
  written again for its outline.
* Flat timing (R34 after its first antenna round, R38, extracted): setup at ss -3.36 ns in func (the reset
  input; the worst track hop -1.03 ns), hold +0.292 ns at ss and +0.049 ns at ff; the tiles' clocks
  arrive 0.135 ns apart at ss (0.373 ns in R32) and 0.090 ns at ff.
* `make ci` passed in a clean worktree with an empty HOME at 358f99c and again at e03ed46, in 15 to
  17 minutes.
* `signoff/pending` lists every item that failed in those runs, with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fabric clock, setup at ss 1.60 V 100 C | 75 MHz (13.333 ns), 0.4 ns uncertainty, 5% OCV | tile -1.05 ns (81 of 3,104 endpoints), output setup -0.87 ns; sector -3.01 ns on the reset input; flat -3.36 ns (TNS -391 ns), worst track hop -1.03 ns | R34, R38, flat timing |
| Hold at ff | closes | tile +0.070 ns; sector +0.049 ns; flat +0.049 ns (and +0.292 ns at ss) | R34, R38, flat timing |
| Scan shift clock | 20 MHz | setup and hold pass in shift mode at both levels | R34, R38 |
| Frame bus latency | at most 3 cycles | 3 cycles | bench `workload` on RTL |
| Scrubber throughput | 4 cycles per frame | 76 cycles for 19 frames, 4.0 | bench `workload` on RTL |
| Tile size | about 17,000 cells, 6 to 10 clusters | 16,486 cells at 6 clusters | R34 synthesis |
| Sector control size | about 12,000 cells | 10,794 cells | synthesis |
| Tile outline | near square, 48% utilization, die at most 408,000 um2 | 636.64 x 636.48 um (405,209 um2), 49.7% utilization with the antenna diodes (counted as the outline check counts) | R34, outline check |
| Channels between tiles | at most 20 um | 19.32 um (x), 19.04 um (y) | R38, outline check |
| Sector outline | about 1.29 x 2.7 mm in the plan | 1323.88 x 2717.28 um | R38 |
| Routing layers | tile met1 to met4, top met1 to met5 | no router marker at either level | R34, R38 |
| Static IR drop | 3% per rail (2% sector, 1% tile) | tile 0.012% at 5.92 mW; sector 0.147% at 78.7 mW (SRAMs estimated at 4 mW each) | R34, R38 |
| Facing-pin misalignment | zero | zero: 687 pairs, tile to tile and sector to sector | R38, alignment check |
| Tiles' clock arrival | within 0.1 ns of each other | 0.135 ns at ss (`u_tile_se` early): **missed**; 0.090 ns at ff | flat timing on R34 and R38 |
| Testbench | passes | tile 13 of 13, sector 15 of 15; gate simulation 20 of 20 (tile) and 24 of 24 (sector) | R34, R38 |
| Coverage | 90% of lines and of branches per level | tile 100% and 100%; sector 100% of lines, 99.3% of branches | `make ci` at 358f99c |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 of 30 and 20 of 20 (19 of the 20 by the tile's own bench, one only through the sector's; 2 more proved equivalent); sector 30 of 30 and 20 of 20 | `make ci` at 358f99c |
| Equivalence | passes | both levels pass | R34, R38 |

The timing of record is sign-off's slack. The flow's own reports time the tile with the loop cut
cells detached, since OpenSTA cuts each loop at an arc of its own choosing (a tool row in
`signoff/pending`, with `scripts/check_loop_cuts.tcl` standing in; `make ci-loop-ring` still shows
the cause in OpenSTA 3.1.0). R33, R35 and R37 give the flow's figures at global route.

## Open items

- Tile setup at ss. Each cluster's elements sit among their latches and the switch box, 150 to
  500 um from their crossbar and pins, so the track input and the register-to-track paths cross
  the core (R35). Setup repair that may remove buffers and a shorter clock chain gain 0.22 ns at
  global route (R35, merged, not routed). Regions that keep the elements beside their crossbar
  close most of the rest at global route but overflow (R37, not kept); the next step is to take
  each cluster's LUT latches into its region.
- Tile electrical: 95 slew pins behind antenna diodes and 42 track cut cells' routed loads (R34). The
  global route's last electrical repair runs before its antenna repair.
- Antennas: each round after detailed routing repairs across the whole tile (about an hour for
  hundreds of nets, 20 to 30 minutes for tens). R34 ends with 3 nets after two rounds and two ECO
  rounds. The sector's rounds
  stopped on EST-0005 in R38, removed since, and were not rerun.
- Sector reset: `rst_n` reaches the far tile's reset registers through 7.5 ns of buffered wire
  against half the period (R38).
- Sector setup classes seen in R38 and R39: the golden scrub's path from its flight stage to the
  write-back data (-1.29 ns sign-off, 130 endpoints), `trk_s_i` to the south tiles through the
  control strip (-1.15 ns at `u_tile_se`), and the tile hops (-0.56 ns sw to nw). A registered
  golden-scrub decode and a sizing ECO of the tile (R40) were tried on branches that were lost with
  the previous build host and are not in this repository.
- `GOLDEN_DOUBLE` (DR-30): a bench test found the golden scrub and the sweep both logging one
  uncorrectable reference when they meet within a cycle, and the sweep now looks at the mark again.
  Still open and untested: a golden-scrub decode in the cycle of the sweep's turn for the tile, or
  the cycle before, still logs twice; a repair that meets an uncorrectable golden word logs without
  looking at the mark again; the Specification's sweep table puts the lane reads and the golden
  reads in the same cycle T + t, and does not give when the sweep and the golden scrub start after a
  CTRL write; the Interface specification's collision table has no row for the two meeting one
  reference. The sector bench takes 53 to 78 s, against a guideline of 40 s.
- The tiles' clock arrivals spread 0.135 ns at ss flat (limit 0.1 ns). The balance on global
  routes brought the tile pins to 0.015 ns, and `u_tile_se` came out early after detailed routing.
- The build host was replaced again, and the release run (R42) is rebuilding both levels from an
  empty build folder; its tile stages repeat R41's figures so far. The sector now has a clean stage
  (antenna rounds on the routed wires, then a reroute of any marker's nets) and a flow-mode budget
  for the scan enable; neither has reached a sign-off run yet. A release-bar run
  (`signoff run --release`) of R34's first-round database passed 24 checks and failed antenna,
  slack, electrical and constrained, the checks that stay open on the final database.
- OpenSTA breaks the fabric's loops at gates of its own choosing, and `check_setup` reports a loop
  whichever arc is disabled (`scripts/sta_loop_ring.tcl` shows it on three cells). This is a tool
  row in `signoff/pending`; `scripts/check_loop_cuts.tcl` shows that every loop passes a cut cell.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`. `$FLOW_HOME` must point at
an OpenROAD flow installation, whose sky130hd platform files the scripts read at run time.

| Command | What it does |
|---|---|
| `make -j 4 ci` | The test command (what `.ci/run` calls): model tests, generated cases, `signoff --only lock,design,bench,coverage,mutants` at both levels, the tile through placement with the floorplan check, early sign-off runs and the project's own checks |
| `make tile`, `make sector` | Synthesis, floorplan, power grid, placement and reports of one level |
| `make tile-gds`, `make sector-gds` | Clock tree, routing, fill and GDS of a level |
| `make handoff` (`tile-handoff`, `sector-handoff`) | Hand-off views of both levels from their final databases, in `build/handoff/tile` and `build/handoff/sector`: GDS (the sector's with the tile merged), LEF, Liberty and SPEF per corner, SDC per mode, netlists with and without supply pins, and the pin order checked against the LEF |
| `make views-vs-flat` | After `make check-flat-timing`: the sector on the tile's Liberty views, group by group beside flat timing |
| `make tile-eco` | The tile's antenna ECO on its routed database, after the route stage's own antenna rounds; finishing reads its database |
| `make -k signoff` | The whole sign-off run of each level (`tile-signoff`, `sector-signoff`, recorded in `runs/signoff.csv`) and the project's own checks on the final databases (`checks`); run it without `-j`, since the sector's run reads the tile's |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make check-four-state`, `make check-triplicated` | The four-state reset simulation and the three-copy count |

`build/` holds every result and is never committed. The specification is in `doc/`, run records and
pictures in `runs/`.
