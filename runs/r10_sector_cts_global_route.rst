R10: sector clock tree and global route
=======================================

Commit 839d01c with the sector back-end scripts of the next commit, on the R06
placement (tile views from the R05 placement, in which the tile's own clock
tree is not yet counted).

The tree runs from the south pin through one trunk to the junction of the
channels and then to the four tile clock pins, the six SRAM clock pins and the
control's registers. The tile pins are balanced with the tile's insertion delay
from a setting, which still holds 0.0 ns because the placed tile's view leaves
the insertion out::

    skew between tiles at ss: 0.066 ns
    worst slack max -0.455      (setup at ss after the tree and repair)
    worst slack min 0.054       (hold at ff)

Global route on met1 to met5 ran without overflow (25.6% of the capacity, 1.71
m of wire). Antenna repair left 477 of 753 violations, with GRT-0243 on nets
that already had diodes. Timing at global route with its parasitics::

    global route, setup ss: WNS -1.094 TNS -245.175
    global route, hold ff: WNS -0.771 TNS -13.466

============================ ================= ============ ===============
Figure                       R06 placement     R10 tree     R10 global route
============================ ================= ============ ===============
setup WNS func ss (ns)       +0.15             -0.46        -1.09
hold WNS ff (ns)             +0.15             +0.05        -0.77
overflow                     --                --           0
antenna violations           --                --           477
============================ ================= ============ ===============

Diagnosis. The hold misses at global route are on paths between the control
and the tiles, whose clock pins were balanced without the tile's own insertion
delay (about 2.3 ns at ss and 1 ns at ff from the pin). Flat timing on the
first trees showed the same, a 0.46 ns early control clock at ff. The sector
tree must take the insertion from the routed tile's views before its timing
means anything. Detailed routing was started on this database and had not
finished when this record was written. Not run: detailed route result, GDS,
sign-off of the sector.
