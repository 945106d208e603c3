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

Still running or not run
------------------------

The tile's whole sign-off run and the sector's flow (synthesis to GDS, on the
changes of 3ed042a) were started at 15:15 and had not ended when this record
was written. The sector's sign-off, the project's own checks on the final
databases, ``make sector-handoff``, ``make views-vs-flat`` and the release-bar
runs were not run on these databases.
