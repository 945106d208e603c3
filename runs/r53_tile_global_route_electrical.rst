R53: the tile's electrical repair moved before detailed routing, judged at global route
======================================================================================

R49 and R51 showed that the routed tile cannot absorb an ECO. This trial moved the two fixes that
the ECO carried into the global route stage, on R42's clock-tree database in the separate work
tree (branch ``tile-eco-trial``), four threads, ``make tile-global`` only:

* a ``buf_2`` beside the register on every scan hop over 50 um, before the first global route (the
  incremental router crashed in ``addDirtyNet`` on nets made outside it when the buffers went in
  later);
* a last ``repair_design`` after the antenna repair, at 45% slew and capacitance margins against the
  26 to 51% by which the flow's wire model reads under sign-off's extraction (R49). The placement
  estimate runs first, since the antenna repair's changed nets otherwise stop the repair (EST-0104).

================================== ================== ==================================
Figure at global route             R42                R53
================================== ================== ==================================
Scan hops buffered                 --                 22
Usage, overflow (first route)      76.07%, 0          76.43%, 0
Setup at ss after electrical       -1.183 (TNS -57.5) -1.158 (TNS -55.4)
repair, cuts detached
Setup at ss after timing repair    -0.894 (TNS -22.9) -1.017 (TNS -29.5)
Hold at ff after repair            +0.106             +0.115
Last electrical repair             --                 1,043 slew and 339 capacitance
                                                      pins at 45%; 713 cells resized,
                                                      489 buffers
Incremental route after it         --                 congested (GRT-0115)
Antenna nets at the stage's end    0                  46
Cell area over the core            49%                51%
================================== ================== ==================================

Times are in ns.

Outcome
-------

Not kept. At 45% the last repair reads a thousand pins over, and its buffers take the tile to 51%
(over the outline goal's 48 +/- 2), congest the incremental route and undo the antenna repair (46
nets). A margin is the wrong tool for a wire model that is off by a layer-dependent factor: the next
step is to set the flow's layer resistance and capacitance from sign-off's extraction rules, so that
the repairs see the wires as sign-off does, and to keep the margins at 20%. The scan-hop buffers
cost 0.4 points of usage at global route, and setup after repair came out 0.12 ns worse than R42's
on the same placement, on the same worst path (``trk_s_i[16]`` into element 5 of cluster 0), which
no hop buffer touches; the cause of the difference was not traced, and the buffers were not judged
on their own.

Not run: detailed routing, sign-off.
