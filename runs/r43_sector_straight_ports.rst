R43: the sector with straight tile ports and the clean stage
============================================================

The sector of R42's flow with two later changes, on R42's final tile views
(the tile's databases and views are R42's, unchanged): the ports that only
face a tile pin lose the port buffer placed before global placement (654fcfc),
and the clean stage routes the route stage's markers first and bounds each of
its routes at 20 iterations (233e85c). Four threads; place to route
01:53-02:29, clean stage 02:43-03:02. Whole sign-off run (``signoff run
signoff/sector.toml -j 6``, not recorded in ``runs/signoff.csv``) on this
database.

The route stage's log was overwritten at 02:42 by a make that restarted the
route stage after a shared file of Tcl procedures changed; that run was stopped at once
and wrote no database (the new procedure moved to ``flow/legalize.tcl`` so that no
tile stage reads it). The global-route figures below were read from the log
before that.

Flow figures
------------

=================================== =========================================
Step                                Result
=================================== =========================================
Global route (flow mode, ss / ff)   no overflow; setup -1.114 ns (TNS -22.8),
                                    hold +0.045 ns
Detailed route                      0 markers, 150 antenna nets
Clean stage, antenna round 1        1,040 diodes; 24 antenna nets, 0 markers
Clean stage, antenna round 2        350 diodes; 19 antenna nets, 0 markers
Routed, func, extracted (flow)      setup -0.848 ns (TNS -46.7), hold +0.013 ns
Routed, shift, extracted (flow)     setup +11.274 ns, hold +0.013 ns
Tile clock pins, routed             3.386 / 3.856 / 3.679 / 3.723 ns (sw, se,
                                    nw, ne) at ss, spread 0.469 ns; 0.168 ns
                                    at ff
=================================== =========================================

The north-edge class of R41 and R42 (-3.73 ns on ``trk_n_i[18]``) is gone,
and the route stage left no marker, so the clean stage had only antenna
rounds to run.

Whole sign-off run
------------------

SIGNOFF FAIL at the sector level. Open or failed:

* antenna: 19 nets; worst ``ahb_hwdata[7]`` on met4 at ``input43/A``, ratio
  4052 (partial met4 ratio 758). The port's buffer stood at (722, 647) um,
  647 um from its port on the south edge, so the port's own net crossed the
  control strip on met4 into one gate, and no diode was placed on it.
* electrical: 1 slew pin (``wire7185/A``, 1.811 ns; R42's flow report had
  256), and **port_buffers: 193 outputs meet a tile pin with no buffer or pad
  between**. 654fcfc took out the buffers of 441 ports; the 248 inputs got one
  back from ``buffer_bare_inputs`` at once, the 193 outputs did not. The
  specification's sign-off wants a buffer at every port that switches.
* slack: setup -0.891 ns, ``u_tile_se/trk_w_o[19]`` to
  ``u_tile_sw/trk_e_i[19]`` (334 of 5,713 endpoints); output setup -0.303 ns
  to ``ahb_hrdata[11]`` (4 of 281). Hold passes.

The other checks that ran passed, drc and lvs included.

Cause of the clock spread
-------------------------

The route stage balances the clock branches on the first global route
(``balance_on_global_routes``), then repairs and legalizes three times with
incremental global routes. A scratch copy of the stage with the guides' length
of each clock net printed after every step showed the legs unchanged through
the balance and the first two repairs, and then, after the antenna and last
repair step:

=============================== ============= ============ ===========
Net                             Guide length  Pins' span   Driver moved
=============================== ============= ============ ===========
``clk_u_tile_se_0``             2,608 um      116 um       10.9 um up
``clk_north``                   2,335 um      647 um       10.9 um up
=============================== ============= ============ ===========

Legalization after the repairs had moved 11 of the 35 branch cells, among them
the two branch heads in the 19 um channel between the south tiles, up the
channel above the tiles' south edge. The incremental route then took both legs
around ``u_tile_se``, after the balance. The routed legs followed these guides
(``clk_u_tile_se_0``: 2,480 um of wire).

Fix (a125928): the clock tree's cells are FIRM from the balance on, so that
legalization moves other cells around them. In the same scratch copy the legs
kept their length through every step, and the global route read -1.001 ns
(TNS -36.7), hold +0.052 ns.

Port buffers
------------

The two port-buffer findings were taken up in R44 to R46
(``r44_sector_clock_and_ports.rst``).

The clean stage on R42's shorts
-------------------------------

The new clean stage was also run on a copy of R42's routed database, whose
route stage had left five met5 shorts on two nets above ``u_tile_sw``'s
south-west corner. Both nets run from a wire buffer in the control strip to a
south pin of ``u_tile_sw`` and had 22 and 11 diodes from the route stage's
antenna rounds, spread up to 100 um up the west channel. Routed again on their
own guides, they left 13 markers; with the 135 nets within 10 um, 48; the first
antenna round then reached 437 markers at its 20th iteration, and the trial was
stopped. Rerouting on the old guides does not mend such a net; R43's route did
not make one.
