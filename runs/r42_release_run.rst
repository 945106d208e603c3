R42: the release run from an empty build folder
===============================================

The build host was replaced again, so every database was rebuilt from
committed files in an empty ``build/``. The tile's stages ran from 574ec81;
the commits after it change only the sector (its RTL, constraints and back
end) and documents, so the tile's inputs, and with them every tile stage's
signature, are those of the release commit.

Sector back end before the run
------------------------------

Two changes went in while the tile was routed. Both were tried on a trial
sector built on the tile's clock-tree database (its views written with
parasitics estimated from placement, in a build folder of its own). The trial
sector is not the release sector, and its figures only judge the changes.

Clean stage. A new stage (``flow/sector/clean.tcl``, database ``6_clean.odb``)
sits between the route stage and finishing. It puts antenna diodes on the
routed wires and lets the detailed router route only the nets that they join,
on their own global-route guides. The route stage's own rounds began with a
fresh global route, rerouted the whole sector and left shorts at the tile
corners (R39). It then takes the wires off the nets of any router marker that
is left, such as R41's met5 short above ``u_tile_sw``, and routes them again,
in a second round together with the nets whose pins span a box within 10 um of
the marker.

==================== ============ ======= ======== ==========
Trial sector          Antenna nets Markers Unrouted Minutes
==================== ============ ======= ======== ==========
After the route stage 121          0        0        --
Antenna round 1       20           0        0        14
Antenna round 2       8            0        0        8
Antenna round 3       7            0        0        7
Antenna round 4       3            0        0        7
==================== ============ ======= ======== ==========

The stage keeps two rounds for time. A marker planted in the trial's report
(a met5 box on a net that reaches a south pin of ``u_tile_sw``) was cleared
by the first marker round in 3 minutes, and a report with an unreadable box
stopped the stage. In an earlier trial of the first round alone, the flow's
timing of the trial sector (func, extracted) moved as follows::

    before:  setup ss: WNS -0.959 TNS -90.792    hold ff: WNS -0.073
    after:   setup ss: WNS -1.135 TNS -107.328   hold ff: WNS +0.023

and the slew pins over 1.5 ns at ss fell from 27 to 12.

Scan enable in the flow mode. The flow's own mode times both modes at the
functional period with ``scan_en`` free, and its worst paths were the
enable's paths through the tiles (``scan_en`` to ``trk_n_o[13]`` at -4.475 ns
at R39's global route). The enable's latest arrival in that mode is now 20%
of the shift period counted back from its end (-26.667 ns), which is exactly
the shift mode's budget. On the trial sector its global route read:

=============================== ======================= =======================
Global route, trial sector      Before                  After
=============================== ======================= =======================
Flow mode, setup at ss          -2.168 ns (TNS -96.4),  -1.054 ns (TNS -30.5),
                                ``scan_en`` to          golden scrub
                                ``u_tile_nw``
Flow mode, hold at ff           -0.161 ns               +0.060 ns
Func mode, worst setup at ss    -0.654 ns               -1.054 ns
Func mode, track inputs         -0.555 ns               -0.501 ns
=============================== ======================= =======================

The func figure of the golden-scrub path is worse by 0.4 ns at one endpoint
in this placement; the change was kept for the enable's sake, and its effect
on the golden scrub is open.

The tile
--------

``make tile-handoff`` ran from 18:00 to 23:54 at ten router threads and four
for the rest. Every figure equals R41 and R34: 969 diodes and 210 jumpers at
global route, 108 antenna nets after the detailed route, 1,370 and 515 nets
rerouted in the two antenna rounds (26 and 12 antenna nets left), 1 and 3
after the ECO rounds, no router marker at any step. The timing views give a
mean clock insertion of 2.3345 ns at ss, 1.2993 ns at tt and 0.8606 ns at ff,
and the fabric segment delays equal R41's to the last digit.

The tile's whole run (``make tile-signoff``, five cores) wrote the same
figures to ``runs/signoff.csv`` as R34 and R41::

    SIGNOFF OPEN tile (not signed off): 24 passed; open: antenna, slack,
      electrical, constrained

    fail setup/func/ss_100C_1v60: -1.0477 ns, 81 of 3104 endpoints miss
    fail output_setup/func/ss_100C_1v60: -0.87372 ns, 27 of 254 endpoints
    fail slew/func/ss_100C_1v60: 95 pins over; worst _10856_/B2 2.419 ns
    fail capacitance/func/ss_100C_1v60: 42 pins over; worst
      u_switch_box.g_cut_track[73].u_cut/X 433.2 fF (at most 198.7)
    fail nets: 3 nets break an antenna rule (worst net3011, ratio 722.68)
    fail loops/func: 500 arcs, at which the timer cuts a loop, have no
      set_disable_timing

The release bars (``signoff run signoff/tile.toml --release``, own output
folder) fail the same four checks, since an open item fails there::

    SIGNOFF FAIL tile (not signed off): 25 passed; failed: antenna, slack,
      electrical, constrained

``make check-loop-cuts`` (150 cut cells, no loop without them) and ``make
check-four-state`` passed on this database and RTL. ``make ci-loop-ring``
still shows the loop row's cause with OpenSTA 3.1.0 and signoff 1.6d.

CI
--

``.ci/run`` with an empty HOME, in a clean worktree at 530c07a, passed in
17 minutes.

The sector
----------

``make sector-gds`` started from the tile's final views at 23:54, at the
sector flow of 54e1f51. The clock tree balanced the tile pins to 0.042 ns at
ss and 0.044 ns at ff, and on the global routes to 0.074 and 0.034 ns. The
global route had no overflow (28.6% usage) and read -3.190 ns of setup at ss
in the flow mode (TNS -57.1) and +0.059 ns of hold at ff. The detailed route
left 5 markers and 134 antenna nets. Every marker is a met5 wire of
``net8083`` or ``net7992`` across a supply strap above ``u_tile_sw``'s
south-west corner, where R39's and R41's shorts were::

    violation type: Short
      srcs: net:VDD net:net8083
      bbox = (136.7400, 1424.8950) - (138.3400, 1428.0950) on Layer met5

The flow's timing of the routed database (func, extracted, before the clean
stage):

========================================= =========
Path (6_route, func, ss)                  Slack, ns
========================================= =========
``trk_n_i[18]`` to ``u_tile_nw``          -3.734
``u_tile_nw`` to ``trk_n_o[9]``           -2.062
``u_tile_nw`` to ``trk_n_o[8]``           -1.778
``trk_n_i[5]`` to ``u_tile_nw``           -1.249
``trk_s_i[27]`` to ``u_tile_se``          -1.183
hold, ff                                  +0.036
========================================= =========

TNS is -108.2 ns. The tiles' clock pins spread 0.118 ns at ss and 0.038 ns at
ff. The report lists 256 slew pins over 1.5 ns at ss (worst
``u_control.u_golden_sw.u_sram/din0[25]`` at 6.18 ns, then antenna diodes at
5.20 ns) and 3 capacitance pins.

The north-edge class
~~~~~~~~~~~~~~~~~~~~

The worst path is R41's class, and this run shows its cause. The port
``trk_n_i[18]`` sits at (32.82, 2716.28) um and the tile pin it faces at
(32.82, 2699.96) um, 16 um apart. Placement put the port buffer
``input159`` (buf_12 after repair) at (2.76, 2684.64) um, off the tile's
corner, since the ring above ``u_tile_nw``'s north pin band holds a port
buffer for every pin of the band. The global route then took the net around
the tile, and repair buffered the detour::

    1.643  12.770 ^ trk_n_i[18] (in)
    0.724  13.494 ^ input159/X (sky130_fd_sc_hd__buf_12)
    0.348  13.842 ^ wire8103/X    at (5.52, 2434.40) um
    0.446  14.287 ^ wire8102/X    at (400.66, 2050.88) um
    0.410  14.697 ^ wire8101/X    at (655.96, 2567.68) um
    0.060  14.757 ^ u_tile_nw/trk_n_i[18] (tile)

Since the tile buffers its own ports, a port that only faces a tile pin needs
no second buffer. A trial on a copy of this run's inputs (the same tile views
and sector synthesis, four threads) removed the port buffer of every port
whose net reaches only a tile pin (441 ports) right after ``buffer_ports``.
Its global route read -1.114 ns in the flow mode (TNS -22.8, worst a tile hop
from ``u_tile_se`` to ``u_tile_sw``) against -3.190 ns (TNS -57.1) here, and
hold +0.045 ns. The trial was stopped at global route; its detailed route,
func timing and sign-off were not run. The change is in the sector's
placement script after this run, and the release database does not have it.

A provisional sector on the tile's routed database before its ECO (the same
flow, its own build folder) did not show the class at all: -1.443 ns on
``rst_n`` to ``u_tile_sw`` and -1.068 ns on ``trk_s_i`` after its detailed
route, which left no marker and 114 antenna nets. Its clean stage took them to
22 and then 10, with no marker. So the class depends on where placement puts
the ring's buffers, which small differences in the tile's views change.

Where the run stopped
---------------------

The clean stage started at 01:03 on the routed sector with 134 antenna nets
and the five shorts. Its first antenna round's detailed route was still
clearing markers when the run was stopped: 7 left at its 25th of 64
iterations at 01:25, about a minute each. The route stage's five shorts were
still in the design during the antenna round, so that round's router worked
on them too, and on the trial sector, which had none, a round took 8 to 14
minutes. The marker round should come first, and the antenna rounds'
iterations need a bound. So R42 has no
final sector database, no sector GDS, no sector sign-off or release-bar run,
no sector hand-off views, and none of the own checks that read the final
databases (flat timing, alignment, outline, scan, views against flat). Those
figures stay as R38 and R41 give them.

Not run or not read
-------------------

* The sector's whole sign-off run and ``signoff run --release`` on the sector.
* ``make sector-handoff``, ``make checks``, ``make views-vs-flat`` and
  ``make pictures`` on R42.
* The straight-port trial beyond global route.
