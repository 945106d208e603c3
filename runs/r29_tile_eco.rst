R29: antenna, npc and slew ECO on the routed tile
==================================================

``flow/tile/eco.tcl`` on R27's routed database, in a worktree of its own, ten
threads, started four times as findings from R27's sign-off run came in. None
finished; the stage stays beside the chain and finishing reads the routed
database (commit 83a46c7).

============ ============================================ ================ ============================
Start        Edits before routing                          Markers, iter 0  End
============ ============================================ ================ ============================
1 (11:26)    2,599 diodes on 613 antenna nets              35,656           stopped after iteration 3
                                                                            (3,187 markers), to add 2
2 (11:54)    and 1: 326 and2_0 swapped for and2_1          126,861          stopped in iteration 1,
                                                                            to add 3
3 (12:20)    and 2: slew repair on placement estimates     --               stopped before routing:
             (130 slew misses found)                                        too few misses found
4 (12:23)    and 2: slew repair on the hand-off SPEF       270,507          stopped in iteration 1,
             (389 slew and 38 capacitance misses, 112                       not converging
             buffers, 314 resized cells)
============ ============================================ ================ ============================

What the runs show:

* Antenna repair on the routed wires is fast and takes the wires off the nets
  that get diodes itself; the stage's first message ("0 nets routed again")
  missed that, and now counts the nets left to route.
* The fresh global route with congestion allowed gives guides that the
  detailed router accepts: no DRT-0352, unlike the diodes inside the route
  stage (R25).
* The detailed router does not keep the remaining wires. Its first iteration
  reroutes the whole tile, so each start costs about as much as the route
  stage's own detailed route (two hours). Diodes alone converged like the
  first route, faster in its first iterations (35,656, 8,160, 6,507, 3,187
  markers in 25 minutes).
* Each edit that moves or resizes cells under kept wires multiplied the first
  iteration's markers: 326 swaps by 3.6, the slew repair's 314 resized cells
  and 112 buffers by 7.6 against diodes alone. The fourth start printed
  nothing for 15 minutes in its second iteration and was stopped.

Next: put the slew repair with the cut cells attached and the and2_0 bar into
the stages before routing (repair_design ahead of detaching the loop cuts; and2_0
in the don't-use list at synthesis), so that the ECO is left with diodes alone,
the one edit that routed well.
