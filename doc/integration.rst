Integration notes
=================

The sector is a hard block with one clock, ``clk``, and one synchronous reset,
``rst_n``. Its outline is the size given in its abstract, 1323.88 x 2730.88 um
in run R52, whose figures these notes give where no other run is named. The die carries 48 of them in columns, each column fed from below
by its column controller. These notes give what the die must provide around a
sector and what the hand-off views contain. Port timing and behaviour are in
the Interface specification.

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
  and met4. A straight crossing adds about 10 ps.
* The alignment report (``make check-alignment``) checks every facing pair
  across both channels: N against S for ``trk_n_*`` and ``fb_out_*``, and E
  against W for the tracks, each pair on one layer, at zero offset and on a
  track, and the sector pitch with both die channels on the grid. The same
  report covers the pairs between the four tiles inside the sector.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final databases
into ``build/handoff/tile`` and ``build/handoff/sector``. Nothing in these
folders is edited by hand, and every file comes from a committed script.

=============================== ===============================================
File (LEVEL is tile or sector)  Content
=============================== ===============================================
``LEVEL.gds``                   final layout; the sector's has the tile's own
                                layout merged in, and streaming stops on any
                                cell without layout
``LEVEL.lef``                   abstract with pins, supply pins and antenna
                                values; the block is obstructed on every layer
                                it uses
``LEVEL_CORNER.lib``            timing model at ``ss_100C_1v60``,
                                ``tt_025C_1v80`` and ``ff_n40C_1v95``
``LEVEL_CORNER.spef``           parasitics extracted with the kit's rules of
                                the corner (max, nominal, min)
``LEVEL.v``, ``LEVEL_pg.v``     final netlist without and with supply pins
``LEVEL_func.sdc``,             constraints of each mode as the timer reads
``LEVEL_shift.sdc``             them
``LEVEL_pins.txt``              pin order (pin, side, layer, track, offset)
``tile_segments_CORNER.txt``    fabric segment delays
``sector_clock_CORNER.txt``     clock arrival at the sector's registers and
                                tiles
``sector_budgets.txt``          sector to sector budgets at the pins
=============================== ===============================================

* The supply pins are the tile's met4 straps and the sector's met5 straps. The
  sector's met1 rails are left out of its supply pins, since the die mesh
  joins only the met5 straps.
* The sector's rows reach its north and south edges, so the supply rails of
  the outer rows and the vias up to the met4 straps on them stand up to
  0.24 um past the outline (met1 to met4). The sector's obstructions cover
  them, and the die must keep its own wires that far away.
* Every input carries an antenna gate area of 0.06 um2 and every output the
  diffusion area of the cell that drives it inside the block (for a sector
  track output, the tile's own driver).
* Each timing model is written in an OpenROAD session of its own, one corner
  per session. With several corners loaded, the fast model would take the
  slow corner's clock-to-output delays and hide hold misses.
* The models are written in shift mode, so they carry the scan arcs, among
  them ``scan_en`` to every track output. In functional mode the die holds
  ``scan_en`` at 0 by case analysis, which removes them.
* The tile's models are written with the loop cut cells' outputs detached
  (``flow/loops.tcl``), so no tile model has an arc from a track input to a
  track output. A sector on these models has no combinational loop, and the
  sector's own model session stops if it finds one.
* The models are written without a driving cell on the inputs, because
  ``write_timing_model`` would add the clock port's driver to every arc.
* The SDC files are written by the timer from the committed constraints
  (``constraints/LEVEL.sdc`` with ``SIGNOFF_MODE`` set), with the three
  corners' parasitics loaded. The port budgets then stand as plain delays with
  a ``-reference_pin`` on the register nearest the mean clock arrival at every
  corner, and the files need none of the helpers that the committed SDC
  sources.
* ``scripts/pin_order.py`` writes the pin order from the final database and
  compares it with the level's LEF. ``make`` stops on any difference in a pin's
  direction, side, layer, track or offset, or in the outline or supply pins,
  so a pin order in the folder always matches its abstract.

Tile port budgets
-----------------

One tile layout serves all four positions, so each tile port group has one
budget, which the worst position and neighbour set. A budget is the part of
the period spent outside the tile, counted from the mean clock arrival at the
tile's registers, and the tile is closed against it (``constraints/tile.sdc``,
``signoff/tile.toml``). The floorplan notes derive the terms:

* ring 0.3 ns (port buffer and wire across the sector's ring),
* corridor 1.2 ns (port buffer, repeater and wire from the sector's south
  pins up a corridor),
* south pins to north tiles 1.5 ns (through the corridor and the channels),
* hop, where the budgets of a tile's output and of the facing tile's input
  must add up to at least T - 0.4 + 0.05 + 0.1 + 0.2 ns. Both tiles' own
  parts, the channel wire (0.05 ns), the skew between tiles (0.1 ns) and the
  unshared clock paths (0.2 ns) then fit one period with its 0.4 ns of
  uncertainty. That is 13.283 ns at T = 13.333 ns and 49.95 ns in shift mode
  (T = 50 ns).

Inputs take all the time that their sector edge allows, since a track input
through the crossbar, a LUT and the carry chain is the tile's critical path.
Each output then takes what its facing input leaves at the hop.

============================= ===== ======== ======== ============================ ==========================
Port group                    Dir   Func     Shift    Bound by                     Derivation
============================= ===== ======== ======== ============================ ==========================
``trk_s_i``                   in    6.533    21.2     south tiles at the sector's  0.4T + corridor
                                                      south pins
``trk_n_i``                   in    5.633    20.3     north tiles at the north     0.4T + ring
                                                      edge
``trk_e_i``                   in    5.633    20.3     east tiles at the east edge  0.4T + ring
``trk_w_i``                   in    5.633    20.3     west tiles at the west edge  0.4T + ring
``trk_n_o``                   out   6.750    28.75    south tile to the north      hop - ``trk_s_i``
                                                      tile above it
``trk_s_o``                   out   7.650    29.65    north tile to the south      hop - ``trk_n_i``
                                                      tile below it
``trk_e_o``                   out   7.650    29.65    west tile to the east tile   hop - ``trk_w_i``
``trk_w_o``                   out   7.650    29.65    east tile to the west tile   hop - ``trk_e_i``
``fb_in``, ``cfg_in``,        in    6.642    24.975   lane hop between the two     hop / 2
``rdbk_in``                                           tiles of a column
``fb_out``, ``cfg_out``,      out   6.642    24.975   lane hop between the two     hop / 2
``rdbk_own``, ``rdbk_pass``                           tiles of a column
``rst_n``, ``scan_in``        in    8.167    26.5     north tiles, farthest from   0.5T + south pins to
                                                      the south pins               north tiles
``scan_en``                   in    8.167    11.5     north tiles                  0.5T + 1.5, in shift
                                                                                   0.2T + 1.5
``scan_out``                  out   8.167    26.5     north tiles                  0.5T + 1.5
============================= ===== ======== ======== ============================ ==========================

Budgets are in ns. At a sector edge a track input takes the sector's 40% and
the wire from the sector pin to the tile pin. The same input at a hop takes the
same figure, and its facing output takes the rest of the hop. An output's own
sector edge (``trk_s_o`` 6.533 ns, the others 5.633 ns) always asks for less
than its hop. The lanes are registered at both ends, so the hop is split
evenly, and the frame bus at the north edge (0.4T + ring) fits within that
half.

For hold, every track and lane input carries a minimum delay of -0.2 ns (the
skew between tiles and the clock variation at ff), so the tile's own input
paths cover a hop. Outputs and the reset and scan inputs have a minimum delay
of 0.

Timing at the ports
-------------------

* Frame bus and tracks: each sector takes 60% of the period inside and leaves
  40% outside on each side. The two budgets of a sector-to-sector path add up
  to more than the period, so the die closes those paths with both sectors'
  actual delays and the channel wire (see below).
* AHB-Lite, reset and scan: 50% outside, from the controller at the foot of the
  column. The wire from the controller up the column to a sector and the
  controller's own clock-to-output must fit 6.67 ns at ss, so sectors high in
  a column need repeaters on that route.
* Every input is timed with a ``sky130_fd_sc_hd__buf_4`` driving it and every
  output with 10 fF of load.
* 193 outputs are driven straight from a tile pin, with no sector buffer
  between: ``trk_n_o``, ``trk_e_o`` and ``trk_w_o`` (48 each) and the 49
  ``fb_out_*`` bits from ``u_tile_nw``. Each is driven inside the tile by the
  tile's own port buffer across the sector's ring (about 16 um), and its
  timing in the sector's views includes that wire. Sign-off lists them as
  ports without a buffer (an open item): a sector buffer at each crowded the
  ring above ``u_tile_nw``'s north pin band (run R45). The present floorplan
  gives each of them a sector buffer in a staircase in the taller north ring.

Sector to sector
----------------

Two sectors meet at the frame bus (north to south) and at the tracks (on all
four edges). Each such path is one sector's output, the die wire across the
channel and the neighbour's input, within one period. The sector's own
constraints give each side 40%, which together exceed what the period leaves,
so the die must close these paths with the sectors' actual delays.
``scripts/sector_budgets.py`` reads them from the sector's timing views and
``make handoff`` writes them to ``sector_budgets.txt``. All figures are counted
from the sector's ``clk`` pin, for 10 fF on each output.

========================= ========== ========== ========== ========== ==========
Output to input           Output ss  Setup ss   Left ss    Early ff   Hold
                                                                      margin ff
========================= ========== ========== ========== ========== ==========
``trk_n_o`` to            12.141     2.315      -1.524     3.606      2.797
``trk_s_i``
``trk_s_o`` to            12.311     1.609      -0.988     3.619      2.357
``trk_n_i``
``trk_e_o`` to            11.665     1.553      -0.286     3.411      2.226
``trk_w_i``
``trk_w_o`` to            11.376     2.018      -0.462     3.365      2.169
``trk_e_i``
``fb_out_data`` to        8.256      -4.059     8.736      2.539      0.764
``fb_in_data``
``fb_out_addr`` to        7.060      -2.295     8.168      2.549      0.789
``fb_in_addr``
``fb_out_valid`` to       6.984      -2.891     8.840      2.552      0.976
``fb_in_valid``
========================= ========== ========== ========== ========== ==========

The figures come from the R52 sector with the R42 tile (``make handoff`` on
those databases). Left is
the period less 0.4 ns of uncertainty, the latest output and the largest setup
of the facing input. It is what remains for the die wire and the clock skew
between the two sectors. The hold margin (the output arc at ff, less the
largest hold and 50 ps) must cover the skew the other way. A view has one
delay table for each arc, taken from the latest path, so this margin is an
upper bound until flat timing confirms it.

* The frame bus leaves 8.2 to 8.8 ns for the die at ss, and its hold margin at
  ff is 0.76 to 0.98 ns.
* No track group closes between sectors: east to west misses by 0.29 ns, west to
  east by 0.46 ns, south to north by 0.99 ns and north to south by 1.52 ns,
  because their latest arcs are the tiles' own register-to-track paths, which
  miss inside the tile as well (tile setup -0.87 ns at its track outputs). With
  the tiles' clocks balanced (see Clock) the east-to-west and south-to-north
  groups are 0.44 and 0.33 ns better than in R48.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-vs-flat`` times the sector on the tile's Liberty views beside the
last flat timing run (``make check-flat-timing``), group by group for the
sector ports and the tile pins at ss and ff in both modes. It takes out the
shift of the port budgets' reference first, since flat timing counts the
tiles' registers in the mean clock arrival and the views do not. On the R46
sector with the R42 tile (``build/checks/flat/final/views_vs_flat_MODE.txt``):

* Setup into a tile's track inputs reads 0.38 to 0.53 ns better on the views at
  ss (net of the reference shift), and 0.13 to 0.16 ns better at ff. The views'
  setup arcs are single values that do not follow the slew at the pin, which is
  slow after a hop wire.
* Hold out of a tile's track outputs reads 1.7 to 2.2 ns better at ss and 0.59
  to 0.79 ns better at ff, because each output arc has one table, taken from
  the latest path.
* The lanes (frame bus, readback) read up to 0.21 ns better; hold on the tile's
  ``fb_out`` and ``rdbk_own`` reads up to 0.065 ns worse. Paths that stay in
  the control come out equal.

The sector's own views are written the same way. Views are therefore no
sign-off for hold at the tracks at either level, and hold across a tile or
sector edge is judged on flat timing.

Frame bus
---------

The frame bus crosses a sector in exactly three cycles, from ``fb_in_*`` at the
south pins to ``fb_out_*`` at the north pins, whatever the beat holds. The
column controller counts three cycles per sector. The testbench's workload run
measures the three cycles at the sector pins.

Clock
-----

``clk`` enters at the south edge and must reach every sector with a skew that
the die's own budget allows. The sector's tree balances the tile clock pins
against the control registers, using the tile's insertion delay from its own
timing view. The figures below are the clock arrival after the sector's
``clk`` pin, from ``sector_clock_CORNER.txt``, which the sector's model
session writes with the routed tree and its extracted parasitics.

================================= =========== =========== ===========
Arrival after ``clk`` (ns)        ss          tt          ff
================================= =========== =========== ===========
Control registers, mean           5.436       3.028       2.008
Control registers, earliest       5.256       2.928       1.944
Control registers, latest         6.018       3.362       2.214
Tile registers, earliest tile     5.479       3.062       2.027
Tile registers, latest tile       5.526       3.083       2.050
Tile insertion (pin to registers) 2.335       1.299       0.861
================================= =========== =========== ===========

The figures come from the R52 sector with the R42 tile. A tile's figure is its
clock pin's arrival plus the tile's mean insertion delay. The tiles lie within
0.047 ns of each other at ss, 0.021 ns at tt and 0.023 ns at ff, inside the
0.1 ns between tiles that the tiles' port budgets assume. Flat timing (``make
check-flat-timing``), which measures the spread on the tiles' own registers,
gives 0.046 ns at ss and 0.023 ns at ff. The clean stage balances the branches
on routed and extracted wires; R48 had missed by 0.491 ns at ss, since one of
its pad nets was unrouted when the branches were measured.

Reset and scan
--------------

``rst_n``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` sit on the south
edge and come from the column controller, timed like AHB-Lite (50% of the
period outside the sector).

* ``rst_n`` is synchronous and active low. Hold it low for at least four cycles,
  so that both tile rows are reset. The column controller holds its stream
  while any sector of the column is in reset, and resends the frames of beats
  sent in the two cycles before a reset began.
* Set the RUN bits of a sector only after all its frames are loaded.
* Each tile registers ``rst_n`` in three voted flops, so one upset cannot reset
  a tile.
* ``scan_en`` high forces every track output low and holds every SRAM select
  and configuration write off. The die holds it at 0 in functional mode. Shift
  runs at 20 MHz, and ``scan_en`` must arrive within 20% of that period,
  since it also gates the track outputs.

=========== ================================== =========
Chain       Runs through                       Flops
=========== ================================== =========
0           ``u_tile_sw``, then four sector    371
            flops next to ``scan_out[0]``
1           ``u_tile_se``, then four sector    371
            flops next to ``scan_out[1]``
2           ``u_tile_nw``, then four sector    371
            flops next to ``scan_out[2]``
3           ``u_tile_ne``, then four sector    371
            flops next to ``scan_out[3]``
4 to 7      the rest of the sector control,    595 each
            in quarters from west to east
=========== ================================== =========

The lengths are those that ``make check-scan`` shifts through on the R42 tile
and R46 sector. Every chain starts at ``scan_in[c]`` and ends at
``scan_out[c]``.

Power
-----

The sector's supply pins are its met5 straps, 3.2 um wide, with a strap of each
net every 54.69 um, running across the whole sector from west to east. The die
mesh feeds the sector at both ends of every met5 strap, where it crosses the
east and west edges. ``scripts/power_sources.tcl`` writes these feed points,
1 um inside the edge on each strap's centre line, and sign-off's IR drop run
uses them. Under met5 the sector has met4 straps 1.6 um wide about every
54.7 um and met1 rails. The tiles' supply pins are their own met4 straps, and
the sector's met5 straps join them by via4.

The specification's 3% of static drop per rail is shared between the levels,
since their drops add.

================ ======== ====================== ===========
Level            Share    Measured (VDD, VSS)    Run
================ ======== ====================== ===========
Sector grid      2%       0.121%, 0.139%         R52
Tile             1%       0.012%                 R42
================ ======== ====================== ===========

The sector's figure counts from the feed points, so the die's own drop up to
the met5 strap ends comes on top.

SRAM figures are estimates
--------------------------

The five SRAM macros have only a typical Liberty model. The sector's models at
ss and ff take that model with a 10% derate on the macros in each direction,
as the sector constraints set, so every arc of the sector's views that passes
an SRAM is an estimate. The IR drop figures rest on the specification's 4 mW
per macro and are estimates too.

Fabric segment delays
---------------------

The figures below are the delays of the fabric's basic segments inside one
tile, for timing a configured design across tiles and sectors.
``scripts/segment_delays.tcl`` measures them on the tile's final database with
the parasitics of its timing view of each corner, in functional mode and with
no uncertainty or derate (``make tile-handoff`` writes
``tile_segments_CORNER.txt``). A clock figure counts from the edge at the
tile's ``clk`` pin, the others from the segment's start.

* Track in to register: the setup time at a track input pin for an element
  register, through the crossbar, the LUT and the carry gate.
* Register to track out: an element register's clock pin to a track output
  pin, through the switch-box multiplexer.
* Switch-box turn: a track input pin through its cut buffer and the output
  multiplexer to a track output pin.
* Crossbar and LUT: a track input pin through the crossbar and the LUT to the
  element output that enters the switch box.
* Carry in to carry out: a cluster's carry input (its crossbar's last
  multiplexer) through the eight elements to the cluster's carry output.

Each entry is the longest path, with the median over all ends of the segment in
parentheses. Runs: R41 and R42, the tile rebuilt twice from an empty build
folder (``make tile-handoff``), which gave the same figures to the last digit
and the same route and ECO figures as R34.

=========================== ================= ================= =================
Segment (ns)                ss                tt                ff
=========================== ================= ================= =================
Track in to register        4.983 (4.392)     2.403 (2.184)     1.423 (1.268)
Register to track out       8.684 (7.306)     4.455 (3.790)     2.744 (2.348)
Switch-box turn             6.392 (4.726)     3.237 (2.393)     1.920 (1.433)
Crossbar and LUT            10.989 (6.191)    5.718 (3.209)     3.547 (1.961)
Carry in to carry out       7.016 (3.884)     3.578 (1.950)     2.161 (1.144)
Tile clock insertion, mean  2.334             1.299             0.861
=========================== ================= ================= =================

* Register to track out includes the tile's clock insertion, and track in to
  register subtracts it.
* Track in to register leaves a hold margin of +0.107 ns at ss, -0.054 ns at tt
  and -0.101 ns at ff with the data changing at the clock edge, so data at a
  track input must hold 0.1 ns after the edge at the tile's ``clk`` pin at ff.
  A neighbour's clock-to-output and wire give more.
