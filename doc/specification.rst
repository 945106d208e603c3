Dowagiac-FAB sector specification
=================================

The sector is one fabric sector of a radiation-tolerant, nonvolatile FPGA in
sky130 (sky130_fd_sc_hd) at 75 MHz. It contains four copies of one hardened
logic tile in a 2x2 array, the sector control along the south edge, and five
SRAM macros placed with the control logic. The die carries 48 sectors. At
power-up the configuration is copied from an external flash into the tiles'
configuration latches over the frame bus. A readback scrubber then checks every
frame against a reference CRC and rewrites a failing frame from a golden copy
held in SRAM.

Everything runs on one clock, ``clk``. There are no asynchronous clocks and
AHB-Lite runs on the fabric clock.

This document is the plan made exact. What is seen at the ports and registers
is given in the Interface specification, which is the document to verify from.

Names and sizes
---------------

========================== ===================================================
Item                       Value
========================== ===================================================
Levels and RTL tops        ``tile``, ``sector``
Tile instances             ``u_tile_sw``, ``u_tile_se``, ``u_tile_nw``,
                           ``u_tile_ne`` (tile numbers 0 to 3)
Clock                      ``clk``
Reset                      ``rst_n``, active low, synchronous
Modes                      ``func`` (13.333 ns), ``shift`` (50 ns)
Clusters per tile          ``CLUSTERS`` = C = 6 (planned 8, accepted 6 to 10)
Logic elements per tile    L = 8C (48)
Frames per tile            F = 3C + 1 (19)
Frame                      128 bits, four 32-bit words
Tracks                     24 per direction on each tile edge
========================== ===================================================

Tile numbers follow the instance order: 0 is ``u_tile_sw``, 1 ``u_tile_se``,
2 ``u_tile_nw`` and 3 ``u_tile_ne``. The west column holds tiles 0 and 2, the
east column tiles 1 and 3. Row 0 is the south row.

The tile was planned at eight clusters and about 17,000 cells. The first
synthesis gave 20,654 cells at eight clusters and 16,488 at six, so ``CLUSTERS``
is 6, the size nearest the estimate. The sweep and the golden scrub scale with
it.

RTL freeze
----------

The RTL of both levels is frozen from commit 0c32094 on, after the first pass
of both levels through routing. The last change before the freeze gave each
track output a buffer of its own (Switch box). A later RTL change needs a
reason from a run record, a review finding or a failing test, and its commit
names that reason.

Logic tile
----------

Logic element
~~~~~~~~~~~~~

A logic element (LE) has a 4-input LUT, a carry link and one voted register.
Its configuration is a 16-bit LUT mask ``lut``, two mode bits ``arith`` and
``dsel``, and an initial value ``init``.

* ``f = lut[{in[3], in[2], in[1], in[0]}]``
* ``o = arith ? (f ^ cin) : f``
* ``cout = f ? cin : in[0]`` in both modes
* register input ``d = dsel ? in[3] : o``
* the three register copies load ``run ? d : init`` on every edge of the
  cluster clock, and ``q`` is the majority of the three copies

The three copies are separate registers, kept apart through synthesis. Each
becomes a scan flop. While the tile does not run (``run`` low, which includes
tile reset) the cluster clocks are on and every register loads its configured
initial value, so user logic starts from a defined state on the first edge after
``run`` rises.

Cluster
~~~~~~~

A cluster holds eight LEs (k = 0 to 7), an input crossbar and one clock gate.

* The carry chain runs from the crossbar's carry-in through LE 0 to LE 7. LE k
  takes ``cin`` from LE k-1 (LE 0 from the crossbar). The cluster carry-out is
  ``cout`` of LE 7. The chain is built with lookahead inside the cluster, not as
  a ripple.
* The crossbar has 33 multiplexers with a 5-bit select each. Multiplexer
  m = 4k + j drives input j of LE k, and m = 32 drives the carry-in.
* The clock gate is ``sky130_fd_sc_hd__sdlclkp`` behind a wrapper. Its enable
  is ``cg_enable | ~run`` and its scan enable is ``scan_en``.

Tracks are numbered 0 to 95 as 24e + t, where t is the index on the edge and e
is 0 for north, 1 east, 2 south and 3 west. An incoming track is ``trk_X_i[t]``
and an outgoing track is the tile's own ``trk_X_o[t]``, so clusters of one tile
reach each other without leaving the tile.

Home edges
~~~~~~~~~~

Each cluster has a set of home edges, the pin groups that it sits beside. The
N and S track pins lie at the west end of their edges (the S-N pin band), so
three of the four pin groups are on the west side of the tile. The last
floor(C/2) clusters serve the east pins. The other n = C - floor(C/2)
clusters form a chain along the west side, from the S end of the band over the
W pins to its N end. Chain cluster c takes the groups g with
floor(2c / (n - 1)) <= g <= ceil(2c / (n - 1)), where group 0 is S, 1 is W
and 2 is N. Splitting the clusters evenly between the two sides keeps the
west side, which also holds three quarters of the switch box and the
configuration port, from crowding the east.

======= ============ ====================================================
Cluster Home edges   Place in the tile
======= ============ ====================================================
0       S            beside the S end of the band
1       W            beside the W pins
2       N            beside the N end of the band
3 to 5  E            beside the E pins
======= ============ ====================================================

The table holds for C = 6. Let T(E, n) be track n mod 24|E| of the tracks
of the edges in the set E, counted in edge order (north, east, south, west)
and by index within an edge. With H the home edges of cluster c, crossbar
select s of multiplexer m in cluster c is:

============ =================================================================
s            Source
============ =================================================================
0            constant 0
1            constant 1
2 to 9       ``q`` of LE 8c + (s - 2), the cluster's own registers
10 to 20     incoming track T(H, 7m + 5(s - 10) + 11c)
21 to 31     outgoing track T(H, 5m + 7(s - 21) + 3c + 4)
============ =================================================================

Every incoming track feeds the crossbars of the clusters whose home holds its
edge, so it reaches a crossbar without a turn in the switch box. The crossbars
read the track at the pin, ahead of its cut cell in the switch box.

Switch box
~~~~~~~~~~

The switch box drives the 96 outgoing tracks. Output x = 24e + t has a 4-bit
select s:

============ =================================================================
s            Source
============ =================================================================
0            constant 0
1 to 3       the incoming track of index t on the other three edges, in the
             order north, east, south, west with edge e left out
4 to 11      ``q`` of LE (5x + 7(s - 4)) mod L, registers of the whole tile
12 to 15     local signal (11t + 7(s - 12) + e) mod 9|K_e| of edge e
============ =================================================================

L = 8C is the number of LEs. K_e is the list of clusters whose home holds edge
e, in cluster order (one cluster for S, W and N and three for E at C = 6),
and the local signals of edge e
belong to these clusters. Local signal 9r + k is ``o`` of LE 8K_e[r] + k for
k < 8, and the carry-out of cluster K_e[r] for k = 8. So every cluster's
registers reach every edge, while a combinational output or a carry leaves
only through the edges beside its cluster.

The output pin is ``trk_X_o[t] = mux & run & ~scan_en``. It is low while the
tile does not run, in tile reset, and during scan shift whatever the run
register holds. Each pin is driven through its own ``sky130_fd_sc_hd__buf_4``
(``g_port[x].u_buffer``), while the crossbars read the gate's output ahead of
it. The buffer keeps the pin off the loop net that the gate drives, so the
netlist keeps the same loop cut points through placement and repair.

Every incoming track, every ``o`` and every cluster carry-out enters the switch
box through its own ``sky130_fd_sc_hd__buf_2`` cut cell (instances
``g_cut_track[*].u_cut``, ``g_cut_out[*].u_cut`` and ``g_cut_carry[*].u_cut`` in
the switch box). These cells are where timing cuts the fabric's loops. A
``q`` enters the switch box directly, so a register-to-track path stays timed.

Configuration store
~~~~~~~~~~~~~~~~~~~

The store holds F = 3C + 1 frames of four words. Each word with a used bit
has one ``sky130_fd_sc_hd__dlclkp`` gate, and its used bits are
``sky130_fd_sc_hd__dlxtp`` latches, both behind a wrapper. A word without a
used bit has neither gate nor latch. Unused bits read back as 0.

A write beat at the tile pins in cycle 0 is registered at the end of cycle 0.
The gate samples the decoded strobe AND NOT ``scan_en`` while the clock is low
in cycle 1 and opens the word's latches in the high phase of cycle 2. The
write data register loads the word on the rising edge that starts cycle 2,
only for a write to this tile, and holds it until the next such write, so the
latches close on a stable word.

A latch changes value while its tile runs only when its frame is written
again: a scrub repair writes the golden word back, which changes only bits that
an upset had flipped, and the latch-only command can plant an upset. The
fabric sees the new value from the end of cycle 3 on. At the end of cycle 2,
while the latch is open, a register or track output fed by it may take either
value. Timing therefore gives the paths from a latch into the fabric (the
cluster registers, the cluster clock gates and the track outputs) two cycles.
The path through the open latch into ``rdbk_own_data`` takes one, since a read
in the same beat as the write returns the new word.

Configuration bit map
~~~~~~~~~~~~~~~~~~~~~

Bit b of word w of frame f is configuration bit 128f + 32w + b. Cluster c owns
frames 3c to 3c + 2, with base B = 384c. The last frame, F - 1, is the tile
frame.

==================== ====================== ==================================
Bits                 Field                  Note
==================== ====================== ==================================
B + 16k ... + 15     ``lut`` of LE k        frame 3c
B + 128 + 5m ... +4  crossbar select m      m = 0 to 32
B + 293 + 2k         ``arith`` of LE k
B + 294 + 2k         ``dsel`` of LE k
B + 309              ``cg_enable``
B + 310 + k          ``init`` of LE 8c + k
B + 320 + 4n ... +3  switch-box select      see below, n = 0 to 15
384C + 32e + ...     switch-box select      of outputs beyond 16 per edge
==================== ====================== ==================================

Each switch-box select sits in latches beside the multiplexer that it drives.
A cluster holds the selects of one edge, the first of its home edges in the
order S, W, N (E for an east cluster). Let J_e be the list of the k_e clusters
that hold edge e, in cluster order. Output t of edge e has its select in cluster
J_e[t mod k_e] at n = floor(t / k_e) while n < 16, and otherwise at bits
32e + 4(t - 16) to 32e + 4(t - 16) + 3 of the tile frame. At six clusters the
S, W and N edges each have one holder, so their outputs 16 to 23 fill words 2,
3 and 0 of the tile frame, and word 1 has no gate.

All other bits are unused. The bitstream must write them as 0, since a 1 there
reads back as 0 and fails the frame's check. At six clusters 2,292 of the
2,432 bits are used.

Configuration port and lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile registers its three lanes once. The strobe bit 0 addresses this tile
and bit 1 the tile above, and the tile shifts them down when it forwards them,
so the tile needs no position input.

* Configuration lane: ``cfg_in_wdata``, ``cfg_in_addr`` (frame in [6:2], word
  in [1:0]), ``cfg_in_wr``, ``cfg_in_rd`` and ``cfg_in_run`` are registered.
  ``cfg_out_wdata`` and ``cfg_out_addr`` are the registered values,
  ``cfg_out_wr = {1'b0, wr[1]}``, ``cfg_out_rd = {1'b0, rd[1]}`` and
  ``cfg_out_run = {1'b0, run[1]}``. The two run bits are each held in three
  voted registers.
* Write. A lane beat at the tile pins in cycle 0 with ``cfg_in_wr[0]`` set is
  in the latches at the end of cycle 2 (the latch is open in the high phase of
  cycle 2).
* Read. A beat in cycle 0 with ``cfg_in_rd[0]`` set returns the word on
  ``rdbk_own_data`` with ``rdbk_own_valid`` in cycle 3. A read in the same beat
  as a write of that word, or in a later beat, returns the new word.
* Readback lane: ``rdbk_pass_data`` and ``rdbk_pass_valid`` are
  ``rdbk_in_data`` and ``rdbk_in_valid`` registered once. The north tile's word
  therefore reaches the sector control two cycles after the south tile's.
* Frame-bus lane: ``fb_out_*`` are ``fb_in_*`` registered once.
* ``run`` is bit 0 of the run lane register, voted.

Tile reset
~~~~~~~~~~

The tile registers ``rst_n`` in three voted flops, so one upset cannot reset a
tile. The voted tile reset clears the read strobe, valid and run registers of
the lanes. It does not touch the write strobes, the configuration latches or
the lane data. The sector drops a reset's write beats at its own first lane
register, together with their SRAM writes (Reset), so a write beat that has
passed it reaches the latches of both rows.

Sector control
--------------

Frame bus
~~~~~~~~~

The frame bus carries one beat per cycle: ``fb_in_data[31:0]``,
``fb_in_addr[15:0]`` and ``fb_in_valid``. The header in ``fb_in_addr`` is:

========== ========= =========================================================
Bits       Field     Meaning
========== ========= =========================================================
[15:14]    command   0 word, 1 latch-only word, 2 reference, 3 no operation
[13:10]    hop       sectors still to pass
[9:8]      tile      0 to 3
[7]        reserved  must be 0
[6:2]      frame     0 to F - 1
[1:0]      word      0 to 3 (0 for a reference)
========== ========= =========================================================

The pipeline has exactly three register stages from the south pins to the north
pins: stage 1 at the south pins in the sector control, stage 2 in the frame-bus
lane of ``u_tile_sw`` and stage 3 in that of ``u_tile_nw``, which drives
``fb_out_*``. A beat at the south pins in cycle 0 leaves the north pins in
cycle 3. A valid beat with hop 0 and a command other than 3 is taken by this
sector and leaves the north side as an empty cycle (``fb_out_valid`` low, data
and header as received). Every other valid beat with a hop count above 0
leaves with its hop count one less. A beat with hop 0 and command 3 is dropped
without effect. The lanes of the east column carry no frame bus.

Loader
~~~~~~

A frame is five beats: its words 0 to 3 (command 0) and then its reference
(command 2), whose ``data[15:0]`` is the CRC-16 of the four words and whose
``data[31:16]`` is 0. The loader takes one beat per cycle.

* A word goes to the tile's latches through its column's configuration lane, to
  golden SRAM ``t`` at ``4f + w``, and its check byte to the check SRAM at
  ``{t, 4f + w}``.
* A reference goes to golden SRAM ``t`` at ``128 + f`` with its check byte.
* A latch-only word (command 1) goes to the latches alone. It plants an upset
  through the pins and is not part of any frame. It leaves the open frame and
  the fault marks as they are.
* The loader keeps one open frame (tile, frame, CRC, next word). A word 0 opens
  it. A word that does not continue the open frame in order breaks it. A
  reference closes it. If the reference names another frame, the frame is
  broken or incomplete, or the CRC of the four words differs from the
  reference, the loader logs ``LOAD_CRC`` for the reference's tile and frame and
  counts it. A beat lost to reset or to the link is therefore never sealed in
  silently.
* A word or reference of frame (t, f) clears that frame's fault mark.

CRC-16
~~~~~~

The CRC is CRC-16/CCITT with polynomial 0x1021, initial value 0xFFFF, no
reflection and no final XOR. It runs over the frame's words 0 to 3 in order,
each from bit 31 down to bit 0. The hardware takes one word per cycle.

SEC-DED
~~~~~~~

Every golden word has an 8-bit check byte ``c``. Data bit j (0 to 31) has the
column ``h[j]``, the j-th 8-bit value of weight 3 in increasing order (0x07,
0x0B, 0x0D, 0x0E, 0x13, ...). Check bit i is the XOR of the data bits whose
column has bit i set. The syndrome is the stored check byte XOR the recomputed
one.

================================= ============================================
Syndrome                          Outcome
================================= ============================================
0                                 no error
equal to ``h[j]``                 data bit j is flipped and corrected
weight 1                          check bit error, data correct
any other value                   uncorrectable (double error)
================================= ============================================

Scrubber sweep
~~~~~~~~~~~~~~

The sweep checks all four tiles in lock step, four cycles per frame. A
free-running phase counter (0 to 3) paces it. In the frame slot of frame f that
starts in cycle T (phase 0):

====================== ======================================================
Cycle                  Action
====================== ======================================================
T + p, p = 0 to 3      both column lanes read word p of frame f in both tiles
                       (``cfg_in_rd = 2'b11``)
T + t, t = 0 to 3      golden SRAM t reads ``128 + f`` on port 0, and the check
                       SRAM reads ``{t, 128 + f}`` on port 1
T + 4 to T + 7         south tiles' words enter their CRC engines
T + 6 to T + 9         north tiles' words enter their CRC engines
T + 12                 all four tiles of frame f are judged
====================== ======================================================

Frame f + 1 starts in cycle T + 4, so the sweep reads the sector at one word
per tile and cycle, and a full sweep takes 4F cycles (76 at six clusters).
A reference with a single error is corrected on the fly for the comparison. A
tile's frame is judged as follows.

* The loader has the frame open: not judged.
* The frame is marked: judged, but neither repaired nor logged.
* The reference is uncorrectable: ``GOLDEN_DOUBLE`` is logged and counted, and
  the frame is marked.
* The CRC equals the reference: pass.
* Otherwise the frame fails and is repaired.

Repair. The sweep stops issuing, drops frames f + 1 and f + 2, which are still
in flight, and repairs each failing tile of frame f in tile order. For each,
the four golden words and their check bytes are read (golden port 0 and check
port 1), corrected, written into the latches through the lane, and read back
once. If the CRC now equals the reference the scrubber logs and counts
``REPAIRED``, otherwise ``PERSISTENT`` and marks the frame. If a golden word is
uncorrectable, nothing is written and ``GOLDEN_DOUBLE`` is logged, counted and
marked, unless the frame is already marked. The sweep then resumes with frame
f + 1.

A judgement that finds an uncorrectable reference and no failing tile stops the
sweep in the same way. The sweep drops the frames in flight, logs the tiles in
tile order and resumes with frame f + 1, so it loses time once for each such
frame (Interface specification, Observable rates). The frame is marked, and
later sweeps pass over it at full rate.

The sweep counts a completed sweep each time it judges frame F - 1.

Background golden scrub
~~~~~~~~~~~~~~~~~~~~~~~

The golden scrub uses the golden port-0 cycles that the sweep leaves. In phase
p it serves tile (p + 1) mod 4, which the sweep does not read in that cycle.
Each tile has its own pointer over the golden addresses 0 to 4F - 1 and then
128 to 128 + F - 1, so one pass over all four tiles takes about 4 x 5F cycles (380 at six
clusters).

* A word is read on golden port 0 together with its check byte on check port 0,
  and decoded two cycles later.
* A single error is written back (word and check byte) three cycles after the
  read, and counted as ``GOLDEN_CORRECTED``. The write-back takes check port 0
  in that cycle, and the read it displaces is retried in the tile's next slot.
* An uncorrectable frame word is logged as ``GOLDEN_DOUBLE`` and marked, unless
  the frame is already marked. The sweep and the golden scrub each see the
  other's mark one cycle before it reaches the marks, so an uncorrectable word
  or reference that both find is logged and counted once.
* An uncorrectable reference is logged and marked in the same way and then
  rebuilt: the four words of the frame are read in the tile's next four slots
  and corrected, their CRC is written as the new reference with its check byte,
  and the rebuild counts as ``GOLDEN_CORRECTED``. If one of the words is
  uncorrectable the rebuild is abandoned. The other tiles wait during a
  rebuild. The rebuild writes no word back. A single error in one of the
  frame's words is written back and counted when the pointer reaches that
  word.
* A golden-word fault injection from AHB-Lite is carried out by the golden
  scrub in the tile's next slot, ahead of the pointer. It reads the word and
  its check byte and writes them back XORed with the two masks.

Ordering with the loader
~~~~~~~~~~~~~~~~~~~~~~~~

The loader has priority over every other user of the lanes and SRAMs. A beat
taken by the loader abandons every frame check, golden-scrub operation and
pending injection step in progress, and every repair that has not yet sent a
lane write, without a log entry. The sweep, the golden scrub and a pending
injection resume after 8 cycles without a loader beat, at the frame and
addresses where they stopped.

A repair that has sent a lane write completes and is logged. When one of its
write beats meets a loader lane beat on the same column, the arbiter drops the
repair's beat, and the repair sends all four words again from the next slot
start. A word or reference of the tile and frame under repair abandons the
repair at any step, without a log entry. A golden write-back, reference
rebuild or frame repair therefore never writes data read before a newer load
of that frame, and every repair that has changed the latches is logged once,
unless a newer word or reference of its frame abandons it.

SRAM ports
~~~~~~~~~~

================= ==================================================== =========
Port              Users, highest priority first                         Note
================= ==================================================== =========
golden t, port 0  loader, repair, sweep reference, golden scrub and
                  injection
golden t, port 1  none                                                  tied off
check, port 0     loader, golden scrub write-back, golden scrub read
                  and injection
check, port 1     sweep references, repair                              read only
================= ==================================================== =========

The check SRAM wrapper holds a port-0 write for one cycle when it meets a
port-1 read of the same address in the same cycle, and refuses a new port-0
request in the cycle that it spends on the held write. With the schedule above
the two ports never meet, so the hold is a safeguard. While ``scan_en`` is high
every SRAM chip select is held off.

Memory maps
~~~~~~~~~~~

================ ========================= ===================================
Macro            Address                   Content
================ ========================= ===================================
golden t         4f + w                    word w of frame f
golden t         128 + f                   ``{16'h0000, CRC}`` of frame f
check            ``{t[1:0], a[7:0]}``      check byte of golden t address a
================ ========================= ===================================

The macros are ``sky130_sram_1kbyte_1rw1r_32x256_8`` (golden, one per tile) and
``sky130_sram_1kbyte_1rw1r_8x1024_8`` (check). Read data arrives after the
falling edge and is registered on the next rising edge, so a read issued in
cycle i is in a register in cycle i + 2.

Triplicated state
~~~~~~~~~~~~~~~~~

The scrubber's control state (phase, sweep frame, state machine, repair tile
and word counters, golden-scrub pointers and state) and the run bits are held in
three copies, voted on every update. Each copy is a separate register marked
``keep``, and synthesis keeps them apart. The data path (CRC engines, captured
words, fault marks, counters and log) is not triplicated.

Run
~~~

``CTRL.RUN[t]`` enables tile t. The sector drives the west lane's run bits as
``{RUN[2], RUN[0] delayed one cycle}`` and the east lane's as
``{RUN[3], RUN[1] delayed one cycle}``, so a tile of the south row sees its bit
on the same edge as the tile above it. All four tiles therefore start and stop
on the same edge when one CTRL write changes their bits. Clearing a run bit
returns that tile's user registers to their initial values.

Reset
~~~~~

``rst_n`` is synchronous. The AHB-Lite slave, frame-bus stage 1, the loader and
the scrubber take it straight from the pin, so no transfer is taken or lost
around the edge where reset ends. The sector control has no reset register.
Reset clears every valid bit of the frame-bus stages, the loader's open frame,
the scrubber and golden scrub state, the log, the counters, the marks and CTRL.
It does not change the SRAMs or the latches. ``rst_n`` must be held low for at
least four cycles so that both tile rows are reset. The column controller holds
its stream while any sector of the column is in reset.

Floorplan
---------

Tile
~~~~

The tile is near square, at 48% final utilization (cells, tree, repair and taps
over the core, fill excluded), routed on met1 to met4, with met1 rails and met4
straps as its supply pins. Each edge's switch-box logic sits by that edge's
pins. The S and N edges carry one pin band at the same offset, holding the
tracks, the three lanes and the global pins. The E and W edges carry tracks
only. A pin and the pin it faces across a channel sit at the same offset, on the
same layer and track. The tile pitch (tile plus channel) is a multiple of
0.92 um in x and 2.72 um in y.

Sector
~~~~~~

::

              north: fb_out_*, trk_n_*            (port ring on N, E, W)
  +-+--------------------+--+--------------------+-+
  | | u_tile_nw          |  | u_tile_ne          | |
  | +--------------------+--+--------------------+ |   channels <= 20 um
  | | u_tile_sw          |  | u_tile_se          | |
  +-+--+-----------------+--+--+-----------------+-+
  |  A | golden sw (N)       | B | golden se (N)    |
  |    | logic band: control logic, check SRAM      |
  |    | golden nw (FS)      |   | golden ne (FS)   |
  +----+---------------------+---+------------------+
      south: fb_in_*, trk_s_*, ahb_*, clk, rst_n, scan_*

* The four tiles sit in R0, with channels of at most 20 um. Facing tracks keep
  their index: ``trk_e_o[t]`` of a west tile drives ``trk_w_i[t]`` of the east
  tile beside it, and ``trk_n_o[t]`` of a south tile drives ``trk_s_i[t]`` of
  the tile above it.
* A ring of rows about 15 um wide inside the N, E and W edges holds a buffer
  for every sector port and the ties of the north tiles' lane inputs. Pins cross
  it straight.
* Corridors A and B, at most 120 um wide, run through the control strip under
  the south tiles' pin bands. They carry ``trk_s_*``, the frame bus from stage
  1 to ``u_tile_sw`` and the port buffers of those pins. ``fb_in_*`` sits at the
  same x as ``fb_out_*`` and ``trk_s_*`` at the same x as ``trk_n_*``.
* Golden SRAMs face the logic band with their port-0 pins. The check SRAM sits
  in the logic band with rows on all four faces. SRAMs keep 60 um apart and
  keep a clear band of about 20 um on their far faces for the port-1 ties.

Clocking and power
------------------

* The sector tree runs from the south pin through one shared trunk to the
  junction of the channels, then to the four tile clock pins, the sector
  control's flops and the six SRAM clock pins. The tile pins are balanced with
  the tile's own insertion delay.
* There are eight scan chains: chains 0 to 3 run through tiles 0 to 3 and
  chains 4 to 7 through the sector control.
* The sector has a met4 and met5 mesh, fed at the sector-edge ends of the met5
  straps. The 3% static drop per rail is split as 2% for the sector grid and 1%
  inside the tile, with 4 mW per SRAM macro.
