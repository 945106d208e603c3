R02: timing repair with the loop cuts detached
==============================================

Commit 65ed17b, the placed tile of R01, an OpenROAD session that detaches the
outputs of the 150 switch-box cut cells, estimates placement parasitics and
runs ``repair_timing -setup -setup_margin 0.1 -max_utilization 70`` at ss in
func mode.

With the cut cells detached the timer reports no loop arc, so the paths it
times are exactly those that the constraints leave. Repair took 143 s instead
of stalling::

    worst slack max -7.54      (before repair)
    repair took 143 s
    worst slack max -3.23      (after repair)
    tns max -338.68

The worst path after repair::

    6.533  input external delay, trk_s_i[3]
    7.824  buf_16, buf_12, buf_8 (the track feeds about 20 crossbar inputs)
    10.385 crossbar: a22oi, a21boi, a21oi, o21ai, a211o, or4_4 (1.24 ns)
    12.459 LUT: o211a, o32ai, buf_6, mux2
    14.549 carry: o211a, o311ai, a311oi, o21ai
    15.646 xnor2, o21ai, nand2 into copy_b of a voted register
    12.418 required (setup 0.515 ns)

====================== ========= ========== =========
Figure                 R01       R02 before R02 after
====================== ========= ========== =========
WNS func ss (ns)       -5.09     -7.54      -3.23
TNS func ss (ns)       -449      -831       -339
repair time (s)        884 (8C)  --         143
====================== ========= ========== =========

Diagnosis: sizing alone cannot bring a 17-gate path into 6.4 ns. The crossbar,
the LUT and the carry need fewer levels, with the late inputs entering last.
That is an RTL change, which followed. The placement stage now runs this repair
itself.
