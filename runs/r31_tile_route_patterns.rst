R31: tile with the new patterns, routed and signed off in part
==============================================================

R30's variant d, continued from its global-route database through detailed
routing, finishing and the hand-off views, in the trial's worktree at the
checkout of 86bd17f with the trial's settings (start 34.63%, density 0.45).
The stage scripts are those of that checkout: repair with the loop cuts
detached, no port buffers beyond the RTL's, and2_0 allowed, gate cloning in
setup repair, and no antenna rounds. The flow changes that address those items
landed beside this run and have not yet been run through routing.

Detailed routing took 1 h 31 min on ten threads and ended with no marker
(46,681, 37,088, 35,394, 13,198, 6,050 ... 38, 0 over the iterations), against
2 h on R27's larger tile. The routed wire is 1.58 m against R27's 2.23 m.

Sign-off on the final database (``signoff run signoff/tile.toml --only
logic,layout,decks,timing``; the function checks wait for the reference model
of the new patterns)::

    OPEN  slack        setup/func/ss_100C_1v60 -0.84345 ns, trk_s_i[10] to
                       g_cluster[0]...u_register.copy_c_reg/D; 81 of 3104 endpoints
                       output_setup/func/ss_100C_1v60 -0.67178 ns, copy_b_reg/Q to
                       trk_w_o[1]; 26 of 254 endpoints
    FAIL  clocks       port_skew 0.30625 ns (at most 0.3), cfg_out_addr[0]_reg/CLK;
                       slew 190.3 ps at tt (at most 150) at the same pin, 1 of 2659
    OPEN  electrical   213 slew and 101 capacitance pins over at ss, worst at a latch
                       output (2.44 ns) and a track cut cell (378 fF); 212 ports with
                       no buffer
    OPEN  antenna      334 nets
    OPEN  drc          11 npc.2 markers
    OPEN  equiv, rtl   5 loop nets in cluster 3, element 4 (a cloned gate, as in R27)
    OPEN  constrained  the timer's own loop arcs (tool row)

Passed: size, structure, crossings, placement, grid, routing, parasitics,
corners, lvs, sdc, exceptions. Power and IR drop could not run, since the bench
on the final netlist still reads the cases of the old patterns.

============================ ================== ==================
Figure                       R27                R31
============================ ================== ==================
Die                          747.96 x 748.00 um 636.64 x 636.48 um
Utilization (sign-off)       36.5%              46.2%
Setup at ss, func            -2.58 ns (144)     -0.84 ns (81)
Output setup at ss, func     -1.59 ns (88)      -0.67 ns (26)
Hold at ff                   +0.067 ns          +0.090 ns
Latch gate clock slew at tt  430 ps (11 pins)   within 150 ps
Antenna nets                 613                334
Routed wire                  2.23 m             1.58 m
============================ ================== ==================

The configuration latch gates now drive local words, so their clock slew
passes. The worst setup path is still a south track input through cluster 0's
crossbar, LUT and carry chain. The mean clock arrival that the port budgets
count from is 2.147 ns at ss, and cluster 0's registers see the clock about
0.4 ns earlier.

A trial of antenna repair at global route on this database inserted 947 diodes
in its first iteration and then spent over 12 minutes on one thread in the
incremental global route, so it was stopped.

The antenna ECO on the routed database (``flow/tile/eco.tcl`` at 6030aec) then
ran two rounds. In each the detailed router started over on the whole tile, as
in R29, but converged like the first route::

    routed: 334 antenna nets
    eco round 1: 1159 diodes, 0 more nets unwired, 548 nets to route
    eco round 1: 0 routing violations, 0 unrouted nets, 52 antenna nets
    eco round 2: 346 diodes, 0 more nets unwired, 630 nets to route
    eco round 2: 0 routing violations, 0 unrouted nets, 19 antenna nets

Each round took about 70 minutes on ten threads. The finished database of the
ECO, with 19 antenna nets, is the tile of the whole sign-off run below; the
sector of R32 was routed and signed off with the tile before the ECO.

Not run on the tile before the ECO: the function checks, power, IR drop,
levels and the record.

Whole run after the ECO
-----------------------

``signoff run signoff/tile.toml --record`` on the ECO's finished database, at
the checkout of 8d8659f (whose reference model and bench follow the new
patterns)::

    SIGNOFF FAIL tile (not signed off): 14 passed; failed: routing, power, ir, lvs,
    parasitics; open: equiv, rtl, antenna, drc, slack, clocks, electrical, constrained

* Passed: bench (13 of 13), coverage (100% of lines and branches), mutants
  (30 of 30, 20 of 20 in control), gate simulation (20 of 20), design, size,
  structure, crossings, placement, grid, corners, SDC, exceptions and the
  outline goal (405,209 um2 against at most 408,000).
* Power 4.74 mW on the workload and IR drop 0.017% both pass; they are listed
  as failed only because their pending rows, written before the model of the
  new patterns, no longer had anything under them (the rows are removed).
* The ECO left ``trk_n_i[12]`` in two pieces: its pin on met2 at (11.73,
  635.98) no longer reaches the rest of the net, although the router reported
  no violation and no unrouted net. Routing, LVS and parasitics fail on that
  one net.
* Setup at ss -0.888 ns (78 of 3104), output setup -0.546 ns (28 of 254);
  19 antenna nets; 413 slew and 108 capacitance pins over at ss, since the
  diodes load the nets whose slew was never repaired with the cut cells
  attached; utilization 47.1% with the diodes.
