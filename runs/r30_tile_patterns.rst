R30: tile connection patterns judged at global route
====================================================

The tile missed its 48% utilization and its track-input path for one cause
(R12, R27): every track reached all six crossbars and every switch-box output
drew from clusters across the tile, so the wire grew with the side of the core.
We rebuilt the patterns by pin group (Home edges in the specification) and
judged five variants at global route before the RTL landed. Each ran the flow's
own stages from synthesis to ``6_1_global.odb`` at four threads, in a worktree
of its own, with a placement density of 0.45.

============ ============================================ ================ ======= ============ ========= ============
Variant      Patterns                                     Die (um)         Placed  Global route Overflow  Setup at GR
============ ============================================ ================ ======= ============ ========= ============
a            clusters 0 to 3 on the west pins, 4 and 5    624.68 x 625.60  -1.45   96.03%       8,439     -3.45 before
             on the east; one track of another edge in                                                    repair, stopped
             every crossbar (select 20)
b            as a, select 20 a home track                 624.68 x 625.60  -0.91   88.87%       2,223     -1.54
c2           as b, with each edge's switch-box            638.48 x 639.20  -0.97   81.77%       348       -1.92 before
             multiplexers fenced beside its pins                                                          repair, stopped
c1           three clusters on the east pins, one on      638.48 x 639.20  -0.42   78.75%       45        -3.02 before
             each west pin group                                                                          repair, stopped
d            as c1, latch paths in two cycles, die        636.64 x 636.48  -0.00   77.22%       0         -0.68
             under the outline goal
============ ============================================ ================ ======= ============ ========= ============

"Placed" is the setup WNS at ss (ns) after the place stage's repair, with the
loop cuts detached and ideal clocks. "Global route" is the router's usage of
met1 to met4 after its congestion iterations, and "Setup at GR" the WNS at ss
after the stage's repair on global-route parasitics with the clock tree, unless
the row says otherwise. Runs a, c1 and c2 were stopped in their repair once the
router's figures were in.

What the trials show
--------------------

* A track of another edge in every crossbar (a) spread each track over three
  to six clusters again and cost 7% of usage and four times the overflow of b.
  Select 20 is a home track since b.
* With four clusters on the west side, where three of the four pin groups lie,
  the placer put the whole switch box into the tile's north-east corner, far
  from every pin but the east ones (``pictures/r30_b_switch_box.png``, each
  edge's multiplexers in their own colour, cut cells white). Fencing each edge's
  multiplexers beside its pins (c2) pulled them back but crowded the west side.
  Splitting the clusters evenly (c1) left the switch box in the middle, between
  all four pin groups (``pictures/r30_c1_switch_box.png``), and cut the
  router's demand by 7.4% against b.
* b's worst path at global route went from a configuration latch, open while
  its word is written, through a switch-box select to ``trk_w_o[17]``
  (-1.54 ns). The latch's write data is still settling there, 6.3 ns into the
  cycle. We stated in the specification that the fabric sees a rewritten latch
  from the second edge on and gave paths from the latches two cycles (d). On
  b's database that moved the worst path to a track input (-0.66 ns).
* d's worst path at global route runs from ``trk_s_i[0]`` through cluster 0's
  crossbar, a LUT and the carry chain to an element register: 6.26 ns inside
  the tile against the 6.53 ns budget outside it. The input delay counts from
  the mean clock arrival, which the 2,292 latch gates pull 0.38 ns later than
  the cluster registers.

d at global route, before detailed routing::

    met1             91609         70875           77.37%             0 /  0 /  0
    met2             84445         73219           86.71%             0 /  0 /  0
    met3             62986         42231           67.05%             0 /  0 /  0
    met4             42133         30799           73.10%             0 /  0 /  0
    Total           281173        217124           77.22%             0 /  0 /  0
    after repair, setup ss: WNS -0.679 TNS -28.265
    after repair, hold ff: WNS 0.104 TNS 0.000

``pictures/r30_d_clusters.png`` shows d's placement with each cluster's cells
in its own colour, its latches in a darker shade, the switch box grey and the
configuration port white: cluster 0 at the band's S end, 1 at the W pins, 2 at
the band's N end, 3 to 5 along the E edge and the switch box between them.
Its cells cover 180,738 um2 of the 391,375 um2 core (46.2%), within the
48% +/- 2 target, on a die of 405,209 um2 against the goal of 408,000 um2.
The synthesized netlist has 72 word gates, one for each of the 72 words that
hold a used bit.

The pictures come from ``scripts/cluster_picture.py`` on each trial's
``4_place.odb``.

Not run in these trials: detailed routing, extraction and sign-off. The trial
flow had none of the electrical and port-buffer changes that were made beside
it, so the cell area and the timing of the built tile differ.
