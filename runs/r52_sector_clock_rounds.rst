R50 and R52: the clean stage's clock rounds on routed pads, and the tiles' clocks within 0.1 ns
==============================================================================================

Two sector runs on R48's routed database (``6_route.odb``, R42's tile views), each from the clean
stage on: clean, ECO, finish, GDS and the sector's whole sign-off run, route and clean stages on
eight threads. Only the clean stage's clock balance changed between R48, R50 and R52.

The cause in R48
----------------

R48's clean stage balanced the tiles' clock branches on extracted wires to 0.089 ns at ss, but a
pad that its first round added drove a net without a global-route guide, which the detailed router
left unrouted. Extracted without that wire, ``u_tile_se`` read early; routed by the ECO stage, its
registers came out 0.45 ns late, and flat timing put the tiles 0.491 ns apart at ss.

R50: new pad nets routed before extraction (commit f8a2da3)
-----------------------------------------------------------

Each clock round now runs the global router (guides only for nets without wires) before its
detailed route, and the branches are measured only with every net routed; any net left unrouted
stops the stage. The rounds' arrivals at ss, clock pin plus the tile's insertion delay::

    routed:          ne 5.524  nw 5.572  se 5.387  sw 5.600   spread 0.213 ns
    after round 1:   ne 5.563  nw 5.574  se 6.014  sw 5.602   spread 0.451 ns
    after round 2:   ne 5.770  nw 5.746  se 6.013  sw 6.130   spread 0.384 ns
    after round 3:   ne 5.971  nw 5.963  se 6.148  sw 6.132   spread 0.186 ns

Every pad was routed, but the rounds chased their own pads: the trial that sized a new pad ran on
nets whose parasitics the timer had dropped when the pad went in, so a pad put 0.002 ns from the
target came out 0.63 ns late once legalized 54 um from its head and routed. Aimed at the latest
tile, the rounds could only add delay, and the whole tree ended 0.5 ns later. Flat timing of R50
put the tiles 0.345 ns apart at ss (``u_tile_sw`` 6.409, ``u_tile_se`` 6.246, ``u_tile_nw`` 6.064,
``u_tile_ne`` 6.073 ns) and 0.060 ns at ff. ``u_tile_sw`` came out 0.18 ns later than the balance had
it, since its pad had gone behind the branch's last ``clkbuf_16``: a ``clkbuf_4`` then drove the
tile's clock pin, and the tile's insertion delay from its views holds only for the slew of the
``clkbuf_16``. R50's sign-off: SIGNOFF OPEN, 26 passed; setup -0.757 ns (golden scrub), output setup
-0.340 ns, hold +0.039 ns; 35 slew pins and one capacitance pin on ``fb_stage_data[2]``, which the
ECO stage routed again 3,427 um long around ``u_tile_sw``; 14 antenna nets.

R52: sized towards the branches' earliest, pads in front of the head (commits 0dbcf75, 6e21943)
-----------------------------------------------------------------------------------------------

* The target of a round is the latest of the tiles' earliest arrivals, each found by giving the
  branch's pads, one after another, the size that makes the tile earliest. A late branch can then
  speed up as well as the others slow down.
* Every pad of a branch is sized towards that target first. A branch still more than half a pad
  (0.1 ns) off takes a new pad, which is sized only in the next round, from routed wires.
* A new pad goes in front of the branch's head and drives the head alone, so a tile's clock pin
  stays behind its branch's ``clkbuf_16``.
* Up to five rounds; they no longer rework other nets' markers, which the ECO stage routes again.

On R50's clean database the first round's trial sized the branches to 0.015 ns without a new pad.
The stage itself, from R48's route::

    routed:          ne 5.524  nw 5.572  se 5.387  sw 5.600   spread 0.213 ns
    after round 1:   ne 5.542  nw 5.552  se 5.782  sw 5.581   spread 0.240 ns   (5 pads sized or added)
    after round 2:   ne 5.549  nw 5.560  se 5.815  sw 5.580   spread 0.266 ns   (4)
    after round 3:   ne 5.548  nw 5.558  se 5.595  sw 5.579   spread 0.047 ns   (1)
    round 4:         every branch within 0.031 ns of its target once sized; nothing changed
    at ff:           ne 2.065  nw 2.074  se 2.068  sw 2.050   spread 0.024 ns

``u_tile_se``'s pads still came out 0.18 to 0.23 ns later once routed than sized in rounds 1 and 2,
since a resized pad is legalized again in the crowded corner where the corridors meet and its nets
take new routes; round 3 brought it back by resizing one of its pads. No round of R52 added a pad.

R52 results
-----------

================================= ====================== ======================
Figure                            R48                    R52
================================= ====================== ======================
Tiles' clocks, flat, ss           0.491 ns               0.046 ns
Tiles' clocks, flat, ff           0.125 ns               0.023 ns
Flat setup at ss, func            -1.511 ns (se to ne)   -1.483 ns (south edge
                                                         into ``u_tile_se``)
Flat hold, ss / ff                +0.431 / +0.099 ns     +0.310 / +0.081 ns
Track hops, flat                  se to sw -1.25, sw to  sw to nw -1.018, sw to
                                  nw -1.04, nw to sw     se -0.836, se to sw
                                  -0.58, sw to se -0.44  -0.812, nw to sw -0.605
Sign-off setup at ss              -1.047 ns (TNS -45.0,  -0.794 ns (TNS -53.0,
                                  229 endpoints)         234 endpoints)
Golden scrub                      -0.757 ns              -0.757 ns
Output setup (``ahb_hrdata``)     -0.340 ns (11 of 281)  -0.340 ns (9 of 281)
Sign-off hold at ff               +0.039 ns              +0.038 ns
Slew pins at ss                   24 (worst 2.06 ns)     24 (worst 2.06 ns)
Antenna nets                      13                     22
Power, IR drop                    79.0 mW, 0.121% /      79.05 mW, 0.121% /
                                  0.139%                 0.139%
================================= ====================== ======================

Sign-off of R52: SIGNOFF OPEN, 26 passed (DRC, LVS, routing and parasitics among them); open:
antenna, slack, electrical, levels. The worst setup path is now a sector input, ``trk_s_i[29]`` into
``u_tile_se``'s ``trk_s_i[5]``, and the south tiles' track inputs dominate the missing endpoints.
Flat timing fails only on setup at ss in func; shift passes, and the tiles' clocks pass at both
corners. The project's other checks on R52 with R42 pass: alignment (687 pairs at zero offset),
outline, scan shift, scan inputs, loop cuts, three-copy count, four-state reset.

What got worse
--------------

* Antennas, 13 to 22 nets. The clock rounds route their trunk and pad nets again after the
  antenna rounds, and one of them, ``clk_trunk_0_net6918``, is now over the ratio (553.6 against
  400) at the new pad in front of ``u_tile_se``'s head. The stage has no antenna round after its
  clock rounds.
* The ECO stage routes the nets whose diodes the clean stage took off (9 nets, 58 markers in R52)
  after every other net; they can come out far longer than their pins need, as ``fb_stage_data[2]``
  did in R50, and stay over the antenna ratio.

An antenna round in the ECO stage
---------------------------------

To take the 22 nets down, the ECO stage was given antenna rounds after its routes (diodes on the
routed wires, legalized with every other cell locked, routed again, kept only while a round ended
clean and the count fell). On R52's clean database the first ``repair_antennas`` call stopped the
stage with a segmentation fault in ``RepairAntennas::setDiodeLoc`` (``dbInst::getBBox``), in the
session that had run the incremental global route for the ECO's nets. The clean stage's rounds,
which run in a session without a global route, have not crashed. The change was reverted, and the
build folder was put back to R52's databases. Running the rounds in a session of their own is the
next step.

Release bars
------------

``signoff run --release`` on R52 (into a folder of its own): SIGNOFF FAIL, 27 passed; failed:
antenna, slack, electrical, levels.

Not run: any tile run.
