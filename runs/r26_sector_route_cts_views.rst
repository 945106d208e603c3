R26: the sector routed and streamed on the tile's clock-tree views
===================================================================

Commit ab688fb (the sector route of fb91588) in a worktree, ``make
sector-gds`` from the placed database of R24, so that only the route stage and
finishing ran again. The tile had no routed database in this pass, so the
tile's views were written from its clock-tree database: the abstract (with
the output drivers' diffusion), and Liberty from placement parasitics with the
tile's insertion delay there (2.231 ns at ss), by a local change to the views
script that is not committed. Every timing figure of this run rests on those
views. The GDS was streamed with the tile as an empty cell. The databases were
then copied into the main build for the sign-off run.

Clock tree and global routing::

    leaf split: 248 leaves, 0 copies
    skew between tiles at ss: 0.044 ns
    Total           996883        209376           21.00%             0 /  0 /  0

The second hold repair after the diodes took hold at global route from
-0.071 ns (R24) to +0.022 ns with two buffers::

    [INFO RSZ-0038] Inserted 210 buffers in 137 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    global route, hold ff: WNS 0.022 TNS 0.000

Detailed routing reached zero markers in 13 iterations, and each antenna round
routed to zero markers again::

    detailed route: 0 violations, 131 antenna nets
    antenna round 1: 0 violations, 24 antenna nets
    antenna round 2: 0 violations, 17 antenna nets

The route stage took 57 minutes on four threads.

============================ ============ ============ ============
Figure                       R23          R24          R26
============================ ============ ============ ============
overflow                     0            0            0
hold WNS ff, global (ns)     --           -0.071       +0.022
DRC markers                  0            0            0
antenna nets after routing   204          13           17
============================ ============ ============ ============

Sign-off on this database is in the run table and in the README.
