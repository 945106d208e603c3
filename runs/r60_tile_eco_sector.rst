R60 and R61: the mended tile finished by an antenna ECO, and the sector on its routed views
===========================================================================================

Both levels of the mended design (DR-31 to DR-34, and the scrubber change that lets only a word or
reference of the frame under repair abandon a repair that has written the latches) laid out on
the build host of R58. R60 is the tile: R58's databases up to the first detailed route, then the
antenna ECO in a session of its own. R61 is the sector on views of R60's routed database.

Function
--------

The new ``collide`` trials (commit efb62e7) fail on the RTL at 25faa36 in 12 of 30: a latch-only
beat to the frame under repair, sent after the repair's first lane write, abandoned it, so the
latches held the golden words while no ``REPAIRED`` entry was made. With the scrubber change
(03367a1) ``signoff run --only lock,design,bench`` passes on the sector (15 of 15, the runs 100 s in
all). ``make signoff-function-sector`` at 03367a1 then passed lock, design, bench, coverage (100% of
lines, 99.3% of branches) and mutants (29 of 30, 20 of 20 in control). The survivor is a copy of
the RTL in which a word (command 0) of the frame under repair no longer abandons a repair that has
written the latches (``sector_control.sv:258``, the word term of ``loader_load`` stuck at 0): no
run sent a newer load of the frame under repair after the repair's lane writes. Reload trials in
``collide`` (77a851e: four new words and their reference at eight offsets from 11 to 22 cycles)
fail on an RTL copy with that fault at offsets 19 to 22 and pass on the design, and ``signoff run
--only mutants`` at 77a851e then kills 30 of 30 (20 of 20 in control), that mutant by ``collide``.

R60: the tile
-------------

R58 was stopped with the session in its route stage's first antenna round. Its database after the
first detailed route (0 markers, 103 antenna nets, written at 01:15) is the route stage's result as
the stage now stands: the antenna rounds moved out of it into the ECO stage, and the commands up to
that database are unchanged. Global placement was run again in a second work tree to restore the
``4_1_gpl.odb`` that an interrupted make had deleted; its ``4_place.odb`` equals R58's byte for byte.

The antenna round in R58's route stage had routed 1,201 nets again for 313 diodes and needed hours.
The same repair in the ECO stage's own session put in the same 313 diodes, moved no other cell and
took the wires off 230 nets. The detailed router still started from 12,618 markers and converged
like a first route:

========= ========
Iteration Markers
========= ========
0         12,618
4         2,889
8         1,066
12        170
16        104
20        39
22        0
========= ========

The round started at 06:06 and ended clean at 08:07, with 23 antenna nets of the 103. The second
round, in the same session, took the wires off 314 nets for 84 diodes and was stopped once the
first round's database was written; the committed stage runs one round (95aa2ba), whose database
is the one kept here. Finishing, the GDS and the views followed at once (``make -j 4
tile-handoff``). The final abstract equals the routed one, and the tile's mean clock arrival moved
from 2.352 to 2.356 ns at ss and from 0.864 to 0.866 ns at ff.

The tile's whole run (``make tile-signoff``): **SIGNOFF OPEN**, 24 checks passed, open antenna,
slack, electrical and constrained (the OpenSTA loop row, a ``tool:`` row).

============================== ====================== ======================
Figure                         R42 (before the mends) R60
============================== ====================== ======================
Setup at ss, func              -1.048 ns              -1.304 ns (96 of 3,104)
Output setup at ss             -0.874 ns              -1.020 ns (46 of 254)
Hold at ff                     +0.070 ns              +0.075 ns
Antenna nets                   3                      23
Slew pins over 1.5 ns at ss    95                     146 (worst 3.26 ns)
Capacitance pins at ss         42                     31
Cell area                      188,014 um2            184,429 um2 (47.1%)
Power                          5.92 mW                5.65 mW
IR drop                        0.012%                 0.017%
============================== ====================== ======================

The worst setup path now starts at the run register of the configuration port
(``u_config_port.u_run_register.copy_a[0]_reg``) and ends at an element register of cluster 4; the
worst output path runs from an element register of cluster 4 to ``trk_s_o[17]``. DRC, LVS, routing,
equivalence, gate simulation (20 of 20), mutants and the bench pass.

The same-beat readback (configuration latch to ``rdbk_own_data``, one cycle) has +1.89 ns at ss on
the final database with the timing view's extracted parasitics, in the flow's own timer with the loop
cuts detached (from ``u_config_store.g_word[8]...g_bit[7]...u_latch`` through its D to Q to
``rdbk_own_data[7]_reg``; +3.60 ns at global route). Hold on the same pairs is +1.56 ns at ss.



R61: the sector
---------------

``make sector-final`` from synthesis with the scrubber change, at the flow of 0baa0d9, on the tile's
views from R60's routed database (``make tile-flow-views``), started while R60's ECO ran.

================================================ ===================== =====================
Figure                                           R59 (trial)           R61
================================================ ===================== =====================
Cells after synthesis                            10,879                10,950
Setup at ss after the clock tree stage, flow     +0.10 ns              -0.572 ns
Hold at ff after the clock tree stage            --                    +0.052 ns
Setup at ss after global route repairs, flow     -0.621 ns, TNS -18.4  -0.624 ns, TNS -38.5
Hold at ff after global route repairs            +0.053 ns             +0.045 ns
Global route overflow                            0                     0
Detailed route                                   20 markers            0 markers, 133 antenna nets
Clean stage                                      164 markers, 111 min  25 markers, 20 antenna nets, 65 min
Tiles' clock spread, routed and extracted        --                    0.018 ns at ss and ff
ECO stage                                        0 markers, 20 nets    4 markers, 26 antenna nets
Antenna stage                                    crashed               0 markers, 2 antenna nets
================================================ ===================== =====================

The worst flow path after the clock tree stage is the track input ``u_tile_se/trk_w_i[0]``: the
routed tile's views carry the tile's real input budgets, where R59's estimated ones did not. The
detailed route ended clean where R59's had 20 markers at ``u_tile_sw``'s south edge; the views'
abstract is the same, so those markers belonged to R59's placement. The clean stage's two antenna
rounds added 1,079 and 494 diodes (133 antenna nets to 38 and 18) and left 8 and 15 markers, which
its marker rounds, routing the same nets again in the same session, did not clear (14 and 22
after them, 25 at the end of the stage). The ECO stage unwired the 13 nets with markers and their neighbours, repaired hold from
-0.060 to +0.100 ns at ff (71 cells), and left 4 markers. The antenna stage, with the diodes
numbered again, ran three rounds without a crash: the first (283 diodes) ended with no marker and 2
antenna nets, the second and third with 4, so the first was kept.

The first sign-off of this database failed its placement check on taps: 29 cells in the rows
beside corridor A's south pin group, x 0 to 13 um, were up to 68.5 um from a tap, because the taps
of those rows had been taken out with the blockage's. The finish stage now adds a tap beside such
cells (a919dcb), 2 taps here, and that run was stopped. The sign-off below is of the database with
the two taps.

The sector's whole run (``make sector-signoff``): **SIGNOFF FAIL**, 25 checks passed.

================================ ======================== ===========================
Figure                           R52 (before the mends)   R61
================================ ======================== ===========================
Setup at ss, func                -0.794 ns                -0.907 ns (347 of 5,725)
Output setup at ss               -0.340 ns                -0.237 ns (9 of 281)
Hold at ff                       +0.038 ns                +0.099 ns
Antenna nets                     22                       2
Slew pins at ss                  24 (worst 2.06 ns)       4 (worst 2.21 ns)
Clock port skew at ss            passes                   0.554 ns, 1 of 793 (FAIL)
Power                            79.05 mW                 78.53 mW
IR drop                          0.121% VDD, 0.139% VSS   0.152%
Utilization                      --                       77.5%
================================ ======================== ===========================

Failed: clocks. The clock of ``fb_stage_addr[3]_reg`` arrives at 6.25 ns at ss against the port
registers' mean of 5.70 ns; its leaf ``clkbuf_leaf_4`` sits behind ``clkbuf_5_5__f``, stages of 0.65
and 0.58 ns where the other branches take about 0.45 ns. The item has a ``signoff/pending`` row
now, and ``signoff run --only clocks`` on the same database then reads clocks as OPEN.
Open: antenna, slack, electrical and levels (the tile's run is OPEN). DRC and LVS pass with the
rows under the south pins, which hold fill and the two new taps.

Own checks on R61 with R60 (``make checks``, each target run on its own): alignment (687 pairs at
zero offset), outline (12 checks), scan shift of both levels, scan inputs, loop cuts (150 cut cells),
three-copy count (112 bits, 336 flops) and four-state reset pass. Flat timing in func fails on setup
alone:

================================ ===========================================================
Group                            Worst setup at ss (flat, extracted)
================================ ===========================================================
South track inputs               -1.535 ns, ``trk_s_i[30]`` into ``u_tile_se``
West, east, north track inputs   -0.812, -0.690 and -0.426 ns
Track hops into the tiles        -0.71 (ne to se), -0.80 (se to sw), -0.85 ns (sw to se)
Control registers                -0.597 ns, golden scrub flight to rebuild
Outputs                          -0.166 ns to ``trk_s_o[25]``, -0.194 ns to ``ahb_hrdata[5]``
================================ ===========================================================

Hold passes (+0.478 ns at ss, +0.099 ns at ff), the shift mode passes, and the tiles' mean clock
arrivals lie 0.017 ns apart at ss and 0.016 ns at ff. The tile's ports alone read -0.86 ns on
``trk_s_i`` and -1.02 ns on ``trk_s_o`` in the same run. ``make views-vs-flat`` ran beside it.

The flat count of the readback registers was seen to fail once: on a copy of the flat netlist and
the tile's parasitics with ``rdbk_own_data[7]_reg`` renamed, the run stopped with "124 readback
registers found in the tile netlists, 128 expected".

Not run: ``make signoff`` from an empty build folder, and the release bars.
