R28: the sector with the moved clock pads, on both tile views
==============================================================

Three routes of the sector in this pass. The first ran on the tile's
clock-tree views and is the one signed off; the two on the routed tile's views
(R27) stopped in their antenna rounds.

Trial on the clock-tree views
-----------------------------

The clock-tree stage at commit 63e6a2c (pads beside the head of their branch)
on the placed sector of R26, then the route stage as it stands at f1de4db
(repeaters every 800 um), on the tile views written from the tile's clock-tree
database (insertion 2.231 ns at ss)::

    control: 0.023 ns from the target ... skew between tiles at ss: 0.008 ns
    global route, setup ss: WNS -1.840 TNS -83.662
    global route, hold ff: WNS 0.022 TNS 0.000
    detailed route: 0 violations, 126 antenna nets
    antenna round 1: 0 violations, 22 antenna nets
    antenna round 2: 0 violations, 8 antenna nets

Sign-off's slack, clocks and electrical checks on this database (a partial run
with its own output folder) passed every slew and capacitance limit at all
three corners: the clock pad and the SRAM data net of R26 are mended. Setup
missed by 0.89 ns on a south track input into ``u_tile_se``, output setup by
2.25 ns at ``scan_out[2]``, and port skew by 16 ps (0.516 ns at
``fb_stage_data[4]_reg``, whose leaf buffer sits at the sector's west edge and
adds 0.81 ns). The false path from the scan inputs in functional mode took the
-4.31 ns of R26 out.

This database was then streamed with the routed tile's GDS and abstract and
signed off in full against the routed tile's views (the whole run of this
record, in ``signoff.csv``).

On the routed tile's views
--------------------------

``make sector-gds`` from the floorplan, on R27's views (insertion 2.477 ns at
ss). Floorplan to clock tree took 8 minutes and balanced the tiles within
0.007 ns. Both routes stopped:

* With repeaters every 500 um (commit a4e0dab), repair at global route added
  1,296 buffers (644 at 800 um), and the incremental route after the antenna
  diodes stopped::

      [ERROR GRT-0232] Routing congestion too high.

* With 800 um again and one free site left of every and2_0 (35c6604), and
  then without that padding (f1de4db), detailed routing ended at 6 markers
  after 64 iterations, all met1 spacing between a north-row hop net
  (``ne_to_nw[5]``, ``[17]``, ``[23]``) and ``u_tile_nw`` at its east edge
  (x 763.6 um). The routed tile's abstract carries met1 up to its edge, where
  the clock-tree abstract had only the core's cells. The antenna round after
  it then stopped on a tie cell whose padding a diode had taken::

      [WARNING DPL-0011] Padding check failed (1).
       u_control.u_golden_se.u_sram_587
      [ERROR DPL-0033] detailed placement checks failed.

  The stage writes its database only at the end, so neither route left one.

Next: write the sector's routed database before its antenna rounds (as the
tile's route stage does), let the rounds go on past a padding miss that only a
diode makes, and keep the tile's met1 off its east and west edges (a routing
blockage in the tile's last microns, or a halo in its abstract), so that the
hop nets can pass.

Whole sign-off run
------------------

``signoff run signoff/sector.toml --record`` at commit 3c6a4e3 (four jobs, 55
minutes), both modes, on the trial's database with the routed tile's GDS and
views: SIGNOFF FAIL, 22 checks pass, among them the bench, gate simulation,
coverage (100% of lines, 99.3% of branches), mutants (100%), equivalence and
RTL, routing, grid, power (57.2 mW) and IR drop (0.15% on VDD, 0.17% on VSS).
Hold passes (+0.017 ns at ff). The rest::

    slack       setup -1.86 ns at ss on a column track hop; output setup -2.94 ns at scan_out[2]
    electrical  55 pins over 1.5 ns slew at ss, worst 1.89 ns on a net with antenna diodes
    crossings   the scan inputs, made asynchronous by the functional false path (now listed;
                crossings alone then passes on this database)
    drc         14 npc.2 markers among the sector's own cells
    antenna     8 nets
    clocks      port skew 0.516 ns at ss (limit 0.5 ns)
    lvs, levels the tile's own run ends SIGNOFF FAIL, so nothing shows it clean

The electrical misses are new against the trial's partial run on the clock-tree
views, where every limit passed: the same database reads slower slews with the
routed tile's views.
