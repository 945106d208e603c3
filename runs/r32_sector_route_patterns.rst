R32: sector on the routed tile of R31, and flat timing
======================================================

The sector's own flow at the checkout of 6030aec, on R31's routed tile: its
abstract, its timing views at each corner (written one corner a session, with
the configuration latches' arcs left out) and its GDS. The make targets of the
tile were held with ``make -o``, since the tile was built in the trial's
worktree. This is the first sector routed on the routed tile's views.

Floorplan and clock tree
------------------------

The smaller tile gives a die of 1323.88 x 2717.28 um (R28: 1546.52 x
2940.32 um), close to the plan's 1.29 x 2.7 mm. The control strip and the SRAM
columns fit beside the corridors as before. Each tile chain now ends in four
sector flops next to its ``scan_out`` pin::

    scan chain 2: tile chain and 4 sector flops
    scan chain 4: 595 flops

The clock tree balanced the four tile pins against the views' insertion delay
(2.147 ns at ss) to 0.042 ns.

Routing
-------

* The first global route had no overflow (27.7% usage). The incremental route
  after ``repair_design`` stopped on GRT-0232: 25 gcells at the tiles' pin-band
  corners, where the abstract blocks every layer but the pins, were one track
  over. The incremental routes now allow that congestion.
* Antenna repair at global route then stopped on the same error inside its own
  incremental route, so the sector's diodes moved to the rounds on the routed
  wires.
* The detailed route ended with 2 markers (one met1 spacing pair between a
  clock pad's wire and ``u_tile_se``'s west edge) and 459 antenna nets. Its
  first antenna round stopped with DRT-0352 on antenna repair's congested
  guides. The rounds now route globally afresh; that was not run in this pass.
  The run finished from the database written before the round.

Sign-off
--------

``signoff run signoff/sector.toml --only logic,layout,decks,timing``::

    OPEN  slack        setup/func/ss_100C_1v60 -2.6124 ns, u_tile_se/trk_n_o[21] to
                       u_tile_ne/trk_s_i[21]; 146 of 5713 endpoints
                       output_setup/func/ss_100C_1v60 -0.48718 ns at trk_n_o[14]
                       hold/func/ff_n40C_1v95 -0.013397 ns, fb_in_addr[1] to fb_stage_addr[1]_reg
    OPEN  electrical   38 pins over 1.5 ns slew at ss (worst 1.99 ns); one SRAM output at
                       28.1 fF (limit 27.6)
    OPEN  antenna      459 nets
    OPEN  drc          16 npc.2 markers in the sector's own cells
    FAIL  routing      1 met1 spacing marker at u_tile_se's west edge
    OPEN  lvs          inside/tile: the tile has no whole run that passes

Passed: size, equiv, structure, placement, crossings, grid, parasitics,
corners, exceptions, constrained, sdc, macros, rtl, and clocks but for the
port-skew row of R28 that no longer fails (the port registers now lie within
0.5 ns of the mean). Power and IR drop did not run: their bench build was
stopped at 10 GB while the tile's pattern functions still sat in the array
indices (fixed in 17d158d).

============================ ================== ==================
Figure                       R28                R32
============================ ================== ==================
Die                          1546.52 x 2940.32  1323.88 x 2717.28
Setup at ss, func            -1.86 ns           -2.61 ns
Output setup at ss, func     -2.94 (scan_out)   -0.49 (trk_n_o)
Hold at ff                   +0.017 ns          -0.013 ns
Antenna nets                 8                  459
npc.2 markers                14                 16
Port registers from mean     0.516 ns           within 0.5 ns
============================ ================== ==================

Flat timing
-----------

The project's flat timing (``scripts/flat_timing.tcl``) on R31's tile SPEF and
this run's extracted sector SPEF, both modes::

    func   setup ss: WNS -3.147 ns, TNS -362.711 ns    hold ss: WNS 0.182 ns
           setup ff: WNS 0.000 ns                      hold ff: WNS 0.016 ns
    shift  setup ss: WNS 0.000 ns                      hold ss: WNS 0.182 ns
           setup ff: WNS 0.000 ns                      hold ff: WNS 0.016 ns
    clock arrival at ss: u_tile_sw 5.318, u_tile_se 5.360, u_tile_nw 5.171,
           u_tile_ne 5.544, control 5.241; skew between tiles 0.373 ns
    clock arrival at ff: skew between tiles 0.136 ns
    column, track hop sw to nw: flat -0.726 ns; tile alone trk_n_o -0.477, trk_s_i -0.900
    south row, track hop se to sw: flat -0.687 ns; tile alone trk_w_o -0.669, trk_e_i -1.076

The worst flat path crosses a column hop: an element register of ``u_tile_se``
through its voter (1.32 ns, a ``maj3_4`` with the register's switch-box loads
across the tile), a repair buffer (1.11 ns), the switch-box gate and the port
buffer, eight repeaters up the channel, and ``u_tile_ne``'s crossbar, LUT and
carry chain. The tiles' clocks, balanced to 0.042 ns at the clock-tree stage,
arrive 0.373 ns apart at ss. The sector's model session on the routed database
(``make handoff``, ``sector_clock_ss_100C_1v60.txt``) shows the cause at the
tile pins themselves: ``u_tile_ne``'s clock pin at 3.230 ns and
``u_tile_nw``'s at 2.859 ns after the sector's ``clk`` pin. The branches were
balanced on estimated wires, and the routed ones differ by 0.37 ns.

``make handoff`` then built every view of both levels from these databases
(the tile's of R31 before its antenna rounds) in about ten minutes, with the
pin order of both levels matching their LEF.

Not run: the function checks, power, IR drop, levels, the record, and the
antenna rounds as they now stand.
