R40: electrical and setup repair in the tile's ECO stage (stopped in routing)
==============================================================================

A trial of a wider ECO stage on a copy of R34's routed database (branch
``tile-eco3``, ce8f0ba and d66463a). It was not merged, since a new tile
database would have needed the sector routed again on its views, and its
detailed route did not end in the time that allowed.

What the stage does
-------------------

* ``flow/tile/extract.tcl`` writes the SPEF of ``6_route.odb`` at ss and ff in a
  session of its own, and the ECO reads it with the SDC.
* The driver of every pin over its capacitance limit, or within 10% of its slew
  limit, is sized up, over up to four rounds. Sizing keeps the net and its
  extracted parasitics. 34 track cut cells went up (29 to buf_4, 4 to buf_6, 1
  to buf_8) and keep their names, 83 cells in all.
* Setup repair sizes cells only, with the loop cuts detached, and hold repair
  follows with the flow's margin of 0.1 ns.
* The 26 drivers that have no larger size (17 of them configuration latches)
  each get a buf_4 behind them.
* Unchanged cells are locked for legalization, and only the nets whose pins
  changed or moved lose their wires (96 nets; 410 to route with the new ones).

Figures in the ECO's session
----------------------------

These come from the stage's own timing on the routed wires, not from sign-off,
and the new nets were still timed on their old parasitics.

=========================== ========================= ==========================
Figure                      Routed (R34)              After repair, before route
=========================== ========================= ==========================
Capacitance pins            41 (sign-off: 42)         0
Slew pins                   103 (sign-off: 95)        0
Setup at ss, func           -1.073 ns, cuts attached  -0.982 ns, cuts detached
Hold at ff                  +0.069 ns                 +0.103 ns
Utilization                 49.67%                    about 49.80%
Cells added                 --                        37 (26 buffers, 11 hold)
=========================== ========================= ==========================

What failed
-----------

* ``repair_design`` on the routed tile buffered 146 nets and added 0.8% of area,
  which the 50% outline bound does not allow, so the stage sizes drivers itself.
* ``-max_utilization`` does not bound sizing in setup repair. Repair of every
  failing endpoint sized 240 to 300 cells and passed 50%, so repair stops at the
  worst endpoint.
* ``repair_timing`` stopped in the global router (``addDirtyNet``) on the routed
  database until a full global route was run first.
* The detailed route started over on the whole tile, as every round after the
  first route does, and was at its 13th iteration with 985 markers after 77
  minutes when it stopped. No antenna figure, sign-off run, equivalence check or
  outline check was made on its result.
