R25: the tile's first detailed route
====================================

Commit 49f7e18's route stage in a worktree, with six threads and up to three
antenna rounds after detailed routing, from the clock-tree database of
``make tile-cts`` (the same database as R13, byte for byte). Two earlier starts
of the stage in this pass, with antenna repair at global route, both stopped
in that repair's incremental reroute of the nets with new diodes, which ran on
one thread for over an hour in the first start and for more than ten minutes
with five overflow iterations in the second.

Global routing and repair are those of R13::

    Total           391129        311421           79.62%             1 /  2 / 33
    global route, setup ss: WNS -2.275 TNS -282.360
    after repair, setup ss: WNS -1.469 TNS -206.381
    after repair, hold ff: WNS 0.101 TNS 0.000
    [INFO ANT-0002] Found 702 net violations.

Detailed routing started 20 minutes after the global route and reached zero
markers in 20 iterations and 2 h 04 min. The first three iterations took 11
to 13 minutes each::

    59424 45385 42412 16024 7807 4253 2560 1558 1114 765 307 153 73 49 25 25 2 2 2 0
    detailed route: 0 violations, 613 antenna nets

The first antenna round inserted 2,599 diodes in under a minute, and its
detailed route then stopped at once::

    [ERROR DRT-0352] Input route guides are congested.

The incremental global route for the diodes left the guides over capacity, and
the stage had not yet written its database, so the routed tile was lost. The
route stage now writes the database as soon as detailed routing ends and
leaves antennas to an ECO (commit after this run).

============================ ============ ============
Figure                       R13          R25
============================ ============ ============
global-route overflow        33 edges     33 edges
setup WNS ss, global (ns)    -1.47        -1.47
hold WNS ff, global (ns)     +0.10        +0.10
DRC markers after routing    --           0
antenna nets after routing   --           613
detailed route (min)         --           124
============================ ============ ============

Not run: timing on the routed wires, fill, GDS and sign-off, since the run
left no database.
