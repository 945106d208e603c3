R11: sector detailed route and a timing sign-off run
====================================================

Commit 0de1c5c, on the R10 global route: one antenna repair iteration, then
detailed route capped at five iterations so that a database would exist, fill,
and a GDS streamed without the tile's layout (``build/tile/final.gds`` does not
exist yet, so the tile cell is empty).

Antenna repair found 753 nets and added 2,619 diodes in one iteration. Five
iterations ran for over 20 minutes inside the second, so the setting is one.
Detailed route left markers after each of its five iterations::

    22,868 -> 17,165 -> 16,100 -> 7,105 -> 3,708
    mostly met1 shorts (1,999) and met1 spacing (913)
    check_antennas: 362 nets, 378 pins

``signoff run signoff/sector.toml --only timing`` on that database ends SIGNOFF
FAIL; constrained, sdc, exceptions, corners and parasitics pass::

    setup func ss   -2.38 ns  u_control.take_reg -> golden_wdata[0]_reg, 648 endpoints
    output setup    -0.87 ns  to ahb_hrdata[0]
    hold            -2.06 ns at ss, -0.78 ns at ff, merged_wdata[9]_reg -> merged_wdata[6]_reg/SCD
    port skew       0.698 ns against 0.5 (func ss), 2.87 ns against 1.5 (shift ss)
    clock-pin slew  1,943 ps against 150 at merged_wdata[6]_reg/CLK
    slew            1,137 pins over at ss, worst u_golden_sw/din0[19] at 16.95 ns
    capacitance     141 pins over at ss, worst golden_wdata[19]_reg/Q at 798 fF

============================ ============ ============ ============
Figure                       R10 tree     R10 global   R11 routed
============================ ============ ============ ============
setup WNS func ss (ns)       -0.08        -1.09        -2.38
hold WNS (ns)                +0.05 (ff)   -0.77 (ff)   -2.06 (ss)
DRC markers                  --           --           3,708
antenna nets                 --           477          362
============================ ============ ============ ============

Diagnosis. No timing or electrical repair ran after routing, and the diodes
add load, which explains the slew, capacitance and most of the setup figure.
The hold and clock items come from the split leaf net of R10. Congestion comes
from placement: at a density of 0.60 the control logic packs into the column
between the SRAM columns, the logic band east of the check SRAM stays empty,
and the 21 um band between golden_sw and ``u_tile_sw`` carries the south-west
tile's lanes. The small global-route adjustments that reached zero overflow
are what make detailed routing slow and dirty.

What follows: a lower sector placement density with soft blockages at the
golden_sw band and the check SRAM mouth, a tree whose leaves do not straddle a
macro, repair after routing, and the routed tile's layout and views. These
figures rest on the SRAMs' typical-only models and the placed tile's views, so
they are estimates. Not run: DRC, LVS, power, IR drop and the whole sign-off.
