R41: rebuild from an empty build folder at 3ed042a
================================================

The build host was replaced, so every database was rebuilt from committed
files with ``make tile-handoff`` in an empty ``build/`` (09:17 to 14:24),
followed by the tile's whole sign-off run and the sector's flow. This is the
first part of the clean ``make signoff`` run.

The tile
--------

The tile's scripts are those that built R34, at the same thread counts (ten
for the routers, four for the rest). Every figure that R34's record gives came
out equal:

=============================================== ========== ==========
Figure                                          R34        R41
=============================================== ========== ==========
Diodes and jumpers at global route              969, 210   969, 210
Antenna nets after detailed route               108        108
Nets rerouted in antenna round 1                1,370      1,370
Antenna nets after rounds 1 and 2               26, 12     26, 12
Antenna nets after ECO rounds 1 and 2           1, 3       1, 3
Router markers at the end of each step          0          0
=============================================== ========== ==========

So the tile's flow repeats exactly at a fixed thread count. Synthesis to
global route took 10 minutes, the route stage with its two antenna rounds 4 h
2 min (to 13:29) and the ECO with finishing 53 minutes. The timing
views give a mean clock insertion of 2.334 ns at ss, 1.299 ns at tt and
0.861 ns at ff, and the fabric segment delays in the integration notes come
from this run.

The tile's sign-off
-------------------

``make tile-signoff`` on the rebuilt tile wrote the same 17 figures to
``runs/signoff.csv`` as R34 (setup -1.0477 ns, hold +0.070 ns, 5.92 mW)::

    SIGNOFF OPEN tile (not signed off): 24 passed; open: antenna, slack,
      electrical, constrained

The sector on the reset change
------------------------------

The sector's flow at 3ed042a ran from synthesis to GDS in 45 minutes on the
rebuilt tile. Its detailed route left one marker and 127 antenna nets::

    violation type: Short
      srcs: net:VDD net:net7956
      bbox = (66.8200, 1424.8950) - (68.4200, 1428.0950) on Layer met5

The short lies on a met5 strap just above the south-west corner of
``u_tile_sw``, where R39's round shorts were too. The flow's timing of the
routed database (func, ss, with the flow's parasitics) no longer lists the
reset input. Its worst paths are now the north edge of ``u_tile_nw``:

========================================= =========
Path (6_route, func, ss)                  Slack, ns
========================================= =========
``u_tile_nw`` to ``trk_n_o[13]``          -3.166
``trk_n_i[18]`` to ``u_tile_nw``          -2.753
``u_tile_nw`` to ``trk_n_o[9]``           -1.921
========================================= =========

The tiles' clock pins spread 0.157 ns at ss and 0.068 ns at ff. The north
paths were not seen in R38 or R39 (the tile hops were the worst tile paths
there), so the cause is not yet known; the repair buffers on those nets are
the first thing to read.

The sector's whole sign-off run (``signoff run signoff/sector.toml --record``)
on this database::

    SIGNOFF FAIL sector (not signed off): 24 passed; failed: routing, lvs;
      open: antenna, slack, electrical, levels

Routing and LVS fail on the met5 short. Setup is -3.164 ns at ss, hold
+0.007 ns, power 78.56 mW. The run did not record its figures in
``runs/signoff.csv``, since it failed.

Not run
-------

The project's own checks on the final databases, ``make sector-handoff``,
``make views-vs-flat``, the pictures and the release-bar runs were not run on
these databases.
