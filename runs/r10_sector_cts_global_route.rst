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

Diagnosis. The worst hold paths at global route are between registers of one
leaf net, ``clknet_leaf_16``, whose sinks lie on both sides of golden_sw: two
flops near y = 975 um and ``merged_wdata[6]_reg`` near y = 1397 um. The routed
detour adds about 0.7 ns of clock wire on that leaf alone. The tree needs a
smaller sink-clustering diameter, or a split of every leaf whose sinks lie on
both sides of a macro. The tile pins were balanced with no tile insertion
delay, which is right only while the tile views carry an ideal clock; once the
views come from the tile after its tree, the setting must take the tile's mean
arrival (2.63 ns at ss in R07). Flat timing on the first trees showed the
control's clock 0.46 ns early at ff against the tiles' registers.
