R04: sector placement on the placed tile's views
================================================

Commit a500f58 (views.tcl as in 374b7ef), ``make tile-views sector-place sector-reports
sector-check``. The tile's abstract and its three timing views come from the
R03 placement, each corner in a session of its own, with the loop cuts
detached so that the views carry no arc from a track input to a track output.

The floorplan check passes all 75 items: the four tiles in R0 on the
0.92 x 2.72 um grid, channels of 19.32 and 19.04 um, corridors of 110.4 um,
the five SRAMs with port 0 toward the logic band and 19.8 to 21.8 um clear on
their far faces, every sector pin on the side and track of the tile pin it
continues, and four closed chains of 599 scan flops in the sector control.

Reports at ss and ff (ideal clock, placement parasitics)::

    stage 4_place, mode func, corner ss_100C_1v60
    worst slack max: -2.331 ns
    total negative slack max: -317.530 ns
    Startpoint: trk_s_i[1] (input port clocked by clk)
    Endpoint: u_tile_sw (rising edge-triggered flip-flop clocked by clk)
    stage 4_place, mode shift, corner ss_100C_1v60
    worst slack max: 12.140 ns
    stage 4_place, mode func, corner ff_n40C_1v95
    worst slack min: 0.164 ns

=================================== ========================
Figure                              R04
=================================== ========================
die                                 1281.56 x 2679.20 um
placed instances                    25,510 with 9 macros
WNS / TNS func ss                   -2.33 / -317.5 ns
WNS shift ss                        +12.14 ns
hold ff (func, shift)               +0.164 ns
=================================== ========================

Every failing path in the report ends in a south tile: it is the tile's
track-input path seen through the tile's view, with the sector's real corridor
wire instead of the tile budget's 1.2 ns. The sector control's own paths were
not listed among the ten worst and were not looked at separately in this run.

The placement picture shows the control logic packed between the SRAM columns,
across corridor B, rather than spread through the logic band. That is left for
the first full pass, together with clock trees, routing and the whole sign-off.
