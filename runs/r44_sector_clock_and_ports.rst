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

Route 04:26-05:13 and clean stage to 05:40, in the second worktree; the
sector's build folder was then copied into the main one, where every stage's
signature matched the committed files.

=================================== =========================================
Step                                Result
=================================== =========================================
Placement                           170 port buffers moved to their ports
Global route (flow mode)            no overflow; setup -1.194 ns (TNS -40.0),
                                    hold +0.057 ns; tile pins 0.027 ns apart
                                    after the balance
Detailed route                      0 markers, 126 antenna nets
Clean stage, antenna rounds 1, 2    974 and 372 diodes; 32, then 15 antenna
                                    nets; 0 markers
Routed, func, extracted (flow,      setup -1.359 ns (TNS -52.0), hold +0.019 ns
before the clean stage)             at ff
Tile clock pins, routed             3.271 / 3.105 / 3.175 / 3.153 ns (sw, se,
                                    nw, ne) at ss, spread 0.166 ns; 0.078 ns
                                    at ff
=================================== =========================================

Whole sign-off run (``make sector-signoff``, recorded): **SIGNOFF OPEN**, 26
checks passed, LVS and DRC among them, IR drop 0.133% (VDD) and 0.135% (VSS)
at 78.6 mW. Open: antenna (15 nets,
worst ``east_cfg_wdata[16]`` into ``u_tile_se`` at a ratio of 1825),
electrical (the 193 tile-driven outputs; 1 slew pin, ``wire7192/A`` at 2.55 ns;
1 capacitance pin, the golden SRAM's ``dout0[11]`` at 29.8 fF against 27.6 fF),
slack (setup -1.378 ns from the golden scrub's flight register to
``golden_wdata[68]``, 249 of 5,713 endpoints; output setup -0.113 ns to
``ahb_hrdata[15]``, 4 of 281; hold +0.018 ns at ff and +0.225 ns at ss) and
levels. A first start of this run stopped on LVS: the tile's GDS had been
streamed again by the second worktree, with new time stamps, so the tile's
sign-off report no longer named it. The tile's GDS is now written without time
stamps (27f84a3), the tile's whole run was made again on the same database,
and then the sector's.

Own checks on the final databases (``make -k checks``): alignment (687 pairs
at zero offset), outline (channels 19.32 and 19.04 um, tile 49.7%), scan
shift (four chains of 371 flops through the tiles, four of 595), scan inputs,
loop cuts (150 cut cells), three-copy count and four-state reset pass. Flat
timing, func, with both levels' extracted parasitics:

========================================== ========= =======================
Figure                                     Flat      Tile alone
========================================== ========= =======================
Setup at ss (south track input into        -1.520 ns ``trk_s_i`` -1.019 ns
``u_tile_se``), TNS -375.8 ns
Hold at ss / ff                            +0.304 /  --
                                           +0.048 ns
Track hop sw to se                         -0.996 ns ``trk_e_o`` -0.873,
                                                     ``trk_w_i`` -0.313
Track hop se to sw                         -0.637 ns ``trk_w_o`` -0.586,
                                                     ``trk_e_i`` -0.717
Track hop sw to nw                         -1.077 ns ``trk_n_o`` -0.483,
                                                     ``trk_s_i`` -1.019
Track hop nw to sw                         -0.539 ns ``trk_s_o`` -0.567,
                                                     ``trk_n_i`` -0.467
Lane hops (frame bus, configuration,       +7.45 to  --
readback)                                  +9.43 ns
Tiles' mean register arrival, spread       0.154 ns  ``u_tile_se`` early,
at ss / ff                                 / 0.078   ``u_tile_sw`` late
========================================== ========= =======================

The release bars on the same database (``signoff run signoff/sector.toml
--release``): SIGNOFF FAIL, 27 checks passed; failed antenna, slack,
electrical and levels.
