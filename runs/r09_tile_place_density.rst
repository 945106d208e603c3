R09: tile placement at a density of 0.50 with a second repair pass
==================================================================

Commit 839d01c, ``make tile-place tile-reports`` in a clean clone, with the placement density
of the tile lowered from 0.56 to 0.50 and a second ``repair_timing`` pass
(``-repair_tns 100``, 0.3 ns margin) after the first.

At 0.56 the cells packed to 60 to 97% in the west three quarters of the core
and left its east side nearly empty (picture of R05), which lengthened the
wires from the track pins to the crossbars and added repair buffers. At 0.50
they spread over the whole core. The second pass alone took R05's database
from -0.80 to -0.72 ns.

Reports at ss and ff (ideal clock, placement parasitics, cut cells detached)::

    stage 4_place, mode func, corner ss_100C_1v60
    worst slack max: -0.599 ns
    total negative slack max: -44.123 ns
    stage 4_place, mode shift, corner ss_100C_1v60
    worst slack max: 0.000 ns
    stage 4_place, mode func, corner ff_n40C_1v95
    worst slack min: -0.205 ns

================================= =============== ===============
Figure                            R05             R09
================================= =============== ===============
placement density                 0.56            0.50
repair passes                     1               2
WNS / TNS func ss (ns)            -0.80 / -48     -0.60 / -44
WNS shift ss (ns)                 0.00            0.00
hold ff before hold repair (ns)   -0.21           -0.21
utilization after placement       42.7%           43.2%
================================= =============== ===============

The tile now meets the placement target of -0.67 ns (5% of the period) at ss
in func mode, and shift mode meets. The worst path is still a south track
input into a carry chain (``trk_s_i[14]`` to cluster 2, element 7). Hold is
repaired at the clock tree (R07). The sector was not placed again on this
tile in this run.
