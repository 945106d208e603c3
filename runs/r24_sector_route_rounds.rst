R24: sector route with antenna rounds, on the tile's clock-tree views
======================================================================

Commit f1f4ca6 with the sector route of fb91588 (without its second hold
repair), ``make sector-route`` in a worktree. The tile had no routed database
in this build, so the tile's views were written from its clock-tree database
(R13 flow, 5_cts), with placement parasitics and its insertion delay there
(2.231 ns at ss). The run served to try the sector's clock and route stages
before the routed tile exists. Its timing rests on those views and is not
quoted as a result.

Clock tree and global routing::

    leaf split: 248 leaves, 0 copies
    skew between tiles at ss: 0.044 ns
    Total  996883  209376  21.00%  0 / 0 / 0

With the diffusion of the tile's output drivers in the abstract, the antenna
iterations at global route began at 702 nets (R23: over 1,000) and left 52.
Repair after the diodes buffered 137 nets that had missed slew or
capacitance::

    [INFO GRT-0012] Found 702 antenna violations.   ... 2126 + 917 + 645 diodes
    [INFO ANT-0002] Found 52 net violations.
    [INFO RSZ-0038] Inserted 210 buffers in 137 nets.

Detailed routing reached zero markers in 21 minutes, and the two antenna
rounds on the routed wires each took about 20 minutes more::

    detailed route: 0 violations, 128 antenna nets
    antenna round 1: 0 violations, 26 antenna nets
    antenna round 2: 0 violations, 13 antenna nets

Hold at global route still missed by 0.071 ns at ff, from ``fb_in_data[0]``
to ``fb_stage_data[0]_reg``, whose leaf buffer is 0.301 ns slower than the
launch reference's. Hold was repaired before the antenna iterations only, so
the stage now repairs hold again after the diodes.

============================ ============ ============
Figure                       R23          R24
============================ ============ ============
antenna nets, global route   --           52
antenna nets after routing   204          13
DRC markers                  0            0
sector route stage (min)     --           69
============================ ============ ============

Not checked here: setup, slew and the final timing, which wait for the routed
tile's views.
