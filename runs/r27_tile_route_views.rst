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

Whole sign-off run
------------------

``make tile-signoff`` at commit 76da4f3 (three jobs, 38 minutes), both modes,
on the final database from these views' run: SIGNOFF FAIL, 19 checks pass.
Among them are the bench, gate simulation of the synthesised and the final
netlist, coverage (100% of lines and branches), mutants (100%, 100% in
control), crossings, placement, routing (0 opens, shorts and rule violations),
grid, power (8.09 mW on the workload at tt) and IR drop (0.015% on VDD, 0.007%
on VSS). The rest, each now a row in ``signoff/pending``::

    drc         rule/npc.2: 11 markers, where an and2_0 abuts a buf_1
    antenna     613 nets (worst ratio 634 on met4)
    slack       setup -2.58 ns at ss, trk_s_i[14] to an element register; output setup -1.59 ns
    electrical  182 capacitance and 505 slew misses at ss, worst 515 fF at a loop cut cell;
                184 ports reach logic with no buffer between
    clocks      11 configuration latch gates at 430 ps slew at tt (limit 150 ps)
    equiv, rtl  5 loop-cut nets in cluster 2 cut differently from the synthesised netlist and the RTL
    constrained the timer's own loop arcs (tool row)

Hold passes at every corner (+0.067 ns at ff), and port registers sit within
0.25 ns of the mean clock arrival (limit 0.3 ns).
