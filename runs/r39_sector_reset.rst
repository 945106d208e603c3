R39: sector with its own reset net to the tiles, on R34's final tile
=====================================================================

The sector's flow of 923a9d8 on the final database of R34 (after its two ECO
rounds), so the sector now rests on the tile that is signed off at its own
level. The only change to the sector's scripts is in placement: the four tile
reset pins get a net of their own behind the port buffer.

Reset
-----

In R38 ``rst_n`` reached ``u_tile_nw/rst_n`` through 7.5 ns of repair buffers,
since the tile pins were the far leaves of the control's reset tree (a 45-load
and a 46-load net on the way)::

    -3.0060   slack (VIOLATED)     rst_n -> u_tile_nw/rst_n   (R38, sign-off, ss)

Placement now inserts ``tile_reset_buffer`` after the port buffer and moves
the four tile pins onto its net ``tile_reset``. Repair then buffers one long
wire to four loads, and the reset input left the list of failing paths at the
clock-tree stage already.

Antenna rounds
--------------

The first route of R39 ran the route stage's two antenna rounds, which R38 had
not reached. They made things worse:

=========================== ============== ==============
Step                        Router markers Antenna nets
=========================== ============== ==============
Detailed route              0              114
Round 1 (264 nets rerouted) 28             59
Round 2 (13 nets rerouted)  48             37
=========================== ============== ==============

Every marker was a short on met4 or met5 at the south edge of ``u_tile_sw``
(x 145 to 178 um), between the supply straps or the tile's obstruction and
three nets (``net8027``, ``net8035``, ``net8177``). Each runs from a long-wire
buffer on the west side of the control strip up to a south pin of
``u_tile_sw`` and carried 20 to 33 diodes by then: antenna repair added diodes
on every round without clearing them (GRT-0243, "Unable to repair antennas on
net with diodes"), and the fresh global route of each round sent the nets
through the tile's corner. The rounds are off again (``sector_antenna_route_rounds``
is 0), and the route stage ends with the detailed route, as in R38.

Second route (R39b)
-------------------

With no rounds the detailed route ended with no marker and 114 antenna nets,
as in R38. The reset change had not taken effect, though:

    -4.059    slack (VIOLATED)     rst_n -> u_tile_nw/rst_n   (6_route, func, ss)

The buffer inserted before global placement was gone from the database.
Timing-driven global placement rebuffers the nets it finds long, and it had
rebuilt the reset net as a zig-zag tree with a 3.2 ns ``buf_16`` stage. The
rest of the list was R38's classes:

================================================ =========
Path (6_route, func, ss)                         Slack, ns
================================================ =========
``rst_n`` to ``u_tile_nw/rst_n``                 -4.059
``trk_s_i`` to ``u_tile_se``                     -0.97
golden scrub, flight stage to write-back data    -0.895
``take_reg`` to ``sweep_count``                  -0.885
hold, ff                                         +0.027
================================================ =========

The tiles' clock pins spread by 0.092 ns at ss and 0.051 ns at ff. The
sign-off run of this database was stopped, since the reset path alone would
have failed it.

Third route (R39c)
------------------

Placement now moves the tile pins after the last placement step (3ed042a).
The clock-tree database showed one net from ``tile_reset_buffer`` (a
``buf_12`` beside the port buffer) to all four tile pins, and the reset input
was no longer among the failing paths. At global route the worst path was the
flow-mode artifact of R39 (``scan_en`` to ``trk_n_o[13]``, -4.475 ns, TNS
-287 ns), which exists only because the flow leaves ``scan_en`` free; the
sign-off modes hold it by case analysis. Hold was +0.056 ns and the tiles'
clock pins spread by 0.073 ns at ss and 0.045 ns at ff.

The machine that ran R39c was replaced while its detailed route ran, and its
databases were lost. Its routed result and sign-off were not seen. The change
is carried into the rebuild from an empty build folder (R41).
