R07: tile clock tree
====================

Commit 006a58d with the settings of 5cc3a2e, ``make tile-cts`` (``flow/tile/cts.tcl``) on the R05 placement. The tree is
built with the loop cuts detached, the SDC is read again with
``::clock_tree_built`` set, setup is repaired with no margin and hold with
0.1 ns at ss and ff together.

Three settings were needed, each commented in the script: the tree builder
stops with CTS-0118 on two loaded corners unless it gets
``-dont_use_dummy_load``; the clock nets take no non-default rule, since global
route otherwise spends dozens of passes taking the spacing rule off net by net;
and setup repair runs with no margin, because the 2,292 configuration latches
borrow time and sit at exactly zero slack.

=============================== ================ =================
Figure (placement parasitics)   R05 placement    R07 clock tree
=============================== ================ =================
setup WNS / TNS func ss (ns)    -0.80 / -48      -0.99 / -79
setup WNS shift ss (ns)         0.00             0.00
hold WNS ff (ns)                -0.21            +0.10
hold buffers                    --               782
utilization                     42.7%            46.9%
=============================== ================ =================

The tree's mean arrival is 2.70 ns at ss and 1.05 ns at ff, of which 0.38 ns
is the clock port's ``buf_4`` driver. ``u_config_port.read_word[*]_reg`` is
clocked 0.28 to 0.38 ns before the mean at ss, beyond the 300 ps that sign-off
allows for a port register, so the readback output registers need their own
balancing.

A trial placement at a density of 0.50 instead of 0.56 spread the cells over
the whole core (at 0.56 they packed to 60 to 97% in its west three quarters)
and gave -0.61 ns after placement and -0.97 ns after the tree in func mode.
