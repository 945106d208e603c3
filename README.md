# Dowagiac-FAB sector

One fabric sector of a radiation-tolerant, nonvolatile FPGA in sky130 (sky130_fd_sc_hd) at 75 MHz. The
sector holds four copies of a hardened logic tile in a 2x2 array, the sector control along the south
edge and five SRAM macros. At power-up the configuration is loaded over the frame bus into the tiles'
latches and a golden copy in SRAM. A readback scrubber then checks every frame against its reference
CRC-16 and rewrites a failing frame from the SEC-DED protected golden copy. AHB-Lite gives control,
error counters and a 16-entry error log.

<img src="runs/pictures/sector_route.png" width="300" alt="Routed sector: four tiles above the control strip with its five SRAMs">

The routed sector of run R38: four tiles on top, the control strip below with the four golden SRAMs,
the check SRAM and the control logic. The tiles are drawn as their abstracts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fabric clock, setup at ss 1.60 V 100 C | 75 MHz (13.333 ns), 0.4 ns uncertainty, 5% OCV | tile -1.05 ns (81 of 3,104 endpoints), output setup -0.87 ns; sector -3.73 ns on `trk_n_i[18]` to `u_tile_nw` (flow timing of the routed database, extracted); flat -3.36 ns (R34 first round with R38) | R42, flat timing |
| Hold at ff | closes | tile +0.070 ns; sector +0.036 ns (flow timing); flat +0.049 ns (and +0.292 ns at ss) | R42, flat timing |
| Scan shift clock | 20 MHz | setup and hold pass in shift mode in the tile's whole run | R42 |
| Frame bus latency | at most 3 cycles | 3 cycles | bench `workload` on RTL |
| Scrubber throughput | 4 cycles per frame | 76 cycles for 19 frames, 4.0 | bench `workload` on RTL |
| Tile size | about 17,000 cells, 6 to 10 clusters | 16,486 cells at 6 clusters | R42 synthesis |
| Sector control size | about 12,000 cells | 10,794 cells (R41) | synthesis |
| Tile outline | near square, 48% utilization, die at most 408,000 um2 | 636.64 x 636.48 um (405,209 um2), 49.7% utilization with the antenna diodes | R34 (same database in R41 and R42), outline check |
| Channels between tiles | at most 20 um | 19.32 um (x), 19.04 um (y) | R38, outline check |
| Sector outline | about 1.29 x 2.7 mm in the plan | 1323.88 x 2717.28 um | R42 floorplan |
| Routing layers | tile met1 to met4, top met1 to met5 | tile: no router marker (R42); sector: 5 met5 shorts after its route stage, clean stage not finished in R42 | R42 |
| Antennas | no violation | tile 3 nets; sector 134 nets after its route stage, clean stage not finished in R42 | R42 |
| Static IR drop | 3% per rail (2% sector, 1% tile) | tile 0.012% at 5.92 mW (R42); sector 0.147% at 78.7 mW (R38, SRAMs estimated at 4 mW each) | R42, R38 |
| Facing-pin misalignment | zero | zero: 687 pairs, tile to tile and sector to sector | R38, alignment check |
| Tiles' clock arrival | within 0.1 ns of each other | 0.135 ns at ss (`u_tile_se` early): **missed**; 0.090 ns at ff (flat, R34 first round with R38); the tile clock pins 0.118 ns apart at ss and 0.038 ns at ff in the R42 sector (flow) | flat timing, R42 |
| Testbench | passes | tile 13 of 13 and gate simulation 20 of 20 (R42); sector 15 of 15 on RTL (`make ci` at 530c07a) | R42, CI |
| Coverage | 90% of lines and of branches per level | tile 100% and 100%; sector 100% of lines, 99.3% of branches | `make ci` at 530c07a |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 at both levels | `make ci` at 530c07a |
| Equivalence | passes | tile passes (R42); sector passed in R38 | R42, R38 |

The timing of record is sign-off's slack. The flow's own reports time the tile with the loop cut
cells detached, since OpenSTA cuts each loop at an arc of its own choosing (a tool row in
`signoff/pending`, with `scripts/check_loop_cuts.tcl` standing in; `make ci-loop-ring` still shows
the cause in OpenSTA 3.1.0).

## Release 1.0

Release 1.0 is the design and flow of commit 54e1f51, built by run R42 from an empty build folder
(`runs/r42_release_run.rst`); the commits up to the commit that tags `release-1.0` add only its records and notes. The later commits change
the sector's placement (ports wired straight to the tile pins they face) and are not in R42. The design
is **not signed off**.

* Tile: `make tile-handoff` rebuilt the tile with every figure of R34 and R41, and `make
  tile-signoff` ends **SIGNOFF OPEN** with 24 checks passed; open: antenna (3 nets), slack (setup
  -1.048 ns between registers, -0.874 ns to a track output; hold +0.070 ns), electrical (95 slew and
  42 capacitance pins) and constrained (the OpenSTA loop row, a `tool:` row). Outline 636.64 x
  636.48 um at 49.7% utilization, power 5.92 mW, IR drop 0.012%. The release bars (`signoff run
  --release`) fail those four checks and pass 25.
* Sector: the flow of R42 reached its detailed route (5 met5 shorts, 134 antenna nets, setup -3.73 ns and hold +0.036 ns in the flow's timing); its clean stage was still in its first antenna round when the run was stopped, so no final database, GDS or sign-off run of the R42 sector exists. Its whole sign-off run, the sector hand-off views, the own
  checks on the final databases (flat timing, alignment, outline, scan) and the views-against-flat
  comparison were **not run in R42**; the run was stopped before them. The last whole sector run is R41's
  (SIGNOFF FAIL on a met5 short; setup -3.16 ns, hold +0.007 ns, 127 antenna nets), and the last
  flat timing, alignment and sector IR figures are R38's.
* `.ci/run` with an empty HOME passed at 530c07a in 17 minutes.

## Open items

- Sector setup, north edge (-3.73 ns in R42, -3.17 ns in R41): each port facing a tile pin had a
  port buffer of its own, the ring at `u_tile_nw`'s north pin band could not hold them, and global
  routing took `trk_n_i[18]` around the tile. Wiring those 441 ports straight to their tile pins
  took the global route from -3.19 to -1.11 ns in a trial (R42); that change follows the release
  and has not been routed.
- Sector setup, other classes: `trk_s_i` to the south tiles through the control strip (-1.18 ns),
  `rst_n` to `u_tile_sw` (-1.44 ns in a provisional R42 sector) and the golden scrub's write-back
  data (-0.6 to -1.05 ns at global route in the trials). The flow mode now gives the scan enable its
  shift budget, so repair no longer chases its paths at the functional period.
- Sector electrical: 256 slew pins over 1.5 ns at ss in the routed sector (worst an SRAM data pin at
  6.18 ns, then antenna diodes), 3 capacitance pins (flow report, R42).
- Sector antennas and markers: the route stage leaves met5 shorts above `u_tile_sw`'s south-west
  corner (1 in R41, 5 in R42) and 127 to 134 antenna nets. The new clean stage adds diodes on the
  routed wires and reroutes the marked nets; on a trial sector it took 121 antenna nets to 20 and 8 with no marker, and a planted marker was cleared, but on the release sector its first antenna round was still working on the route stage's five shorts (7 markers at iteration 25 of 64) when the run was stopped. The marker round should run first, and the antenna rounds need an iteration bound.
- Tile setup at ss (-1.05 ns, 81 endpoints; -0.87 ns at outputs): each cluster's elements sit 150
  to 500 um from their crossbar and pins, so track-input and register-to-track paths cross the core
  (R35, R37). Regions that keep them together overflow at global route (R37).
- Tile electrical: 95 slew pins behind antenna diodes and 42 track cut cells' routed loads. A sizing
  ECO on the routed tile (R40) did not finish routing.
- Tile antennas: 3 nets after two antenna rounds and two ECO rounds.
- The tiles' clock arrivals spread 0.135 ns at ss in the last flat timing (R34 first round with R38),
  against 0.1 ns; the R42 sector's tile clock pins spread 0.118 ns at ss in the flow's timing.
- Flat timing, alignment, outline and scan checks, sector IR drop, the sector's hand-off views and
  the views-against-flat comparison were not rerun since R38 (R32 for the integration notes'
  sector figures).
- `GOLDEN_DOUBLE` (DR-30): a bench test found the golden scrub and the sweep both logging one
  uncorrectable reference when they meet within a cycle; the sweep now looks at the mark again.
  Still open and untested: a golden-scrub decode in the cycle of the sweep's turn for the tile, or
  the cycle before, still logs twice; a repair that meets an uncorrectable golden word logs without
  looking at the mark again; the Specification's sweep table puts the lane reads and the golden
  reads in the same cycle T + t and does not give when the sweep and the golden scrub start after a
  CTRL write; the Interface specification's collision table has no row for the two meeting one
  reference. The sector bench takes 53 to 78 s against a guideline of 40 s.
- A registered golden-scrub decode and a sizing ECO of the tile (R40) were tried on branches that
  were lost with a previous build host; they are not in this repository.
- OpenSTA breaks the fabric's loops at gates of its own choosing, and `check_setup` reports a loop
  whichever arc is disabled (`scripts/sta_loop_ring.tcl` shows it on three cells, still so with
  OpenSTA 3.1.0 and signoff 1.6d in R42). This is a `tool:` row in `signoff/pending`;
  `scripts/check_loop_cuts.tcl` stands in and passed on R42's tile.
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
| `make tile-gds`, `make sector-gds` | Clock tree, routing, fill and GDS of a level; the sector's clean stage (`make sector-clean`) adds antenna diodes on the routed wires and reroutes any marker's nets before finishing |
| `make handoff` (`tile-handoff`, `sector-handoff`) | Hand-off views of both levels from their final databases, in `build/handoff/tile` and `build/handoff/sector`: GDS (the sector's with the tile merged), LEF, Liberty and SPEF per corner, SDC per mode, netlists with and without supply pins, and the pin order checked against the LEF |
| `make views-vs-flat` | After `make check-flat-timing`: the sector on the tile's Liberty views, group by group beside flat timing |
| `make tile-eco` | The tile's antenna ECO on its routed database, after the route stage's own antenna rounds; finishing reads its database |
| `make -k signoff` | The whole sign-off run of each level (`tile-signoff`, `sector-signoff`, recorded in `runs/signoff.csv`) and the project's own checks on the final databases (`checks`); run it without `-j`, since the sector's run reads the tile's |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make check-four-state`, `make check-triplicated` | The four-state reset simulation and the three-copy count |

`build/` holds every result and is never committed. The specification is in `doc/`, run records and
pictures in `runs/`.
