R06: sector placement on the restructured tile
==============================================

Commit d96b3d2, ``make tile-views sector-place sector-reports sector-check`` after R05. The
tile grew to 627.44 x 628.32 um, so the pitch is 646.76 x 647.36 um
(703 x 0.92 and 238 x 2.72) and the sector 1305.48 x 2700.96 um. All 75
floorplan checks pass, with channels of 19.32 and 19.04 um.

Reports at ss and ff (ideal clock, placement parasitics)::

    stage 4_place, mode func, corner ss_100C_1v60
    worst slack max: 0.151 ns
    stage 4_place, mode shift, corner ss_100C_1v60
    worst slack max: 12.626 ns
    stage 4_place, mode func, corner ff_n40C_1v95
    worst slack min: 0.145 ns

=============================== ============= =============
Figure                          R04           R06
=============================== ============= =============
sector die (um)                 1281.6 x 2679 1305.5 x 2701
WNS func ss (ns)                -2.33         +0.15
WNS shift ss (ns)               +12.14        +12.63
hold ff (ns)                    +0.16         +0.15
=============================== ============= =============

The sector meets setup and hold at placement in both modes, on the tile's
placed views. The figure rests on the tile's timing views, which carry no
parasitics of the routed tile yet, and on the SRAMs' typical-only models, so it
is an estimate until flat timing with extracted parasitics runs.
