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

Loop rows of equiv and rtl
--------------------------

Every net that the two checks found different is a load of one crossbar
output, ``g_cluster[2].u_cluster.u_crossbar.g_mux[16].u_output`` (nand3_4),
which drives element 4's LUT input net
``g_cluster[2].u_cluster.g_element[4].u_element.carry_generate``::

    differs loops _04697_/Y
    differs loops g_cluster[2].u_cluster.g_element[4].u_element.g_lut_1[3].u_mux/Y
    differs loops g_cluster[2].u_cluster.g_element[4].u_element.g_lut_1[5].u_mux/Y
    differs loops g_cluster[2].u_cluster.g_element[4].u_element.g_lut_1[6].u_mux/Y
    differs loops g_cluster[2].u_cluster.u_carry.u_group_43_n/Y

The first setup repair of the placement stage cloned that gate, the only
clone of a logic gate in the run (place log)::

    [INFO RSZ-0049] Cloned 1 instances.

In ``4_1_gpl.odb`` all five loads still hang on ``carry_generate``, directly or
behind the buffer ``place3705``. From ``4_place.odb`` on, and in ``final.v``,
they hang on the clone instead::

    sky130_fd_sc_hd__nand3_4 clone6025 (.A(net6029), .B(...g_mux[16].late_n[1]), .C(net3820), .Y(net6023));
    lut_1[3], lut_1[5], lut_1[6] /S <- net6023
    _04697_/A, u_group_43_n/A0 <- net3704 <- place3705 <- net5997 <- rebuffer5999 <- net6025 <- rebuffer6027 <- net6023

The clone computes the same function, but the loop through element 4 no longer
passes ``carry_generate``, the net with the same name in both designs at which
the checks cut it. The five loads then read a fresh copy of the crossbar
instead of the cut, so they differ. In the RTL check the inverter ``_04697_``
has no counterpart and its load ``u_group_43`` is reported in its place.
The checks behave as documented, so this is a fault of the flow.

Every setup repair of the tile now runs with ``-skip_gate_cloning``
(placement, clock tree and global route). Buffering and load splitting keep the
loads behind the named net. The placement repair was run again on this run's
``4_1_gpl.odb``, two threads, with and without the option:

======================== ============================ ==============================
Placement repair          As in R27                     Without gate cloning
======================== ============================ ==============================
Cloned gates              1 (clone6025)                 0
First pass                391 resized, 92 buffers       381 resized, 92 buffers
                                                        (1 to split loads)
Second pass               338 resized, 64 buffers       363 resized, 70 buffers
Setup WNS at ss           -1.025 ns                     -1.025 ns
TNS at ss (start, end)    -64.2, -97.9 ns               -62.8, -97.8 ns
Five loads driven from    clone6025                     ``split`` (buf_8) on
                                                        ``carry_generate``
======================== ============================ ==============================

The run as in R27 reproduced the log's figures and the clone exactly. Neither
check has been run again, since that needs a full build through routing.
