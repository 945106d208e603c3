R03: tile placement with timing repair in the flow
==================================================

Commit a500f58, ``make tile-place tile-reports``: timing-driven global
placement and ``repair_timing`` with the loop cuts detached, in the flow's own
mode (functional period, scan enable free). The scan enable is taken at the
clock edge in that mode. An earlier attempt that left it at its 50% budget
gave a pin-to-pin path with no room (-6.85 ns at ``trk_e_o[22]``) and repair
gave up on it.

A second repair after the cut cells were attached again stopped OpenROAD with
an assertion in ``sta::BfsIterator::enqueue``, because the timer's graph goes
stale when the cut outputs are reconnected. The stage now ends its timing work
before it attaches them.

Reports at ss (ideal clock, placement parasitics, cut cells detached)::

    stage 4_place, mode func, corner ss_100C_1v60
    worst slack max: -3.078 ns
    total negative slack max: -294.833 ns
    stage 4_place, mode shift, corner ss_100C_1v60
    worst slack max: 0.000 ns
    stage 4_place, mode func, corner ff_n40C_1v95
    worst slack min: -0.206 ns

The worst path is still the south track into a carry chain::

    6.533  input external delay, trk_s_i[14]
    9.900  crossbar, ending in or4_4 (1.16 ns)
    12.366 LUT (a211o, a21o, o32ai, buf_6, mux2)
    14.417 carry (o211a, o311ai, a311oi, o21ai)
    15.539 xnor2, o21ai, buf_8, nand2 into copy_b
    12.461 required

=============================== ========= =========
Figure                          R01       R03
=============================== ========= =========
WNS func ss (ns)                -5.09     -3.08
TNS func ss (ns)                -449      -295
WNS shift ss (ns)               -12.23    0.00
hold ff (ns, not repaired)      -0.21     -0.21
utilization after placement     46.1%     47.9%
=============================== ========= =========

The shift figure moved because the scan enable now has 20% of the shift period,
so its path to the track outputs fits (it had 26.5 ns in and 29.65 ns out of
50 ns). Func mode still misses the -0.67 ns target by 2.4 ns. The utilization
after placement leaves no room for the clock tree and hold buffers inside 48%,
so the tile start utilization must come down once the RTL settles.
