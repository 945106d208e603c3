R54 to R57: rebuild on a new host, and trials beside it
=======================================================

The build host was replaced again, so every database is rebuilt from committed files in an empty
``build/``. The tile's stages take about five hours, so this record gives the state of that rebuild
when it was written, and the trials that ran beside it on the idle cores. None of them changes a
figure of record: the tile of record stays R42 and the sector R52.

R54: the tile rebuilt
---------------------

``make tile-route`` from an empty build folder at 9cdbe68. Synthesis to global route repeat R42
exactly: 969 diodes and 237 jumpers at global route (816, 115 and 38 diodes, 210, 22 and 5 jumpers in
the three repair iterations), 193,214 um2 of cells at 49%, setup at ss after repair -0.894 ns (TNS
-22.9) in the flow's mode with the loop cuts detached, hold at ff +0.106 ns.

That commit had set the route and ECO stages to 14 threads, to rebuild the tile and the sector
faster. The first detailed route then did not converge: its iterations 0 to 7 took 10 to 13
minutes each at ten to fourteen busy cores, but from the eighth on one or two cores worked one
region for 10 to 20 minutes an iteration, and after three hours the 14th iteration still had 187
markers. Judged as a run that did not converge, it was stopped, and the stages went back to 10
threads (commit d5010dd); the route stage started again at 03:18.

That judgement was wrong. The restarted route leaves exactly the same markers after each iteration
as the stopped one (52,446, 44,293, 42,086, 14,920, 6,873, 4,239 and 3,059 after iterations 0 to 6),
so the detailed router converges the same way at either thread count, and the long late iterations
belong to this tile's routes, not to the thread count. The stop cost about three hours of routing,
and with it the chance to finish both levels before this record was written. The stages stay at 10 threads, the
count at which R41 and R42 were built.

When this record was written (05:00) the restarted route stage was in its first detailed route
(1,590 markers after iteration 8). The route stage, the ECO, finishing and the views are still to
run, and the tile's sign-off with them.

R55: scan chain order judged at global route (trial)
----------------------------------------------------

R49 found two of the tile's worst setup startpoints carrying a scan hop of 430 and 200 um on their
functional outputs. The chain is ordered in 40 um bands walked in alternate directions, and a band
that crosses a stretch without flops makes one long hop. The trial (branch ``tile-rc``, own build
folder, niced beside R54) reorders the walked chain by 2-opt (reverse any stretch whose end hops get
shorter, until none does; Manhattan distance between cell origins, the chain's ends fixed at its
scan input and output) and puts a ``buf_1`` beside the flop of any hop still over 100 um.

====================================== ============ ============
Placed tile, scan chain of 367 flops   R42 (bands)  R55 (2-opt)
====================================== ============ ============
Scan wire, flop to flop                9,536 um     5,631 um
Longest hop                            579 um       364 um
Hops over 100 um                       17           9, buffered
Global route usage, overflow           76.07%, 0    76.11%, 0
Setup at ss after repair (flow's mode) -0.894 ns    -0.999 ns
Setup TNS                              -22.9 ns     -30.9 ns
Antenna diodes, jumpers                969, 237     879, 207
Cell area after global route           193,214 um2  192,854 um2
====================================== ============ ============

At global route the worst path of both is the same track input, ``trk_s_i[16]`` into cluster 0's
element 5 or 7, so the difference in WNS is placement noise on a path that the chain does not
touch. With the flow's wire model, read from placement in a separate session, no register-to-
register or register-to-output path misses at all in either database (func, ss), while sign-off
finds R42's worst paths there (-1.048 and -0.874 ns). The flow's wire model therefore hides the
class that the scan hops load, and the trial cannot show a gain until that model is fixed (R57).
The change stays on the branch.

R56: the sector's flow on trial tile views
------------------------------------------

A sector built on tile views from R54's global-route database, in its own build folder and work
tree, to run the sector's flow on this host, the new antenna stage included, while the tile routes.
The views come from ``flow/tile/views.tcl`` changed in that work tree only: parasitics estimated from
placement (``estimate_parasitics -placement -spef_file``) in place of the extraction, since that
database has no detailed routes. The trial's timing therefore does not stand for the real sector's.

At main's flow (commit d5010dd) the sector placed, built its tree and routed: no overflow at global
route (29.89% usage), setup at ss in the flow's mode -0.811 ns (TNS -12.7) and hold at ff +0.049
ns after repair, and a detailed route with no marker and 148 antenna nets. Then, on the same host
with the tile's route, the trial tile, CI and this sector sharing 15 cores:

================================ ===================================================================
Stage                            Result
================================ ===================================================================
Clean, antenna rounds            148 antenna nets, then 26 (1,008 diodes) and 12; no marker
Clean, clock rounds              round 1 resized or added 5 pads, round 2 none; tiles' clocks 0.024
                                 ns apart at ff at the end (on these estimated views)
ECO                              setup at ss -1.005 ns (TNS -28.4) on extracted wires, hold at ff
                                 +0.002 ns, +0.100 ns after repair with 61 cells; 0 markers, 12
                                 antenna nets
Antenna stage (new)              12 antenna nets, then 10, 7 and 6 after three rounds of 201, 212
                                 and 132 diodes; no marker and no unrouted net after any round; kept
                                 round 3
================================ ===================================================================

The new stage ran its rounds in a session of its own without the crash that ended them in the ECO
session, and each round routed clean. It leaves 6 nets. About 545 diodes for 12 nets is many: each
round puts diodes on every pin of a net over the ratio, and their load is what the sign-off slew
check will judge. The trial was not taken to finishing or sign-off, since its tile views are
estimates.

R57: the flow's layer RC against sign-off's extraction
------------------------------------------------------

``make layer-rc`` extracts a routed database with sign-off's slow-corner rules and fits, over its
signal nets of 10 um or more, each routing layer's capacitance and resistance per um and each cut
layer's resistance per via (``scripts/layer_rc.tcl``, ``scripts/layer_rc.py``; the fit stops on an
unparsed line or a file without via counts, both seen on bad files). Before the tile is routed, it
ran on the routed trial sector R56 (10,854 nets):

====== ========== ============ ============ ===== ============ ============ =====
Layer  Wire, um   C kit, pF/um C fit, pF/um Ratio R kit, k/um  R fit, k/um  Ratio
====== ========== ============ ============ ===== ============ ============ =====
met1   394,436    1.724e-04    2.007e-04    1.16  8.929e-04    1.666e-03    1.87
met2   629,073    1.362e-04    1.687e-04    1.24  8.929e-04    1.664e-03    1.86
met3   247,583    2.150e-04    2.458e-04    1.14  1.567e-04    2.315e-04    1.48
met4   269,023    1.481e-04    1.960e-04    1.32  1.567e-04    2.308e-04    1.47
met5   16,657     1.541e-04    2.726e-04    1.77  1.781e-05    2.342e-05    1.31
====== ========== ============ ============ ===== ============ ============ =====

The vias fit within 1% to 10% of the kit's values (mcon 9.37 against 9.25 ohm). The resistance fit
is off by 0.3% of the total and the capacitance fit by 7.1%. So at the slow corner the kit's values
that every stage of the flow estimates with read the wires' resistance at about half and their
capacitance 14% to 32% low on this sector's routes; R49 read 26% to 51% low capacitance on the
denser tile. The wire delay that the flow sees is thus about half of sign-off's, which explains why
the flow's estimates pass the tile's register paths that sign-off fails by 1 ns (R55).

A tile trial at global route with these values in every tile stage (branch ``tile-rc``, on top of
R55's scan change, niced beside R54 and R56) was started at 05:00. Each figure is read with the
trial's own wire model, so its timing is not comparable with R54's column:

======================================= ============== ==============
Tile, trial with fitted RC              R54 (kit RC)   R57 (fitted RC)
======================================= ============== ==============
Clock tree: insertion at ss, ff         2.868, 1.111   3.114, 1.204 ns
Setup at ss after the tree's repair     -0.756 ns      -0.492 ns
Global route usage, overflow            76.07%, 0      78.49%, 0
Setup at ss before repair at GR         -1.183 ns      -1.275 ns
Setup at ss after repair at GR          -0.894 ns      -0.850 ns
Antenna diodes, jumpers at GR           969, 237       822, 209
Cells after global route                193,214 um2    202,223 um2
Utilization after global route          49%            52%
======================================= ============== ==============

Both global-route databases were then timed alike in a separate session: func mode at ss, loop cuts
detached, wires estimated from placement with the fitted values:

======================================= ============== ==============
Worst setup at ss, fitted wire model    R54            R57
======================================= ============== ==============
Track input to register                 -0.99 ns       -0.63 ns
Register to register                    0.00 ns        0.00 ns
Register to track output                +0.11 ns       +0.20 ns
Total negative slack                    -24.1 ns       -11.3 ns
======================================= ============== ==============

With the fitted values every stage repairs against wires as sign-off reads them, and the track
inputs gain 0.36 ns against R54 on the same model. The cost is 9,000 um2 of cells (4.7%), which puts
the tile at 52% against the specification's 48% +/- 2 in the fixed outline (the die is at 405,209
of the 408,000 um2 goal), and 2.4 points of global-route usage. So the change is not kept as it
stands. Neither database shows the register classes that sign-off fails by 1 ns: they come from
the routed wires and the antenna diodes after the last electrical repair (R49), which no estimate
from placement carries.

Next, on the branch: the tile's own fit from R54's routed tile in place of the sector's, and the
electrical margins of 20%, which stood in for the wire model's shortfall, lowered once the model is
fitted, so that the repair buys timing without the area; then a routed trial.
