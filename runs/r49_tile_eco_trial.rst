R49: a timing and electrical ECO on the routed tile (stopped)
=============================================================

A trial of a new tile ECO stage on a copy of R42's routed tile (``6_route.odb``), in a separate
work tree, six threads beside the sector run R48. The stage was stopped in its detailed route, so
the tile of record stays R42 and the stage is not part of the main flow. Its script is kept on the
branch ``tile-eco-trial``.

Diagnosis
---------

R42's sign-off paths were read again and timed in OpenROAD with sign-off's parasitics, which gave
sign-off's figures exactly (setup -1.048 ns, TNS -50.2 ns).

* Register to register (60 endpoints, -1.048 ns) and register to track output (27, -0.874 ns):
  nearly every path leaves an element register through its voter into a switch-box output gate,
  goes out on a track and comes back into another cluster's crossbar. On the worst path the data
  travels about 1,950 um between cells for start and end points 177 um apart. Wire RC is 0.17 ns of
  it, and eight repair buffers take 4.84 ns.
* Two of the worst startpoints carry a scan hop of 430 and 200 um on their functional output (139 fF,
  about 0.65 ns of clock to output). The chain is stitched after global placement by x inside 40 um
  bands, and a band that crosses an empty stretch makes one long hop: 15 hops exceed 100 um.
* Track input to register (60 endpoints, -0.865 ns): behind every edge, not only the south. Sizing
  cannot recover these (a size-only trial left -0.748 ns).
* Slew (95 pins) and capacitance (42): the global route stage runs its last electrical repair
  before its antenna repair, whose reroutes lengthened some nets to four times their capacitance, and
  no later stage repairs them. The flow's wire model also reads 26% to 51% less capacitance per
  layer than sign-off's extraction, more than the 20% margin covers.
* Antennas (3 nets): new nets after the ECO's second round, since each round's detailed route
  reworks the whole tile and the stage kept the last database, not the best.

What the stage does
-------------------

On the routed database with the wires extracted by sign-off's rules in a separate session:
``repair_design`` with the cut cells attached, a ``buf_2`` on every scan hop over 50 um, then, with
the cut cells detached, ``repair_timing`` by sizing and pin swaps only and hold repair at 0.05 ns.
Changed cells are legalized with all other cells locked, their nets lose their wires, an incremental
global route gives them guides, and the detailed router routes them. Antenna rounds follow, keeping
the database only when the count falls.

=============================================== ==========================================
Step                                            Result
=============================================== ==========================================
Electrical repair on extracted wires            221 slew and 139 capacitance violations;
                                                119 cells resized, 146 buffers
Scan hops over 50 um                            22 buffered
Setup at ss in the flow's mode, cuts detached   -1.184 ns (TNS -87.3) before, -1.114 ns (TNS
                                                -29.8) after 511 cells were upsized; the worst
                                                is ``trk_s_i[16]`` into cluster 0
Hold at ff                                      +0.090 ns, no repair needed
Legalization                                    168 cells added, 1,620 nets to route again,
                                                largest move 50.8 um
Detailed route (six threads)                    37,993 markers at the first iteration, 5,201
                                                after ten (about 80 minutes); stopped
=============================================== ==========================================

Outcome
-------

The repair itself is cheap and cuts the register classes' TNS to about a third, but 1,620 changed
nets on a tile that routes at 77% of its capacity make the detailed router rework most of the tile,
and ten iterations took 80 minutes without nearing zero. A next attempt should keep resized cells in
place where the row has room, so that fewer nets lose their wires, and run at the route stage's ten
threads with nothing beside it. The track-input class needs a placement or RTL change (R35, R37).

Not run
-------

The stage's detailed route did not finish, so there is no routed result, no antenna round, no
sign-off and no flat timing for this trial.
