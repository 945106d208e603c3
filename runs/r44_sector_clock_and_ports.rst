R44 to R46: the sector's clock legs and port buffers
=====================================================

Three sector runs on R42's final tile views (tile databases and views
unchanged), four threads each, after R43 (``r43_sector_straight_ports.rst``).
R44 ran in the main build folder, R45 and R46 in a second worktree of the same
commits with a build folder of its own that reads the same tile.

R44: clock cells fixed through the repairs (a125928)
----------------------------------------------------

The placement of R43 (the same ``4_place.odb`` and ``5_cts.odb``), and a route
stage that fixes the clock tree's cells in place around the balance on global
routes. Route 03:11-03:49, clean stage 04:14.

=================================== =========================================
Step                                Result
=================================== =========================================
Global route (flow mode)            no overflow; setup -1.001 ns (TNS -36.7),
                                    hold +0.052 ns
Detailed route                      0 markers, 137 antenna nets
Clean stage, antenna rounds 1, 2    993 and 369 diodes; 29, then 15 antenna
                                    nets; 0 markers
Routed, func, extracted (flow,      setup -1.113 ns (TNS -60.0), hold -0.004 ns
before the clean stage)             at ff
Tile clock pins, routed             3.320 / 3.191 / 3.300 / 3.289 ns (sw, se,
                                    nw, ne) at ss, spread 0.130 ns (R43:
                                    0.469); 0.076 ns at ff (R43: 0.168)
=================================== =========================================

The finish stage and the GDS of R44 were run from their scripts by hand
(``flow/sector/finish.tcl`` and the make recipe's KLayout command), since make
had meanwhile begun to redo the placement for R46's commit in the same folder;
that make was stopped during the clock tree stage and wrote only
``4_place.odb``.

Whole sign-off run of R44 (not recorded): SIGNOFF FAIL at the sector level
only on ``record`` (the figures differ from the recorded R41 ones); open:

* antenna: 15 nets (worst ``net5052`` on met2, ratio 487.7).
* electrical: slew and capacitance pass; port_buffers still lists the 193
  outputs that a tile drives.
* slack: setup -1.130 ns from the golden scrub's flight register to
  ``golden_wdata[3]`` (259 of 5,713 endpoints); output setup -0.148 ns to
  ``ahb_hrdata[15]``; hold -0.008 ns at ff, ``fb_in_addr[5]`` to
  ``fb_stage_addr[5]_reg``, the only hold miss.
* levels: the tile's whole run is OPEN.

R45: every port buffer at its port (aff1ec9)
--------------------------------------------

The 193 outputs that a tile drives got a buffer after global placement, at
their port, and every port buffer moved to its port (580 buffers). The ring
above ``u_tile_nw``'s north pin band then held 94 buffers instead of 24, and
the first global route took north-edge nets around the tile again: setup
-2.490 ns (TNS -48.6) at global route, ``trk_n_i[20]`` to ``u_tile_nw`` through
seven wire buffers. The run was stopped in detailed routing.

R46: only the buffers of ports that face no tile move (e0b7815, 17b939f)
------------------------------------------------------------------------

The tile-driven outputs stay without a buffer, and the 170 buffers of ports
that face no tile (AHB, frame bus, reset and scan ports) move to their ports.
The first route stage stopped on a pad that the balance had sized up while it
was already fixed (DPL-0033 beside ``u_tile_se``); the cells are now fixed only
after the balance (17b939f).
