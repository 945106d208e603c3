R27: the tile's routed database and its hand-off views
=====================================================

The detailed-route part of the route stage at commit 86c2b40 (``flow/tile/route.tcl``
after ``write_db 6_1_global.odb``), on ten threads, from the global-route
database that R25's run wrote. The global-route part of the stage is the same
in both commits; its figures are R25's. A full ``make tile-route`` started first
in this pass stopped six minutes in, during global routing, with no message in
its log, and was not started again, to save the 24 minutes of global routing
and repair.

Detailed routing took the same course as in R25, marker for marker, and reached
zero markers in 1 h 58 min (2 h 04 min on six threads)::

    59424 45385 42412 16024 7807 4253 2560 1558 1114 765 307 153 73 49 25 25 2 2 2 0
    detailed route end 11:25:43, 613 antenna nets

The first iterations ran about 7 minutes each on ten threads, the middle ones
6 to 9 minutes with three to four cores busy, since few regions still had
markers.

``make tile-handoff`` then wrote fill, the GDS and the hand-off views from that
database, in about two minutes: the LEF abstract, the netlist, and Liberty and
SPEF at ss, ff and tt, each corner in an OpenROAD session of its own. The
tile's clock insertion (mean register arrival after the clock pin) is now that
of the routed, extracted tile:

============ ============================= ============================
Corner       Clock-tree views (R26)         Routed views (R27)
============ ============================= ============================
ss           2.231 ns                       2.477 ns
ff           0.884 ns                       0.913 ns
tt           1.283 ns                       1.387 ns
============ ============================= ============================

The antenna ECO (R28) started from the same database at the same time. Until it
ends, the stage database that finishing reads is a copy of the routed one, so
these views carry the 613 antenna nets' wires without diodes.
