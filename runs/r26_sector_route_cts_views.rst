R26: the sector routed and streamed on the tile's clock-tree views
===================================================================

Commit ab688fb (the sector route of fb91588) in a worktree, ``make
sector-gds`` from the placed database of R24, so that only the route stage and
finishing ran again. The tile had no routed database in this pass, so the
tile's views were written from its clock-tree database: the abstract (with
the output drivers' diffusion), and Liberty from placement parasitics with the
tile's insertion delay there (2.231 ns at ss), by a local change to the views
script that is not committed. Every timing figure of this run rests on those
views. The GDS was streamed with the tile as an empty cell. The databases were
then copied into the main build for the sign-off run.

Clock tree and global routing::

    leaf split: 248 leaves, 0 copies
    skew between tiles at ss: 0.044 ns
    Total           996883        209376           21.00%             0 /  0 /  0

The second hold repair after the diodes took hold at global route from
-0.071 ns (R24) to +0.022 ns with two buffers::

    [INFO RSZ-0038] Inserted 210 buffers in 137 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    global route, hold ff: WNS 0.022 TNS 0.000

Detailed routing reached zero markers in 13 iterations, and each antenna round
routed to zero markers again::

    detailed route: 0 violations, 131 antenna nets
    antenna round 1: 0 violations, 24 antenna nets
    antenna round 2: 0 violations, 17 antenna nets

The route stage took 57 minutes on four threads.

============================ ============ ============ ============
Figure                       R23          R24          R26
============================ ============ ============ ============
overflow                     0            0            0
hold WNS ff, global (ns)     --           -0.071       +0.022
DRC markers                  0            0            0
antenna nets after routing   204          13           17
============================ ============ ============ ============

Sign-off on this database is in the run table and in the README.

Sign-off
--------

``signoff run signoff/sector.toml -j 4 --record --out build/signoff/sector``,
the whole run in both modes, at 86c2b40 on this database (51 minutes)::

    SIGNOFF FAIL sector (not signed off): 20 passed; failed: routing, clocks;
      open: antenna, power, ir, drc, lvs, slack, electrical, levels
    fail setup/func/ss_100C_1v60: -4.3077 ns, scan_in[2] to u_tile_nw/scan_in;
      190 of 5721 endpoints miss, by 125.9 ns in all
    fail output_setup/func/ss_100C_1v60: -0.45699 ns, u_tile_nw/scan_out to scan_out[2]
    fail slew/func/ss_100C_1v60: 14 pins over; worst clk_control8485/A 2.941 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst clk_pad_08497/X 160.7 fF (at most 81.49)
    fail port_skew/func/ss_100C_1v60/clk: 0.54933 ns (at most 0.5), fb_stage_addr[0]_reg/CLK
    fail nets: 17 nets break an antenna rule
    fail pending/shorts: nothing fails under the pending row sector:routing:shorts

Hold passes at every corner (+0.021 ns at ff), as do gatesim (20 runs on the
routed netlist), equiv, rtl, bench, coverage, mutants, crossings, grid,
placement, corners and parasitics. DRC, LVS, power, IR drop and levels could
not run without the tile's GDS. The rail shorts of R23 are gone, so their
pending row is removed, and the other misses stand in ``signoff/pending``.

The worst setup paths end at the tile pins and come from the tile's view,
which was written from placement parasitics. The slew and capacitance misses
are one clkbuf_1 pad that the tree puts ahead of the control's clock tap, to
delay the control registers to the tiles' insertion, and that pad drives the
tap buffer's input and its wire alone.
