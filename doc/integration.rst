Integration notes
=================

The sector is a hard block of 1281.56 x 2679.20 um with one clock, ``clk``, and
one synchronous reset, ``rst_n``. The die carries 48 of them in columns, each
column fed from below by its column controller. These notes give what the die
must provide around a sector. Port timing and behaviour are in the Interface
specification.

Placement in the die
--------------------

* Sectors are placed in R0 and do not abut. A channel between sector rows
  carries AHB-Lite, ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and
  ``scan_out`` to the south edge of the sector above it.
* ``fb_out_*`` and ``trk_n_*`` on the north edge sit at the same x as
  ``fb_in_*`` and ``trk_s_*`` on the south edge, on the same layer and track,
  so the pins of two sectors in a column face each other straight across the
  channel. ``trk_e_*`` and ``trk_w_*`` face each other the same way across the
  channel between columns.
* We plan the channel between rows at 59.84 um (22 rows) and the one between
  columns at 60.72 um (66 met4 pitches), so that the sector pitch stays on the
  0.92 x 2.72 um grid and every facing pin lands on a track. A round 60 um
  would put the next sector's pins off the grid. The channel between rows holds
  about 105 wires per sector (AHB-Lite 86, clock, reset and 17 scan wires) on
  met3 and met5, while the facing track and frame-bus pins cross it on met2
  and met4. A straight crossing adds about 10 ps, which the sectors' 40% budgets
  absorb. The alignment report (``make check-alignment``) checks every facing
  pair across both channels.

Timing at the ports
-------------------

* Frame bus and tracks: each sector takes 60% of the period inside and leaves
  40% outside on each side. A sector-to-sector path therefore closes at die
  level with both sectors' actual delays and the channel wire, not with the two
  budgets added, which exceed the period. The flat timing of a sector reports
  the actual figures to use.
* AHB-Lite, reset and scan: 50% outside, from the controller at the foot of the
  column. The wire from the controller up the column to a sector and the
  controller's own clock-to-output must fit 6.67 ns at ss, so sectors high in
  a column need repeaters on that route.
* The frame bus crosses a sector in exactly three cycles, so the column
  controller can count a fixed delay per sector.
* ``clk`` must reach every sector with a skew that the die's own budget
  allows. The sector's insertion delay is reported with its clock tree.

Reset and loading
-----------------

* Hold ``rst_n`` low for at least four cycles.
* The column controller holds its stream while any sector of the column is in
  reset, and resends the frames of beats sent in the two cycles before a reset
  began.
* Set the RUN bits of a sector only after all its frames are loaded.

Power
-----

The sector grid is met4 and met5. The die mesh must continue at the
sector-edge ends of the met5 straps, where the sector is fed. The sector grid
takes 2% of static drop per rail and each tile 1%, so the die must deliver the
supply at those points within its own share of the 3% budget.

Scan
----

Eight chains: chains 0 to 3 run through tiles 0 to 3 and chains 4 to 7 through
the sector control. ``scan_en`` high forces every track output low and holds
every SRAM select and configuration write off.
