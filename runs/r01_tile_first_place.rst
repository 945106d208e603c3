R01: first tile placement
=========================

Commit 65ed17b, tile at six clusters, ``make tile-place``, placed for
wirelength, ``repair_design`` only.

The first placement closed the floorplan (615.48 x 617.44 um, 46.1% after
repair, one scan chain of 367 flops) and missed timing by far. The report at ss
in func mode gave::

    worst slack max: -5.089 ns
    total negative slack max: -449.131 ns
    Startpoint: trk_s_i[21] (input port clocked by clk)
    Endpoint: g_cluster[3].u_cluster.g_element[6].u_element.u_register.copy_b_reg

The path runs through the crossbar (2.7 ns), the LUT (1.2 ns), the carry
lookahead (3.8 ns in weak cells) and the sum and register-input multiplexers
(1.6 ns), 10.6 ns inside the tile against 6.4 ns allowed.

Two more findings came out of this run:

* ``repair_design`` took 884 s at eight clusters against 17 s on a netlist
  without the fabric's loops. OpenSTA breaks combinational loops at gates of its
  own choosing and ignores ``set_disable_timing`` when it does. The timer cut
  679 arcs inside crossbars and LUTs, and every repair move relevelled the tile.
* Those 679 arcs also hide real paths. With the cut cells' outputs detached
  (R02), the same database reads -7.54 ns before repair instead of -5.09 ns.

Fix that followed: the flow detaches the cut cells' outputs while it places
timing-driven and repairs, and attaches them before it writes the database
(``flow/loops.tcl``). The sign-off tool's ``constrained`` check still sees the
timer's own loop arcs, which is listed as a tool item in ``signoff/pending``.

Not checked in this run: hold (no repair), clock tree, routing.
