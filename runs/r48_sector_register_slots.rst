R48: SRAM port registers east of the logic, a sector ECO stage and sign-off
===========================================================================

A sector run on R42's final tile views (tile databases and views unchanged), from the placement on,
with the route and clean stages on eight threads and the others on four. Its final database went
through the sector's whole sign-off run (SIGNOFF OPEN, 26 passed), the project's checks and flat
timing, on the flow of commit 02d0687.

Placement
---------

R47 had moved the 179 SRAM port registers and their 415 exclusive input gates to slots around the
golden scrub's centre, among its cells, where its detailed route gathered most of its markers. In
R48 the slots form a block of 8 x 23 slots of about 11 x 11 um just east of the placed logic (from
x 982.6 um, the logic ending at 971.5 um), at the scrub's height, filled in rows by the height of
each register's gates. The registers are ``sdfxtp_4``, since from there they drive several hundred
microns to the SRAMs (as ``sdfxtp_1`` they came out of R47's routing at up to 2.6 ns of slew).

=============================== ===================== =====================
Figure                          R47                   R48
=============================== ===================== =====================
Global route                    no overflow           no overflow (29.6% of
                                                      capacity)
Setup / hold at global route    -0.878 / +0.052 ns    -0.900 / +0.054 ns
                                                      (TNS -68.2)
Detailed route markers, first   18,101 / 5,153        15,540 / 1,179
iteration / fourth
Detailed route                  3 h 32 min, 0 markers 20 min, 2 markers, 135
                                (four threads)        antenna nets (eight
                                                      threads)
Routed and extracted, setup     -1.254 ns             -0.965 ns (TNS -59.5)
Routed and extracted, hold ff   +0.045 ns             -0.008 ns
=============================== ===================== =====================

The worst path at global route is still a south track input into ``u_tile_se``, which the tile's
own budget misses. No moved register's net is among the slew violators any more.

Markers the clean stage could not clear
---------------------------------------

The clean stage took the antenna nets from 133 to 31 and 11 in two rounds, but its marker rounds
ended with 58 markers, all on two long corridor nets into ``u_tile_sw``'s pin band
(``trk_s_i[17]`` and ``fb_in_data[0]``) and seven neighbours. Each net carried about 30 diodes,
legalized up the west ring beside the tile, and the global-route guide of one ran up to 54 um inside
the tile's obstruction to reach them, so the router crossed the tile on met4 and met5::

  violation type: Short
    srcs: net:VDD net:net8021
    bbox = (55.7800, 1473.4200) - (57.3800, 1476.6200) on Layer met5

Taking their 145 diodes off and routing the nine nets again in the same session still left 58
markers. In a session of its own, on the same database, the two nets routed clean in 73 seconds. The
clean stage now takes the diodes off such nets, and a new ECO stage routes them in a fresh session.

The clean stage's clock rounds also left a net unrouted: a pad inserted in a tile's clock branch
gets a net without a global-route guide, and the detailed router leaves such a net alone. Sign-off
found it as an open in routing, LVS and parasitics. The ECO stage now gives a guide to every net
without wires (a global route that leaves routed nets alone, one second here) before its detailed
route, and stops on any net left unrouted.

The sector ECO stage
--------------------

The ECO stage reads the cleaned database, routes the clean stage's marker nets and the unrouted
nets, and repairs hold on wires extracted with sign-off's rules. Three versions were signed off:

=============================== =========== =========== =========== ===========
Sign-off, func                  Setup ss    Setup TNS   Output ss   Hold ff
=============================== =========== =========== =========== ===========
No ECO stage (open clock net)   -0.757 ns   -48.2 ns    -0.339 ns   -0.016 ns
Marker and guide reroute only   -0.985 ns   -44.6 ns    -0.339 ns   -0.016 ns
Also sizing for setup, hold     -1.073 ns   -100.8 ns   -0.252 ns   -0.001 ns
at 0.05 ns
Hold at 0.1 ns, no sizing       -1.047 ns   -45.0 ns    -0.340 ns   +0.039 ns
(the committed stage)
=============================== =========== =========== =========== ===========

Sizing on the extracted wires (62 cells upsized, 48 pin swaps) improved the flow's own TNS from
-64.9 to -40.1 ns but doubled sign-off's, and it was taken out; the cause was not found. At a hold
margin of 0.05 ns the flow read ``fb_in_addr[15]`` into ``take_reg`` at +0.050 ns and sign-off at
-0.001 ns, so the margin is 0.1 ns (46 hold buffers).

Sign-off and flat timing
------------------------

SIGNOFF OPEN, 26 checks passed, DRC, LVS, routing and parasitics among them:

* slack: setup -1.047 ns at ss in func, ``u_tile_se/trk_n_o[17]`` to ``u_tile_ne/trk_s_i[17]``
  (229 of 5,713 endpoints, TNS -45.0 ns); the worst control path is the golden scrub's flight
  register to ``u_golden_nw.write_reg`` at -0.757 ns. Output setup -0.340 ns to ``ahb_hrdata[6]``
  (11 of 281). Hold +0.039 ns at ff.
* electrical: 24 slew pins, worst ``place5895/A`` at 2.06 ns (a ``buf_16`` wire buffer 560 um away)
  and the 22 diodes of one corridor net at 1.73 ns. The 193 unbuffered tile-driven outputs of R46
  are gone, and capacitance passes.
* antenna: 13 nets (R46: 15), among them ``u_golden_ne``'s ``din0[1]`` at a ratio of 8943 against
  6604.
* levels: the tile's run is OPEN.
* Power 79.0 mW, IR drop 0.121% (VDD) and 0.139% (VSS), SRAMs estimated.

Flat timing (``make checks``) fails:

=============================== =========================== ==========================
Figure                          R46 with R42                R48 with R42
=============================== =========================== ==========================
Setup at ss, func               -1.520 ns                   -1.511 ns (TNS -385.4),
                                                            ``u_tile_se`` to
                                                            ``u_tile_ne``
Hold at ss / ff                 +0.304 / +0.048 ns          +0.431 / +0.099 ns
Tiles' clock arrivals, ss       0.154 ns                    0.491 ns (``u_tile_se``
                                                            late)
Tiles' clock arrivals, ff       0.078 ns                    0.125 ns
=============================== =========================== ==========================

The clean stage had balanced the tiles' clock branches to 0.089 ns at ss (0.016 ns at ff) on its
extracted wires, but one of its new pads drove the net that it left unrouted, which the extraction
then read as no wire. Once the ECO stage routed that net, ``u_tile_se``'s registers came out about
0.45 ns late at ss, which also makes the hops out of ``u_tile_se`` the worst setup paths. The clean
stage must route its new pad nets before it extracts, and the balance then holds; that needs another
clean stage, which this run did not have time for.

Alignment (687 pairs at zero offset), outline, scan shift, scan inputs, loop cuts, three-copy count
and four-state reset pass.

Not run
-------

The tile was not rebuilt (see R49 for a tile ECO trial). ``make signoff`` from an empty build folder
was not run. The release bars (``signoff run --release``) on R48 fail antenna, slack, electrical
and levels and pass 27 checks.
