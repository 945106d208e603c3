R08: tile global route overflows on met1 to met4
================================================

Commit 006a58d with the settings of 5cc3a2e, ``make tile-route`` (``flow/tile/route.tcl``) on the R07 database, and trials on
the density-0.50 placement.

The tile does not route on met1 to met4 at its present size. With the layer
adjustments of 0.6, 0.45, 0.2 and 0.15 global route never converged::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    total overflow 53,485, demand 233,200 of 199,197 (117%), 3 iterations

================================== ======================= ===========
Trial                              Overflow                 Time
================================== ======================= ===========
planned adjustments, 3 iterations  53,485 (demand 117%)     4 min
adjustments 0.35/0.25/0.1/0.05     15,209 (demand 89%)      28 s
same, 60 iterations                19,577 (demand 97.7%)    5.6 min
forced detailed route, first pass  130,793 DRC (108,616     46 min
                                   shorts)
================================== ======================= ===========

More iterations made the overflow worse, because the detours add demand. A
first antenna repair on the lowered-adjustment route found 754 violations.

Where the wire goes (placement wirelength at the clock tree, 1.27 m in all):
buffered repair nets 46%, configuration bits 12%, switch box 9%, track ports
8%, clock 5%, crossbar 4%.

Diagnosis. The tile is wire-limited on four metal layers at 47% utilization.
Each configuration bit runs from its latch to the logic it sets, each track
input fans out to about twenty crossbar inputs over the whole core, and write
data and readback cross every frame. Cells on a 0.56 placement density also
packed into three quarters of the core.

What follows: placement regions per cluster that keep each cluster's latches,
crossbar and elements together, a lower placement density, and if that is not
enough, a larger tile. That is the first work of the next pass. No routed
database, GDS or whole sign-off run of the tile exists yet.
