# Dowagiac-FAB sector

One fabric sector of a radiation-tolerant, nonvolatile FPGA in sky130 (sky130_fd_sc_hd) at 75 MHz. The
sector holds four copies of a hardened logic tile in a 2x2 array, the sector control along the south
edge and five SRAM macros. At power-up the configuration is loaded over the frame bus into the tiles'
latches and a golden copy in SRAM. A readback scrubber then checks every frame against its reference
CRC-16 and rewrites a failing frame from the SEC-DED protected golden copy. AHB-Lite gives control,
error counters and a 16-entry error log.

<img src="runs/pictures/sector_route.png" width="300" alt="Routed sector: four tiles above the control strip with its five SRAMs">

The routed sector (run R26): four tiles on top, the control strip below with the four golden SRAMs,
the check SRAM and the control logic. The tiles are drawn as their abstracts.

## Status

The design is **not signed off**. This is the first full pass of both levels, and the figures below
come from the checkout at 86c2b40 and the runs they name. The RTL is frozen (specification, RTL freeze).

* The sector routes to zero DRC markers with 17 antenna nets left (R26), on tile views written from
  the tile's clock-tree database. Its whole sign-off run ends SIGNOFF FAIL. The checks that need the
  tile's GDS (DRC, LVS, power, IR drop, levels) cannot run yet.
* The tile routes to zero DRC markers in 2 h 04 min with 613 antenna nets left (R25), but that run
  ended without a database when its first antenna round stopped (DRT-0352). The route stage now
  writes the database straight after detailed routing, and its rerun had not finished in this pass,
  so the tile has no GDS, no hand-off views from routing and no whole sign-off run yet.
* `signoff/pending` lists every item that fails, with its figure. Each run record in `runs/` names
  its commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fabric clock, setup at ss 1.60 V 100 C | 75 MHz (13.333 ns), 0.4 ns uncertainty, 5% OCV | tile -1.47 ns (TNS -206 ns) at global route after repair; sector -4.31 ns from `scan_in[2]` and -1.87 ns on track inputs into the tiles, -0.46 ns at `scan_out[2]` (sign-off, on the tile's clock-tree views) | R25, R26 |
| Hold at ff | closes | tile +0.10 ns at global route; sector +0.021 ns (sign-off) | R25, R26 |
| Scan shift clock | 20 MHz | sector passes in shift mode (sign-off); tile 0.00 ns at placement | R26, R09 |
| Frame bus latency | at most 3 cycles | 3 cycles | bench `workload` |
| Scrubber throughput | 4 cycles per frame | 76 cycles for 19 frames, 4.0 | bench `workload` |
| Tile size | about 17,000 cells, 6 to 10 clusters | 16,563 kit cells at 6 clusters | synthesis |
| Sector control size | about 12,000 cells | 10,794 cells | synthesis |
| Tile outline | near square, 48% utilization | 747.96 x 748.00 um (aspect 1.00), about 31% after placement: **missed**, since the tile does not route at 48% (R12) | R12, R13 |
| Channels between tiles | at most 20 um | 19.32 um (x), 19.04 um (y) | R23 |
| Sector outline | about 1.29 x 2.7 mm in the plan | 1546.52 x 2940.32 um, larger with the tile | R26 |
| Routing layers | tile met1 to met4, top met1 to met5 | both levels route to 0 markers on those layers | R25, R26 |
| Static IR drop | 3% per rail (2% sector, 1% tile) | not run: needs the tile's GDS | |
| Facing-pin misalignment | zero | zero for every facing tile and sector pin pair on the placed R06 sector; not yet run on a routed sector | R06 |
| Testbench | passes | 10 of 10 runs pass at both levels, and the tile lane run at the tile | sector sign-off run at 86c2b40; `make ci` at 3003afa |
| Coverage | 90% of lines and of branches per level | tile 100% and 100%; sector 100% of lines, 99.3% of branches | `make ci` at 3003afa |
| Mutants | 26 of 30, 14 of 20 in control | sector 30 of 30 and 20 of 20; tile 30 of 30 and 20 of 20 (19 of 20 in control without the tile lane bench, which a release does not count) | `make ci` at 3003afa |
| Equivalence | passes | tile placed netlist against synthesis passes (equiv and rtl); sector routed netlist passes | trial at eff4cb0, R26 |

## Open items

- The tile misses the 48% utilization target. Every track reaches all six crossbars, so its wire grows
  with the side of the core, and at 48% global routing needs 116% of the met1 to met4 capacity (R12).
  The core is sized for the router (31% after placement). Reaching 48% needs crossbar multiplexers
  that each see fewer tracks, or tracks that reach only some clusters, which is an RTL and
  specification change after the freeze, with R12 as its reason.
- The tile misses setup by about 1.5 ns at ss (R13, R25). The worst paths run from a south track
  input through the crossbar, a LUT and the carry chain, and the cells of one cluster are spread over
  the enlarged core.
- The tile's antenna nets (613 after routing, R25) need an ECO stage on the routed database. Diodes
  at global route took over an hour of single-threaded rerouting, and diodes after detailed routing
  left congested guides that stopped the next detailed route.
- Sector: the clkbuf_1 pad that delays the control's clock tap to match the tiles' insertion
  overloads (161 fF against 81 fF, 2.94 ns slew at ss), port registers sit up to 0.549 ns from the
  mean clock arrival, and 17 antenna nets remain (R26). Its timing rests on the tile's clock-tree
  views until the tile's routed views exist.
- The flat timing, alignment, outline, scan-shift and final three-copy checks have not run on routed
  databases of both levels, since the tile has none.
- OpenSTA breaks the fabric's loops at gates of its own choosing and ignores `set_disable_timing` on
  the switch-box cut cells, so sign-off's `constrained` check lists loop arcs in the tile. This is a
  tool item in `signoff/pending`; `scripts/check_loop_cuts.tcl` shows that every loop passes a cut
  cell, and the flow times the tile with the cut cells detached so that no real path is hidden.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`. `$FLOW_HOME` must point at
an OpenROAD flow installation, whose sky130hd platform files the scripts read at run time.

| Command | What it does |
|---|---|
| `make -j 4 ci` | The test command (what `.ci/run` calls): model tests, generated cases, `signoff --only lock,design,bench,coverage,mutants` at both levels, the tile through placement with the floorplan check, early sign-off runs and the project's own checks |
| `make tile`, `make sector` | Synthesis, floorplan, power grid, placement and reports of one level |
| `make tile-gds tile-handoff`, `make sector-gds` | Clock tree, routing, the tile's antenna ECO, fill and GDS of a level, and the tile's hand-off views (LEF, Liberty and SPEF per corner, netlist) |
| `make -k signoff` | The whole sign-off run of each level (`tile-signoff`, `sector-signoff`, recorded in `runs/signoff.csv`) and the project's own checks on the final databases (`checks`); run it without `-j`, since the sector's run reads the tile's |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make check-four-state`, `make check-triplicated` | The four-state reset simulation and the three-copy count |

`build/` holds every result and is never committed. The specification is in `doc/`, run records and
pictures in `runs/`.
