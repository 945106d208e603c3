# Dowagiac-FAB sector

One fabric sector of a radiation-tolerant, nonvolatile FPGA in sky130 (sky130_fd_sc_hd) at 75 MHz. The
sector holds four copies of a hardened logic tile in a 2x2 array, the sector control along the south
edge and five SRAM macros. At power-up the configuration is loaded over the frame bus into the tiles'
latches and a golden copy in SRAM. A readback scrubber then checks every frame against its reference
CRC-16 and rewrites a failing frame from the SEC-DED protected golden copy. AHB-Lite gives control,
error counters and a 16-entry error log.

<img src="runs/pictures/sector_route.png" width="300" alt="Routed sector: four tiles above the control strip with its five SRAMs">

The routed sector of run R46: four tiles on top, the control strip below with the four golden SRAMs,
the check SRAM and the control logic. The tiles are drawn as their abstracts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fabric clock, setup at ss 1.60 V 100 C | 75 MHz (13.333 ns), 0.4 ns uncertainty, 5% OCV | tile -1.05 ns (81 of 3,104 endpoints), output setup -0.87 ns (R42); sector -1.38 ns from the golden scrub to its write data (249 of 5,713 endpoints), output setup -0.11 ns (R46); flat -1.52 ns at ss in func (south track input into `u_tile_se`; track hops -0.54 to -1.08 ns), shift passes | R42, R46, flat timing |
| Hold at ff | closes | tile +0.070 ns (R42); sector +0.018 ns (R46); flat +0.048 ns (and +0.304 ns at ss) | R42, R46, flat timing |
| Scan shift clock | 20 MHz | setup and hold pass in shift mode in both levels' whole runs | R42, R46 |
| Frame bus latency | at most 3 cycles | 3 cycles | bench `workload` on RTL |
| Scrubber throughput | 4 cycles per frame | 76 cycles for 19 frames, 4.0 | bench `workload` on RTL |
| Tile size | about 17,000 cells, 6 to 10 clusters | 16,486 cells at 6 clusters | R42 synthesis |
| Sector control size | about 12,000 cells | 10,702 cells | R46 synthesis |
| Tile outline | near square, 48% utilization, die at most 408,000 um2 | 636.64 x 636.48 um (405,209 um2), 49.7% utilization with the antenna diodes | R42 (same database as R34), outline check |
| Channels between tiles | at most 20 um | 19.32 um (x), 19.04 um (y) | R46, outline check |
| Sector outline | about 1.29 x 2.7 mm in the plan | 1323.88 x 2717.28 um (the present floorplan: 1323.88 x 2730.88 um) | R46 (R47) |
| Routing layers | tile met1 to met4, top met1 to met5 | no router marker at either level | R42, R46 |
| Antennas | no violation | tile 3 nets (R42); sector 15 nets (R46) | R42, R46 |
| Static IR drop | 3% per rail (2% sector, 1% tile) | tile 0.012% at 5.92 mW (R42); sector 0.133% (VDD) and 0.135% (VSS) at 78.6 mW (R46, SRAMs estimated at 4 mW each) | R42, R46 |
| Facing-pin misalignment | zero | zero: 687 pairs, tile to tile and sector to sector | R46, alignment check |
| Tiles' clock arrival | within 0.1 ns of each other | 0.154 ns at ss (`u_tile_se` early, `u_tile_sw` late): **missed**; 0.078 ns at ff (flat timing of R46 with R42) | flat timing, R46 |
| Testbench | passes | tile 13 of 13 and gate simulation 20 of 20 (R42); sector 15 of 15 on RTL (R46) | R42, R46 |
| Coverage | 90% of lines and of branches per level | tile 100% and 100%; sector 100% of lines, 99.3% of branches | `make ci` at 530c07a |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 at both levels | `make ci` at 530c07a |
| Equivalence | passes | both levels pass | R42, R46 |

The timing of record is sign-off's slack. The flow's own reports time the tile with the loop cut
cells detached, since OpenSTA cuts each loop at an arc of its own choosing (a tool row in
`signoff/pending`, with `scripts/check_loop_cuts.tcl` standing in; `make ci-loop-ring` still shows
the cause in OpenSTA 3.1.0 and signoff 1.6d, tried again with R47).

## Status

The figures above come from commit 27f84a3: the tile of run R42 (unchanged since R34) and the sector
of run R46 (`runs/r44_sector_clock_and_ports.rst`). The design is **not signed off**.

Commits 97d39e8 and 75933bb change the sector's floorplan and its clean stage (an 11-row north ring
with a buffer for every tile-driven output, the SRAM port registers moved beside the golden scrub,
and a clock balance on extracted wires). Their run, R47 (`runs/r47_sector_north_ring.rst`), reached
global route without overflow at setup -0.878 ns (R46: -1.194 ns), now limited by the tiles' south
track inputs. Its detailed route ended with 0 markers and 152 antenna nets after 3.5 hours, at
setup -1.254 ns (R46: -1.359 ns) and hold +0.045 ns with the tiles' clock pins 0.144 ns apart, but
23 pins over the slew limit, among them the moved registers' long nets to the SRAMs. Its clean
stage was stopped when the session ended, so it has no final database, sign-off run or flat timing,
and none of its figures enters the table above.

* Tile: **SIGNOFF OPEN** (24 checks passed, run again in R46 on the same database after its
  GDS was streamed again without time stamps). Open: antenna (3 nets, worst ratio 722.68), slack
  (setup -1.048 ns between registers, -0.874 ns to a track output; hold +0.070 ns), electrical (95
  slew and 42 capacitance pins) and constrained (the OpenSTA loop row, a `tool:` row). Outline
  636.64 x 636.48 um at 49.7% utilization, power 5.92 mW, IR drop 0.012%.
* Sector: **SIGNOFF OPEN** (26 checks passed, LVS and DRC among them). Open: antenna (15 nets), electrical (193
  outputs that a tile drives have no sector buffer; 1 slew pin at 2.55 ns and 1 SRAM output pin at
  29.8 fF against 27.6 fF), slack (setup -1.378 ns, output setup -0.113 ns; hold +0.018 ns at ff) and
  levels (the tile's run is OPEN; this is the only reason for that row). Power 78.6 mW, IR drop 0.133% (VDD) and 0.135% (VSS), SRAMs estimated at 4 mW each.
* Own checks on the final databases of both levels (R46): alignment (687 pairs at zero offset),
  outline, scan shift (chains of 371 and 595 flops), scan inputs, loop cuts, three-copy count and
  four-state reset pass; flat timing fails: setup -1.52 ns at ss in func and the tiles' clocks 0.154 ns apart at ss; hold passes at ss and ff in both modes, and shift-mode setup passes.
* The release bars (`signoff run --release`) on the R46 sector fail antenna, slack, electrical and
  levels and pass 27 checks; on the tile (R42) they fail antenna, slack, electrical and constrained
  and pass 25.
* `.ci/run` with an empty HOME passed on a fresh clone of commit b81cea8 in 15 minutes.
* Not run in this state: `make signoff` from an empty build folder. The tile's route takes about six
  hours, so the tile was not rebuilt after R42; the sector was built from its placement on in R46.

Release 1.0 (tag `release-1.0`) is the design and flow of commit 54e1f51 as built by run R42
(`runs/r42_release_run.rst`): the tile as above, and a sector that reached its detailed route with
5 met5 shorts and no final database. The commits since then change only the sector's back end and
the tile's GDS stream, and their sector is R46's.

## Open items

- Sector setup, golden scrub (-1.38 ns, R46): the corrected word from the golden scrub's decode is
  written to the write-data registers of all four golden SRAMs, which the placer had put beside the
  SRAM pins; the repair chains of wire buffers along the control strip carry about 1.6 ns of it.
  The present flow moves those registers beside the golden scrub: -0.26 ns at R47's global route,
  not yet routed. Its slots sit among the scrub's own cells, where R47's detailed route gathered
  most of its markers; they should go to the empty east half of the logic band. A registered decode was tried on a branch that was lost with a previous build host and is not
  in this repository.
- Sector setup, south tracks: `trk_s_i` to `u_tile_se` through the control strip (-1.03 ns in R46's
  flow timing).
- Sector output setup to `ahb_hrdata` (-0.11 ns, 4 of 281 outputs).
- Sector electrical: the 193 outputs that a tile drives straight (R43 to R46). The present flow
  buffers them in a staircase in an 11-row north ring, which R47's diagnostic route left free of
  markers; not yet signed off. With a buffer for each at
  its port, the ring above `u_tile_nw`'s north pin band held four times the buffers and the global
  route took the north-edge nets around the tile (-2.49 ns at global route, R45); with the buffers
  where the placer puts them, the same happened in R41 and R42. The tile drives each such pin from a
  port buffer of its own (see the integration notes). Also 1 slew pin (`wire7192/A`, 2.55 ns) and
  1 SRAM output pin (`dout0[11]`, 29.8 fF).
- Sector antennas: 15 nets after the clean stage's two rounds (126 after the route stage); the worst,
  `east_cfg_wdata[16]` into `u_tile_se`, at a ratio of 1825.
- Tiles' clock arrivals: 0.154 ns at ss (`u_tile_se` early, `u_tile_sw` late): **missed**; 0.078 ns at ff (flat timing of R46 with R42). The clean stage now balances the branches again on extracted wires; on a copy of R46's routed database it took the pins' spread from 0.153 to 0.071 ns at ss, not yet confirmed by flat timing. The route stage balances the branches on the first global
  route and now keeps the tree's cells in place through the repairs (R43: 0.47 ns at the tile pins
  when legalization had moved two branch heads and their legs went around `u_tile_se`).
- Tile setup at ss (-1.05 ns, 81 endpoints; -0.87 ns at outputs): each cluster's elements sit 150
  to 500 um from their crossbar and pins, so track-input and register-to-track paths cross the core
  (R35, R37). Regions that keep them together overflow at global route (R37).
- Tile electrical: 95 slew pins behind antenna diodes and 42 track cut cells' routed loads. A sizing
  ECO on the routed tile (R40) did not finish routing.
- Tile antennas: 3 nets after two antenna rounds and two ECO rounds.
- `GOLDEN_DOUBLE` (DR-30): a bench test found the golden scrub and the sweep both logging one
  uncorrectable reference when they meet within a cycle; the sweep now looks at the mark again.
  Still open and untested: a golden-scrub decode in the cycle of the sweep's turn for the tile, or
  the cycle before, still logs twice; a repair that meets an uncorrectable golden word logs without
  looking at the mark again; the Specification's sweep table puts the lane reads and the golden
  reads in the same cycle T + t and does not give when the sweep and the golden scrub start after a
  CTRL write; the Interface specification's collision table has no row for the two meeting one
  reference. The sector bench takes 53 to 78 s against a guideline of 40 s.
- OpenSTA breaks the fabric's loops at gates of its own choosing, and `check_setup` reports a loop
  whichever arc is disabled (`scripts/sta_loop_ring.tcl` shows it on three cells, still so with
  OpenSTA 3.1.0 and signoff 1.6d when tried again with R47). This is a `tool:` row in
  `signoff/pending`; `scripts/check_loop_cuts.tcl` stands in and passed on R42's tile.
- Sector slew: the moved SRAM port registers (`sdfxtp_1`) drive their SRAM nets unbuffered over several hundred microns (2.2 to 2.6 ns at R47's routed database).
- `flow/settings.tcl` still sets `sector_ring_y`, which nothing reads since the north ring moved
  into the sector floorplan script; the tile's stages sign that file, so it goes with the next
  tile build.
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
| `make tile-gds`, `make sector-gds` | Clock tree, routing, fill and GDS of a level; the sector's clean stage (`make sector-clean`) first routes the nets of any router marker again, then adds antenna diodes on the routed wires, before finishing |
| `make handoff` (`tile-handoff`, `sector-handoff`) | Hand-off views of both levels from their final databases, in `build/handoff/tile` and `build/handoff/sector`: GDS (the sector's with the tile merged), LEF, Liberty and SPEF per corner, SDC per mode, netlists with and without supply pins, and the pin order checked against the LEF |
| `make views-vs-flat` | After `make check-flat-timing`: the sector on the tile's Liberty views, group by group beside flat timing |
| `make tile-eco` | The tile's antenna ECO on its routed database, after the route stage's own antenna rounds; finishing reads its database |
| `make -k signoff` | The whole sign-off run of each level (`tile-signoff`, `sector-signoff`, recorded in `runs/signoff.csv`) and the project's own checks on the final databases (`checks`); run it without `-j`, since the sector's run reads the tile's |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make check-four-state`, `make check-triplicated` | The four-state reset simulation and the three-copy count |

`build/` holds every result and is never committed. The specification is in `doc/`, run records and
pictures in `runs/`.
