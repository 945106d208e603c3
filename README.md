# Dowagiac-FAB sector

One fabric sector of a radiation-tolerant, nonvolatile FPGA in sky130 (sky130_fd_sc_hd) at 75 MHz. The
sector holds four copies of a hardened logic tile in a 2x2 array, the sector control along the south
edge and five SRAM macros. At power-up the configuration is loaded over the frame bus into the tiles'
latches and a golden copy in SRAM. A readback scrubber then checks every frame against its reference
CRC-16 and rewrites a failing frame from the SEC-DED protected golden copy. AHB-Lite gives control,
error counters and a 16-entry error log.

<img src="runs/pictures/sector_route.png" width="300" alt="Routed sector: four tiles above the control strip with its five SRAMs">

The routed sector of run R52: four tiles on top, the control strip below with the four golden SRAMs,
the check SRAM and the control logic. The tiles are drawn as their abstracts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fabric clock, setup at ss 1.60 V 100 C | 75 MHz (13.333 ns), 0.4 ns uncertainty, 5% OCV | tile -1.05 ns (81 of 3,104 endpoints), output setup -0.87 ns (R42); sector -0.79 ns from the south edge's track inputs into `u_tile_se` (234 of 5,713 endpoints; golden scrub -0.76 ns), output setup -0.34 ns (R52); flat -1.48 ns at ss in func (south edge into `u_tile_se`; track hops -0.61 to -1.02 ns), shift passes | R42, R52, flat timing |
| Hold at ff | closes | tile +0.070 ns (R42); sector +0.038 ns (R52); flat +0.081 ns (and +0.310 ns at ss) | R42, R52, flat timing |
| Scan shift clock | 20 MHz | setup and hold pass in shift mode in both levels' whole runs | R42, R52 |
| Frame bus latency | at most 3 cycles | 3 cycles | bench `workload` on RTL |
| Scrubber throughput | 4 cycles per frame | 76 cycles for 19 frames, 4.0 | bench `workload` on RTL |
| Tile size | about 17,000 cells, 6 to 10 clusters | 16,486 cells at 6 clusters | R42 synthesis |
| Sector control size | about 12,000 cells | 10,702 cells | R48 synthesis |
| Tile outline | near square, 48% utilization, die at most 408,000 um2 | 636.64 x 636.48 um (405,209 um2), 49.7% utilization with the antenna diodes | R42 (same database as R34), outline check |
| Channels between tiles | at most 20 um | 19.32 um (x), 19.04 um (y) | R52, outline check |
| Sector outline | about 1.29 x 2.7 mm in the plan | 1323.88 x 2730.88 um | R52 |
| Routing layers | tile met1 to met4, top met1 to met5 | no router marker at either level | R42, R52 |
| Antennas | no violation | tile 3 nets (R42); sector 22 nets (R52; 13 in R48) | R42, R52 |
| Static IR drop | 3% per rail (2% sector, 1% tile) | tile 0.012% at 5.92 mW (R42); sector 0.121% (VDD) and 0.139% (VSS) at 79.0 mW (R52, SRAMs estimated at 4 mW each) | R42, R52 |
| Facing-pin misalignment | zero | zero: 687 pairs, tile to tile and sector to sector | R52, alignment check |
| Tiles' clock arrival | within 0.1 ns of each other | 0.046 ns at ss and 0.023 ns at ff (flat timing of R52 with R42; R48: 0.491 and 0.125 ns) | flat timing, R52 |
| Testbench | passes | tile 13 of 13 and gate simulation 20 of 20 (R42); sector 15 of 15 on the mended RTL | R42; `make signoff-function` at 3acccd0 |
| Coverage | 90% of lines and of branches per level | tile 100% and 100% (3acccd0); sector 100% of lines, 99.3% of branches (44a1208) | `make signoff-function`; sector bench and coverage at 44a1208 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 at both levels | `make signoff-function` at 3acccd0 |
| Equivalence | passes | both levels pass | R42, R52 |

The timing of record is sign-off's slack. The flow's own reports time the tile with the loop cut
cells detached, since OpenSTA cuts each loop at an arc of its own choosing (a tool row in
`signoff/pending`, with `scripts/check_loop_cuts.tcl` standing in; `make ci-loop-ring` still shows
the cause in OpenSTA 3.1.0 and signoff 1.6d, tried again with R52).

## Status

Four faults in the frozen design were mended after R52 (design review DR-31 to DR-34, commits
58553b5 to ddc6db4): a reset dropped a beat's latch writes after its SRAM writes, repairs cut short
after writing the latches went unlogged, one uncorrectable golden address was logged twice, and the
two-cycle exception from the configuration latches also covered the same-beat readback. The RTL of
both levels and the tile's constraints changed, so both levels are being laid out again from
synthesis on a new build host (R58 and R59, `runs/r58_mends_rebuild.rst`).

* Function of the mended design (`make signoff-function` at 3acccd0, and CI): lock, design, bench,
  coverage and mutants pass at both levels. The new bench checks fail on the RTL before the mends.
* Tile (R58): synthesis to global route done, 49% utilization, setup -0.541 ns at ss in the flow's
  own mode, no overflow; the same-beat readback has +3.60 ns at ss there. The route stage was still
  running when this was written: its first detailed route ended with no marker and 103 antenna
  nets at 01:16, and its first antenna round, which routes 1,201 nets again, was at 206 markers
  at 03:30. The ECO, finishing, views and sign-off follow.
* Sector: only a trial on tile views estimated from R58's global route (R59): no overflow after the
  new south-pin blockage (f2ee7f1), setup -0.621 ns and hold +0.053 ns at global route. The sector
  of record waits for the tile's views.

So the layout figures in the table above, and the sign-off results below, are those of the design
**before the mends**, built from commit 6e21943: the tile of run R42 and the sector of run R52
(`runs/r52_sector_clock_rounds.rst`). They do not describe the current RTL, whose layouts have no
sign-off run yet. The design is **not signed off**.

R52 balances the tiles' clock branches in the clean stage on routed and extracted wires only: each
round sizes every pad of a branch towards the latest of the tiles' earliest arrivals, a branch that
sizing cannot bring within half a pad takes a new pad in front of its head (never between the last
`clkbuf_16` and the tile's clock pin), and new pad nets get global-route guides and are routed
before the next extraction. Flat timing now puts the tiles' registers 0.046 ns apart at ss and
0.023 ns at ff (R48: 0.491 and 0.125 ns; R50, with routed pads but the old targeting, 0.345 ns at
ss). Against R48 the sector's sign-off setup WNS improved from -1.05 to -0.79 ns, its worst path now
the south edge's track inputs into `u_tile_se`; its TNS went from -45.0 to -53.0 ns. Antennas rose
from 13 to 22 nets, since the clock rounds route their trunk and pad nets again after the antenna
rounds.

* Tile: **SIGNOFF OPEN** (24 checks passed, run again in R46 on the same database after its
  GDS was streamed again without time stamps). Open: antenna (3 nets, worst ratio 722.68), slack
  (setup -1.048 ns between registers, -0.874 ns to a track output; hold +0.070 ns), electrical (95
  slew and 42 capacitance pins) and constrained (the OpenSTA loop row, a `tool:` row). Outline
  636.64 x 636.48 um at 49.7% utilization, power 5.92 mW, IR drop 0.012%.
* Sector (R52): **SIGNOFF OPEN** (26 checks passed, DRC, LVS, routing, parasitics, equivalence,
  bench and mutants among them). Open: antenna (22 nets), electrical (24 slew pins, worst 2.06 ns;
  capacitance passes), slack (setup -0.794 ns, output setup -0.340 ns; hold +0.038 ns at ff) and
  levels (the tile's run is OPEN; this is the only reason for that row). Outline 1323.88 x
  2730.88 um, power 79.05 mW, IR drop 0.121% (VDD) and 0.139% (VSS), SRAMs estimated at 4 mW each.
* Own checks on the final databases of both levels (R52 with R42): alignment (687 pairs at zero
  offset), outline, scan shift, scan inputs, loop cuts, three-copy count and four-state reset pass;
  flat timing fails on setup alone: -1.48 ns at ss in func (south edge track inputs into
  `u_tile_se`; hops -0.61 to -1.02 ns). Hold passes at ss and ff in both modes (+0.310 and +0.081
  ns), shift-mode setup passes and the tiles' clocks pass at both corners.
* Tile trials, not in the main flow (on a branch that was lost with the previous build host): an ECO on the routed tile with
  sizing (R49, 1,620 nets to route) and without (R51, 496 nets) both left the detailed router
  thousands of markers from converging, so the tile's repairs must come before its first detailed
  route; moving them into the global route stage with 45% electrical margins (R53) cost 489 buffers
  and two points of utilization and was not kept. The next step is a wire model set from
  sign-off's extraction rules (`runs/r53_tile_global_route_electrical.rst`).
* The release bars (`signoff run --release`) on the R52 sector fail antenna, slack, electrical and
  levels and pass 27 checks; on the tile (R42) they fail antenna, slack, electrical and constrained
  and pass 25.
* `.ci/run` with an empty HOME passed on fresh clones of commit d7aabf0 (32 minutes) and of commit
  44a1208 (34 minutes), on a host busy with the tile's route and a trial sector.
* Not run in this state: `make signoff` from an empty build folder, which R58 and the sector after
  it amount to once they reach sign-off.

Release 1.0 (tag `release-1.0`) is the design and flow of commit 54e1f51 as built by run R42
(`runs/r42_release_run.rst`): the tile as above, and a sector that reached its detailed route with
5 met5 shorts and no final database. The commits since then change only the sector's back end and
the tile's GDS stream, and their sector is R52's.

## Open items

- The mended design has no final layout and no sign-off run yet: the tile (R58) is in its route
  stage, and the sector of record waits for the tile's views. The slack of the same-beat readback
  (configuration latch to `rdbk_own_data`, one cycle) is to be reported at ss on the tile's final
  database; it is +3.60 ns at global route.
- The sector's south-pin blockage (f2ee7f1) leaves rows with fill cells and no taps under the south
  pins; DRC and LVS of such a sector have not run yet. On the trial sector R59 the detailed route
  with it ended with 20 markers on corridor A's track-input nets at `u_tile_sw`'s south edge (R56:
  none), and the clean stage left 164; the cause is not yet known. The ECO stage then cleared every
  marker (20 antenna nets left), and the antenna stage after it crashed in `repair_antennas`
  (signal 11), which it had not on R56.
- Sector setup, track inputs and hops (-0.79 ns at sign-off from `trk_s_i` into `u_tile_se`, flat
  -1.48 ns; hops -0.61 to -1.02 ns in flat timing): the tile's own track-input and track-output
  budgets miss (tile items below), and the south edge's track inputs cross the control strip's
  corridor to the south tiles' pin bands.
- Sector setup, golden scrub (-0.76 ns at sign-off, R48 and R52; -1.38 ns in R46): the scrub's decode to
  the golden SRAMs' write registers. The SRAM port registers now sit in slots east of the logic.
  Sizing on the extracted wires made sign-off's TNS worse (R48) and was taken out. A registered
  decode was tried on a branch that was lost with a previous build host and is not in this
  repository.
- Sector output setup to `ahb_hrdata` (-0.34 ns, 9 of 281 outputs, R52; -0.11 ns in R46).
- Sector electrical: 24 slew pins (R52, as in R48), worst `place5895/A` at 2.06 ns behind a
  `buf_16` wire buffer whose net the router took 2.9 mm round for 0.56 mm between its pins, and the
  22 diodes of one corridor net at 1.73 ns (2.4 mm routed for 0.34 mm). Both detour around the
  congested meeting point of the corridors below the south tiles. A version of the ECO stage that
  ran `repair_design` on the extracted wires changed nothing on them.
- Sector antennas: 22 nets (R52; 13 in R48). The clean stage's clock rounds route the trunk and pad
  nets again after its antenna rounds (`clk_trunk_0_net6918` at a ratio of 553.6 against 400), and
  the ECO stage routes without diodes the nets whose diodes blocked their routes (9 nets in R52);
  in R50 one of those, `fb_stage_data[2]`, came out 3.4 mm long around `u_tile_sw`. Neither stage
  has an antenna round after these reroutes: one added to the ECO stage crashed in
  `repair_antennas` (signal 11) in the session that had run its incremental global route, and was
  reverted. An antenna stage of its own now follows the ECO (12 to 6 nets on the trial sector R56);
  it has not yet run on a full build.
- Tile setup at ss (-1.05 ns, 81 endpoints; -0.87 ns at outputs): each cluster's elements sit 150
  to 500 um from their crossbar and pins, so track-input and register-to-track paths cross the core
  (R35, R37). Regions that keep them together overflow at global route (R37).
- Tile electrical: 95 slew pins behind antenna diodes and 42 track cut cells' routed loads. ECOs
  on the routed tile (R40, R49, R51) did not finish routing. The global route stage repairs slew
  before its antenna repair, whose reroutes lengthen some nets, and the flow's wire model reads 26%
  to 51% less capacitance per layer than sign-off's extraction (R49). A fit to sign-off's
  slow-corner extraction of a routed trial sector (R57, `make layer-rc`) puts the kit's wire
  resistance at about half of sign-off's (1.5 to 1.9 times on met1 to met4) and its capacitance 14%
  to 32% low. A tile built with those values (R57, a branch) gained 0.36 ns on its track inputs at
  global route on the same model but grew to 52% utilization (limit 48% +/- 2), so it was not
  kept; neither model shows the register paths that sign-off fails, which come from routed wires
  and diodes after the last electrical repair.
- Tile antennas: 3 nets after two antenna rounds and two ECO rounds.
- Sector bench time: the twelve runs take 86 to 104 s together in sign-off's `bench` (111 s one
  after another), against a guideline of 40 s, so gate simulation and mutants take longer. The
  checks for DR-31 to DR-33 added about 45 s, most of it in `sweep_double`, whose 18 reference
  trials each need a reset and the golden scrub's 304 cycles to reach the references.
- OpenSTA breaks the fabric's loops at gates of its own choosing, and `check_setup` reports a loop
  whichever arc is disabled (`scripts/sta_loop_ring.tcl` shows it on three cells, still so with
  OpenSTA 3.1.0 and signoff 1.6d when tried again with R52). This is a `tool:` row in
  `signoff/pending`; `scripts/check_loop_cuts.tcl` stands in and passed on R42's tile.
- `signoff/pending` lists every item that failed, with its figure.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`. `$FLOW_HOME` must point at
an OpenROAD flow installation, whose sky130hd platform files the scripts read at run time.

| Command | What it does |
|---|---|
| `make -j 4 ci` | The test command (what `.ci/run` calls): model tests, generated cases, `signoff --only lock,design,bench,coverage,mutants` at both levels, the tile through placement with the floorplan check, early sign-off runs and the project's own checks |
| `make tile`, `make sector` | Synthesis, floorplan, power grid, placement and reports of one level |
| `make tile-gds`, `make sector-gds` | Clock tree, routing, fill and GDS of a level; the sector's clean stage (`make sector-clean`) routes the nets of any router marker again, adds antenna diodes on the routed wires and balances the tiles' clock branches, its ECO stage (`make sector-eco`) routes what the clean stage left and repairs hold, and its antenna stage (`make sector-antennas`) adds diodes on the ECO's routes, before finishing |
| `make handoff` (`tile-handoff`, `sector-handoff`) | Hand-off views of both levels from their final databases, in `build/handoff/tile` and `build/handoff/sector`: GDS (the sector's with the tile merged), LEF, Liberty and SPEF per corner, SDC per mode, netlists with and without supply pins, and the pin order checked against the LEF |
| `make views-vs-flat` | After `make check-flat-timing`: the sector on the tile's Liberty views, group by group beside flat timing |
| `make tile-eco` | The tile's antenna rounds on its routed database, diodes legalized with every other cell locked and only their nets routed again; finishing reads its database |
| `make tile-flow-views` | Abstract and slow and fast timing views of the routed tile, which the sector's own stages read, so that the sector can be laid out while the tile's antenna ECO runs |
| `make -k signoff` | The whole sign-off run of each level (`tile-signoff`, `sector-signoff`, recorded in `runs/signoff.csv`) and the project's own checks on the final databases (`checks`); run it without `-j`, since the sector's run reads the tile's |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make check-four-state`, `make check-triplicated` | The four-state reset simulation and the three-copy count |

`build/` holds every result and is never committed. The specification is in `doc/`, run records and
pictures in `runs/`.
