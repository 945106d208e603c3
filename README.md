# Dowagiac-FAB sector

One fabric sector of a radiation-tolerant, nonvolatile FPGA in sky130 (sky130_fd_sc_hd) at 75 MHz. The
sector holds four copies of a hardened logic tile in a 2x2 array, the sector control along the south
edge and five SRAM macros. At power-up the configuration is loaded over the frame bus into the tiles'
latches and a golden copy in SRAM. A readback scrubber then checks every frame against its reference
CRC-16 and rewrites a failing frame from the SEC-DED protected golden copy. AHB-Lite gives control,
error counters and a 16-entry error log.

<img src="runs/pictures/sector_route.png" width="300" alt="Routed sector: four tiles above the control strip with its five SRAMs">

The routed sector (run R28): four tiles on top, the control strip below with the four golden SRAMs,
the check SRAM and the control logic. The tiles are drawn as their abstracts.

## Status

The design is **not signed off**. This is the first full pass of both levels. Both have a routed GDS
and a whole sign-off run in both modes, and both runs end SIGNOFF FAIL. The figures below come from
the runs they name (tile R27, sector R28; `runs/`): the tile's whole run at the checkout at 76da4f3,
the sector's at 3c6a4e3, and flat timing and the project's other checks (`make -k checks`) with
the scripts of 1d7698c. The RTL is frozen (specification, RTL freeze).

* Tile (R27): routed to zero DRC markers in the router with 613 antenna nets left. Its whole run
  passes 19 checks, among them the bench and gate simulation of the final netlist, coverage,
  mutants, crossings, routing, power (8.09 mW) and IR drop. It fails on setup, antennas, 11 npc.2
  markers, slew and capacitance behind the loop cut cells, clock slew at 11 configuration latches,
  and 5 loop-cut nets that equivalence finds cut differently.
* Sector (R28): routed to zero markers with 8 antenna nets left, on the tile's clock-tree views, then
  streamed with the routed tile's GDS and signed off against the routed tile's views. Two routes on
  the routed tile's views stopped in their antenna rounds (R28), so the sector has not yet been
  routed on the views it is signed off against. Its whole run passes 22 checks, among them the bench
  and gate simulation, coverage, mutants, equivalence and RTL, routing, grid, power and IR drop. It
  fails on setup, electrical (slew behind antenna diodes), crossings (the scan inputs' false path,
  listed since), 14 npc.2 markers, 8 antenna nets, port skew by 16 ps, and on LVS and levels, which
  need a signed-off tile.
* The tile's antenna, npc and slew ECO (`make tile-eco`, R29) stands beside the chain: its detailed
  route redoes the whole tile, and none of its four starts finished in this pass.
* `signoff/pending` lists every item that fails, with its figure. `make ci` (`.ci/run` in a clean
  clone, empty HOME) passed at e3b6665; the later commits change only the README.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fabric clock, setup at ss 1.60 V 100 C | 75 MHz (13.333 ns), 0.4 ns uncertainty, 5% OCV | tile -2.58 ns (144 of 3,106 endpoints), output setup -1.59 ns; sector -1.86 ns on a column track hop, output setup -2.94 ns at `scan_out[2]`; flat -2.90 ns (TNS -1,162 ns) | R27, R28, flat timing |
| Hold at ff | closes | tile +0.067 ns; sector +0.017 ns; flat +0.017 ns (and +0.228 ns at ss) | R27, R28, flat timing |
| Scan shift clock | 20 MHz | setup and hold pass in shift mode at both levels and flat | R27, R28, flat timing |
| Frame bus latency | at most 3 cycles | 3 cycles | bench `workload` (R27 run) |
| Scrubber throughput | 4 cycles per frame | 76 cycles for 19 frames, 4.0 | bench `workload` (R27 run) |
| Tile size | about 17,000 cells, 6 to 10 clusters | 16,563 kit cells at 6 clusters | synthesis |
| Sector control size | about 12,000 cells | 10,794 cells | synthesis |
| Tile outline | near square, 48% utilization | 747.96 x 748.00 um (core aspect 1.000), 36.5% of the core in cells: **missed**, since the tile does not route at 48% (R12) | R27, `make checks` |
| Channels between tiles | at most 20 um | 19.32 um (x), 19.04 um (y) | R28, `make checks` |
| Sector outline | about 1.29 x 2.7 mm in the plan | 1546.52 x 2940.32 um, larger with the tile | R28 |
| Routing layers | tile met1 to met4, top met1 to met5 | tile 0 router markers on met1 to met4 (R27); sector 0 on met1 to met5 (R28) | R27, R28 |
| Static IR drop | 3% per rail (2% sector, 1% tile) | tile 0.015% (VDD), 0.007% (VSS); sector 0.15% (VDD), 0.17% (VSS), on the estimate of 4 mW per SRAM and the tile's Liberty power | R27, R28 |
| Facing-pin misalignment | zero | zero: 687 pairs, tile to tile and sector to sector, on the routed sector and tile | R28, `make checks` |
| Tiles' clock arrival | within 0.1 ns of each other | 0.499 ns at ss (`u_tile_nw` late), 0.201 ns at ff: **missed** | flat timing on R27 and R28 |
| Testbench | passes | 10 of 10 runs pass at both levels, and the tile lane run at the tile; gate simulation of both final netlists passes | R27, R28 |
| Coverage | 90% of lines and of branches per level | tile 100% and 100%; sector 100% of lines, 99.3% of branches | R27, R28 |
| Mutants | 26 of 30, 14 of 20 in control | tile 100% and 100% in control; sector 100% and 100% in control | R27, R28 |
| Equivalence | passes | tile: outputs, registers, clocks and resets proved equal, 5 loop-cut nets differ (fails); sector routed netlist passes | R27, R28 |

## Open items

- Tile setup misses by 2.58 ns at ss (R27): from a south track input through a crossbar, a LUT and
  the carry chain, and from configuration latches to track outputs. Flat timing shows the same paths
  missing across both levels, so the tile's port budgets are not the cause.
- The tile misses the 48% utilization target. Every track reaches all six crossbars, so its wire grows
  with the side of the core, and at 48% global routing needs 116% of the met1 to met4 capacity (R12).
  Reaching 48% needs crossbar multiplexers that each see fewer tracks, or tracks that reach only some
  clusters, which is an RTL and specification change after the freeze, with R12 as its reason.
- Every tile stage repairs with the loop cut cells detached, so the nets that they drive were never
  repaired: 182 capacitance and 505 slew misses at ss (R27), and 184 tile ports reach logic without
  a buffer. The fix belongs before routing (repair_design ahead of detaching the cuts); the ECO that
  does it after routing reroutes the whole tile and did not converge (R29).
- The tile's 613 antenna nets and 11 npc.2 markers (an and2_0 abutting a buf_1) wait for the ECO or
  for the same fixes before routing (diodes at global route never finished, R13 and R25; and2_0 to the
  don't-use list at synthesis).
- The sector has to be routed on the routed tile's views: detailed routing there left 6 met1 spacing
  markers where north-row hop nets pass `u_tile_nw`'s east edge, whose abstract carries met1 up to the
  edge, and the antenna round stopped on a tie cell's padding (R28). Its clock tree must then be
  balanced on those views: flat timing finds the tiles 0.499 ns apart at ss.
- `scan_out[2]` misses output setup by 2.94 ns in functional mode (R28): the chain leaves the
  north-west tile 4.7 ns after its clock pin and crosses the sector to the south edge. The tile's
  chain should end next to its `scan_out` pin, or the sector should register the north chains near
  the south edge.
- Sector port registers sit up to 0.516 ns from the mean clock arrival at ss (limit 0.5 ns) on one
  slow leaf at the sector's west edge (R28 trial).
- OpenSTA breaks the fabric's loops at gates of its own choosing and ignores `set_disable_timing` on
  the switch-box cut cells, so sign-off's `constrained` check lists loop arcs in the tile. This is a
  tool item in `signoff/pending` (tried again in this pass with signoff 1.6d: unchanged);
  `scripts/check_loop_cuts.tcl` shows that every loop passes a cut cell, and the flow times the tile
  with the cut cells detached so that no real path is hidden.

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
| `make tile-eco` | The tile's ECO on its routed database (npc swaps, slew repair, antenna diodes); beside the chain, not yet converged (R29) |
| `make -k signoff` | The whole sign-off run of each level (`tile-signoff`, `sector-signoff`, recorded in `runs/signoff.csv`) and the project's own checks on the final databases (`checks`); run it without `-j`, since the sector's run reads the tile's |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make check-four-state`, `make check-triplicated` | The four-state reset simulation and the three-copy count |

`build/` holds every result and is never committed. The specification is in `doc/`, run records and
pictures in `runs/`.
