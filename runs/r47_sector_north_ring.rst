R47: the north ring's staircase and the SRAM port registers
===========================================================

A sector run on R42's final tile views (tile databases and views unchanged), four threads, from the
floorplan of commits 97d39e8 and 75933bb. Its route stage ended, and the clean stage was stopped
when the session ended, so it has no final database, no sign-off run and no flat timing. The figures of
record stay R46's (``r44_sector_clock_and_ports.rst``).

What changed
------------

* Every output that a tile drives keeps the sector buffer that ``buffer_ports`` gives it, for the
  193 outputs that sign-off's port_buffers check listed in R46.
* The north ring grew from 6 to 11 rows (die 1323.88 x 2730.88 um). The 145 port buffers above the
  north tiles' pin bands stand on their pins' columns in a staircase over ten rows, so no two
  overlap and each net runs straight down through the ring. East and west track buffers are placed
  at their ports.
* After global placement the 179 registers that drive the SRAMs' port 0 and the 415 gates in front
  of their D pins that feed nothing else move to slots around the golden scrub's centre
  (872.0, 719.4 um). In R46 the placer had put these registers beside the SRAM pins at the far west,
  and the corrected word reached ``golden_wdata[68]`` through 2 ns of wire buffers that global
  routing had taken down to the south edge and back.
* The clean stage balances the tiles' clock branches again on extracted wires (below).

Placement trials at global route
--------------------------------

=========================================== ===================================================
Placement of the moved cells                Global route
=========================================== ===================================================
One square of single cells, 5.5 um by one  overflow 73 in the golden scrub's area (GRT-0116),
row                                         stopped
Single cells, 11 um by two rows             no overflow; setup -1.194 ns, ``golden_wdata[107]``
                                            260 um from its own input gate, since the square's
                                            rows split register and gates
One slot of about 11 x 11 um per register   no overflow; setup -0.878 ns (TNS -33.8), hold
and its gates (the committed flow)          +0.052 ns at ff
=========================================== ===================================================

On the last placement the worst paths are the tiles' south track inputs (``trk_s_i[29]`` into
``u_tile_se``), whose tile-level budget misses by 1.02 ns on its own. Inside the control the worst
endpoints are the golden scrub's rebuild state (-0.43 ns) and ``golden_wdata[6]`` (-0.26 ns), where
R46 had -1.19 ns at global route. The error log, ``cnt_persistent`` and ``ahb_hrdata`` no longer
appear among the failing endpoints at global route. The branches were balanced to 0.047 ns at ss
and 0.034 ns at ff on the global routes.

Detailed route
--------------

The detailed router began with 18,101 markers (R46: 14,575) and converged more slowly: 148 after 19
iterations and 4 after 42 (R46 reached 0 after 15). To find where, the first four iterations were
run again on copies of both runs' global routes:

=============================== ========= =========
Markers after four iterations   R46       R47
=============================== ========= =========
All                             2,639     5,153
North ring                      1         0
Golden scrub's area             444       2,807
(x 730 to 1010, y 600 to 800)
=============================== ========= =========

The full detailed route ended after 3 h 32 min with 0 markers and 152 antenna nets (R46: 31 min,
126 antenna nets). The stage's own timing of the routed database (``make
build/sector/reports/6_route_func.txt``, extracted, before the clean stage):

=============================== ===================== =====================
Figure                          R46                   R47
=============================== ===================== =====================
Setup at ss, func               -1.359 ns             -1.254 ns (TNS -138.1),
                                                      ``trk_s_i[29]`` into
                                                      ``u_tile_se``
Hold at ff                      +0.019 ns             +0.045 ns
Tiles' clock pins at ss / ff    0.166 / 0.078 ns      0.144 / 0.072 ns
=============================== ===================== =====================

The routed database also has 23 pins over the 1.5 ns slew limit. Besides antenna diodes, they
include the moved registers' long output nets to the SRAMs (``golden_wdata[84]_reg/Q`` at 2.20 ns,
the golden SRAM's ``din0[24]`` at 2.58 ns), which the route stage's repair did not buffer: the
registers are ``sdfxtp_1`` and now drive several hundred microns. That is a weakness of the moved
placement to mend in the next run.

The staircase left the north ring clean. The markers gather on met1 and met2 where the moved
registers' slots sit among the golden scrub's own cells, so the next placement should spread the
slots over the empty east half of the logic band rather than over the scrub.

Clock balance on extracted wires
--------------------------------

The clean stage's new rounds were tried on a copy of R46's routed and cleaned database
(``6_clean.odb``), outside make:

=============================== ==================================================
Step                            Tiles' clock arrival (pin plus insertion) at ss
=============================== ==================================================
R46, routed and extracted       ne 5.488, nw 5.509, se 5.438, sw 5.591 ns; spread
                                0.153 ns
After round 1 (3 pads)          spread 0.144 ns; the routed branches came out up
                                to 0.07 ns later than the trials foretold
After round 2 (2 pads)          ne 5.662, nw 5.605, se 5.654, sw 5.591 ns; spread
                                0.071 ns (0.030 ns at ff)
=============================== ==================================================

The rounds routed 3 and 2 nets again and left 0 markers and the 15 antenna nets of R46. A first
version that extracted in the routing session made the detailed router stop on wires at the SRAM
pins (DRT-1010), so the extraction now runs in a session of its own on a copy of the database.

Not run
-------

The clean stage (stopped in its antenna rounds), finishing, the GDS, sign-off, the own checks and
flat timing were not run on R47.
``make ci-loop-ring`` was run again and still shows the loop fault in OpenSTA 3.1.0.
