R05: tile critical path in fewer levels
=======================================

Commit d96b3d2, ``make tile-place`` on the restructured tile RTL,
start utilization 35.5%.

Cause. ABC sees no input arrival times. To ABC the outgoing tracks, which pass
the switch box and the run gate, looked like the latest inputs of a crossbar,
and the incoming tracks, which really arrive at 6.533 ns, like the earliest. It
spent their apparent slack on area: the track inputs went through about 2.6 ns
of chained gates ending in an ``or4``, and the LUT and carry were rebuilt from
``mux4`` and ``or3`` cells of about 1.2 ns each at ss. A tighter ABC delay
target gave the same netlist.

Fix. The crossbar's track groups, the LUT (a ``mux2i`` tree with ``in[3]``
last and the last stage doubled), the carry lookahead (a ``mux2i`` tree with the
propagates on the selects), the register input (the carry enters in the last
two gates) and the switch-box output gates are kit cells in the RTL. Each block
was proved equal to the previous RTL (crossbar and switch box by equivalence,
a whole cluster by induction, the carry tree exhaustively), and the bench
passes.

Reports at ss after placement, timing repair and the cut cells detached::

    stage 4_place, mode func, corner ss_100C_1v60
    worst slack max: -0.804 ns
    total negative slack max: -47.665 ns
    stage 4_place, mode shift, corner ss_100C_1v60
    worst slack max: 0.000 ns

==================================== ============ ============
Figure                               R03          R05
==================================== ============ ============
kit cells after synthesis            16,082       16,467
die (um)                             615 x 617    627 x 628
utilization after placement          47.9%        42.7%
WNS / TNS func ss (ns)               -3.08 / -295 -0.80 / -48
WNS shift ss (ns)                    0.00         0.00
hold ff, before hold repair (ns)     -0.21        -0.21
==================================== ============ ============

The worst path is now 6.53 ns of budget, 1.2 ns of input buffers, four
crossbar gates (0.78 ns), four LUT stages, three carry stages and the sum, with
five repair buffers in between. A second ``repair_timing`` pass with
``-repair_tns 100`` on this database reached -0.72 ns. Both miss the -0.67 ns
target by 0.05 to 0.13 ns; run-to-run noise of the input buffer tree is about
0.15 ns. The tile goes on to its clock tree from this database, where repair
runs again with the real clock.
