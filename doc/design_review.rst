Design review
=============

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. Each case below was worked by hand
against the plan and the kit's views. The plan was fixed before the RTL was
written, and each row names the test or run that shows the fix. Bench runs are
those of the sector testbench (``+test=NAME``), and scripts are under
``scripts/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - high
     - A 16-bit counter split over two clusters of one tile needed its carry
       to leave the tile, because a crossbar saw only incoming tracks and its
       own registers.
     - Each crossbar also sees a subset of the tile's own outgoing tracks.
       Loops still pass a switch-box input.
     - Model places the counter and a five-input function; bench
       ``workload`` checks them, and ``dense`` uses every element and
       multiplexer of the four tiles. A carry leaves only on its cluster's
       home edges and a crossbar reads only those of its own, so the two
       clusters must share a home edge. At six clusters the counter takes
       clusters 3 and 4 of tile 0, and the carry reaches the carry-in
       multiplexer over an own E track. At seven to ten clusters it takes
       clusters 0 and 1, which share the S edge, and the carry reaches only a
       LUT input of cluster 1, so the model adds it in LE 8. A tool that maps
       user designs must allow for both.
   * - DR-2
     - high
     - Golden port-1 pins face away from the logic and had no rows; five SRAM
       clocks were counted where ten existed.
     - Goldens use port 0 alone with port 1 tied off from a clear band. The
       check SRAM sits in the logic band with rows on all faces. Six SRAM
       clock sinks.
     - Floorplan check script (macro faces, clear bands, orientation) in CI;
       global route without overflow and sector ``electrical`` in the first
       full pass.
   * - DR-3
     - high
     - The sector outline equalled the array, so north, east and west ports
       met tile pins with no room for port buffers or ties.
     - A ring of rows about 15 um wide on N, E and W holds port buffers and
       ties. Pins cross it straight.
     - Floorplan check script (ring and pin sides); sector ``electrical`` and
       the alignment script in the first full pass.
   * - DR-4
     - high
     - A registered reset let an AHB-Lite write complete in the first cycle
       after reset while the slave was still in reset. A short reset in
       mid-load dropped words from latches and golden copy alike, and nothing
       was logged.
     - Port logic resets from the pin. The reference travels in the bitstream
       as the fifth beat and the loader checks it. Frame-bus valid bits clear
       in reset.
     - Bench ``reset`` (write and beat in the first cycle after reset, reset
       in mid-load with the damaged frames logged) and ``bad_reference``.
   * - DR-5
     - high
     - One upset in a single reset register reset all copies of the scrubber
       state.
     - The sector control has no reset register. Each tile registers reset in
       three voted flops.
     - Three-copy count script (``make check-triplicated``), which passes on
       both synthesized netlists; the gate-level forcing run comes with the
       first full pass.
   * - DR-6
     - high
     - A double error in a reference was logged on every sweep. Golden words
       were never scrubbed, and a frame that failed after repair had no end.
     - Background golden scrub with write-back and reference rebuild, sticky
       fault marks, one re-read after repair.
     - Bench ``secded`` (double error over 40 sweeps logs once; a second
       golden error after one golden pass still repairs) and ``scrub``.
   * - DR-7
     - medium
     - The three copies of the scrubber state share one next state, so
       synthesis merges them.
     - Copies are separate registers marked keep, and synthesis keeps them
       apart.
     - Three-copy count script, which passes on both synthesized netlists and
       fails on a netlist with merged or missing copies.
   * - DR-8
     - medium
     - An injection, a counter clear or a log read meeting another request in
       the same cycle had no stated outcome.
     - Goldens no longer use port 1. The Interface specification states the
       outcome of every meeting.
     - Bench ``collide``, each case timed to the exact cycle.
   * - DR-9
     - medium
     - Random latches drove random values into loaded neighbors during
       loading, and a loop through four tiles could oscillate.
     - A run level per tile holds switch-box outputs low until set after
       loading.
     - Bench ``fabric`` (outputs low while neighbors toggle during the load)
       and the four-state reset simulation (``make check-four-state``), which
       sees every track output low from the fourth cycle of reset.
   * - DR-10
     - medium
     - About 2 ns of unshared clock latency to the north tiles costs about
       0.2 ns of setup at ss and 0.1 ns of hold at ff across tiles.
     - One shared trunk to the channel junction. Tile budgets reserve 0.2 ns
       (ss) and 0.1 ns (ff).
     - Flat timing at ss and ff in the first full pass.
   * - DR-11
     - medium
     - Abutted sectors left the south pins of upper sectors facing tile
       edges.
     - A die channel between sector rows, with facing pins aligned across it.
     - Integration notes; alignment script across the channel in the first
       full pass.
   * - DR-12
     - medium
     - Scan shift wrote memories and latches at random.
     - Every SRAM select and configuration write gate is held off while
       ``scan_en`` is high.
     - Scan shift simulation through every chain in the first full pass.
   * - DR-13
     - medium
     - A tile pitch of 640 um is off the met4 pitch and the row height, so
       pins of the east and north tiles leave the track grid.
     - The tile pitch is a multiple of 0.92 um in x and 2.72 um in y.
     - Floorplan check script; alignment script in the first full pass.

Second review
-------------

A second reading of the plan found five more cases. Each held for the plan and
was fixed in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-14
     - high
     - Logic-element registers saw no clock edge during reset or loading, so
       user logic started from random values and the three copies could
       differ.
     - While a tile does not run its cluster clocks are on and every register
       loads its configured initial value.
     - Bench ``fabric`` (initial values on the first cycles after run, and
       again after RUN is cleared and set).
   * - DR-15
     - high
     - A golden write-back could restore an old word over a newer load of the
       same frame, sealing in stale data.
     - A loader beat abandons every golden-scrub operation, repair and frame
       check in progress, and they resume after 8 idle cycles.
     - Bench ``collide`` (loader beats during a repair and a golden scrub).
   * - DR-16
     - high
     - One upset in an unprotected run bit stopped a tile for a cycle and
       corrupted user state without a log entry.
     - Run bits are voted registers in the sector control and in every tile's
       lane, the forwarded bit included.
     - Three-copy count script (two run bits in every tile, four RUN bits and
       their delayed copies in the sector control).
   * - DR-17
     - medium
     - The north tiles started one cycle after the south tiles, because the
       run bit for the north row passes one more lane register.
     - The sector delays the south row's run bit by one cycle, so all tiles
       start and stop on the same edge.
     - Bench ``fabric`` (first output change of south and north tiles on one
       edge).
   * - DR-18
     - medium
     - Scan shift could set the run register and let unconfigured loops
       oscillate.
     - Switch-box outputs are forced low while ``scan_en`` is high, whatever
       the run register holds.
     - Bench ``fabric`` (``scan_en`` high while running); scan shift
       simulation with random latch contents in the first full pass.

Review of the connection patterns
---------------------------------

The first full pass left the tile at 36.5% utilization against 48% and its
track-input path 2.6 ns short at ss (R12, R27), because every track reached all
six crossbars and every switch-box output drew from clusters across the tile.
The first proposal for shorter connections, plain locality by edge, was
reviewed against the requirements and the plan (DR-19 to DR-23). The variant
that was built (home edges, R30) was then reviewed afresh by a reader who had
only the requirements and the changed sections of the specification
(DR-24 to DR-29).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-19
     - high
     - With crossbars fed only by their own edges, ``trk_e_i[5]`` reaches a
       west-middle cluster only by a turn through the W switch-box output (a
       cut cell, four multiplexer gates, about 600 um), which is untimed and
       also takes ``trk_w_o[5]``.
     - Every incoming track feeds the crossbars of the clusters whose home
       holds its edge. A track of another edge in every crossbar (select 20)
       was tried and cost 7% of routing usage and four times the overflow
       (R30), so the home edges keep all eleven track selects.
     - Model rule (every incoming track feeds a crossbar directly); bench
       ``dense`` and ``fabric``.
   * - DR-20
     - high
     - With switch-box pools local to an edge, a one-edge cluster's registers
       cannot reach the other edges, and 7 of 15 cluster pairs share no edge,
       so a 16-bit counter over such a pair cannot be placed inside the tile.
     - Selects 4 to 11 of every switch-box output take registers of the whole
       tile. Every ordered cluster pair keeps a link through the tile's own
       outgoing tracks.
     - Model rules (registers reach every edge, every ordered pair linked);
       DR-1 counter in ``fabric``.
   * - DR-21
     - high
     - The N and S track pins all sit in the first 22 um of their edges, so
       clusters beside the N or S edge still put the critical track net
       (``trk_s_i[14]``) across about 600 um with 15 to 30 loads.
     - Tracks are assigned by pin group: the band's S tracks feed the cluster
       at the band's S end, its N tracks the cluster at its N end.
     - Global-route trials at the 48% outline with placed timing at ss (R30).
   * - DR-22
     - high
     - R12 at the 48% core needed about 20% less wire, and locality alone
       plausibly removes about half of that; fenced regions made the wire
       longer.
     - Each variant was judged at global route before it landed (R30). The
       even split of clusters between the west and east sides removed the
       crowding that pushed the switch box into the far corner, so fewer
       track inputs per multiplexer were not needed.
     - R30: usage and overflow of four variants.
   * - DR-23
     - medium
     - Switch-box selects of output x lived in cluster x mod 6 and the tile
       frame's initial values of 32 elements shared one word, so 224 of 384
       select bits and the initial-value gates crossed the tile (11 latch gates
       at 430 ps slew).
     - Selects sit in the cluster that holds their edge, or in a tile-frame
       word of that edge, and each cluster's initial values sit in its own
       frame (bit map change).
     - Clock slew of the latch gates in the tile's sign-off run; model and
       bench on the new bit map.
   * - DR-24
     - medium
     - At nine clusters the local pool index (5t + 7(s - 12) + e) mod 45 can
       only be 0, 2, 3 or 4 mod 5 on the W edge, so ``o`` of LE 27 and the
       carry-out of cluster 3 reach no switch-box output.
     - The index steps by 11t, which reaches every local signal at six to ten
       clusters.
     - Model rule (every ``o`` and carry-out leaves the tile) at every
       accepted cluster count.
   * - DR-25
     - medium
     - The specification did not say when the write data register loads, so a
       design that loads it with the strobe writes word w + 1 into word w's
       latches on back-to-back writes.
     - The register loads on the edge that opens the word's gate and holds
       until the tile's next write (Configuration store).
     - Bench ``workload`` and ``frame_bus`` load every frame as back-to-back
       words and read them back.
   * - DR-26
     - medium
     - The specification did not say whether a crossbar reads a track before
       or after its cut cell. After the cut every path from a track pin
       through a crossbar would be untimed.
     - Crossbars read the track at the pin, ahead of the cut cell.
     - ``scripts/check_loop_cuts.tcl``; the tile's setup paths from
       ``trk_*_i`` in every run record.
   * - DR-27
     - low
     - Word 1 of a cluster's last frame mixed switch-box selects with cluster
       fields, and two selects spanned two words, so one gated clock served
       both the cluster and the switch box.
     - Initial values move to B + 310 and the selects to B + 320 + 4n, so
       words 2 and 3 of that frame hold selects alone and none spans two
       words.
     - Bit-map test in the model; clock slew of the latch gates.
   * - DR-28
     - low
     - A tile-frame word without a used bit would still get a gate that
       clocks no latch.
     - A word without a used bit has neither gate nor latch (Configuration
       store).
     - Synthesized netlist of R30's last variant: 72 word gates for the 72 words
       with used bits.
   * - DR-29
     - low
     - L, F and the holder lists were used without definition, and K was both
       a count and a list.
     - L = 8C, F = 3C + 1, K_e and J_e are defined where they are used.
     - None needed.

After the RTL freeze
--------------------

Directed bench tests written from the specification, and a reading of the tile
constraints, found the cases below in the frozen RTL. Each fix is the RTL or
constraint change that its row names.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-30
     - medium
     - The sweep judged a frame from 1 cycle before to 1 cycle after the
       golden scrub decoded the same uncorrectable reference. Each side looked
       at the frame's mark only when it decided, and the other side's mark
       came later, so both logged ``GOLDEN_DOUBLE`` and CNT_GDOUBLE counted
       the reference twice.
     - The sweep looks at the mark again when it reaches the tile and makes no
       entry if the frame is marked by then. The remaining cases are DR-33.
     - Bench ``sweep_double`` (references of frame F - 1 in all four tiles,
       with the judgement from 2 cycles before to 5 cycles after each
       decode). Before the fix three of the eight offsets logged twice and
       CNT_GDOUBLE reached 7 for 4 references.
   * - DR-31
     - high
     - A reset dropped the latch writes of word beats taken three cycles
       before ``rst_n`` fell (four for the north row) while their golden and
       check writes went out, so the latches kept the old word and the column
       controller, which resends only the last two cycles' beats, did not
       resend it.
     - The arbiter's second lane register and the tiles' write strobes are
       not reset. A reset drops a beat at the first lane register and at the
       SRAM enables on one edge, so its writes complete or are dropped
       together.
     - Bench ``reset`` (a word beat 1 to 6 cycles before a reset of four
       cycles, tiles 1 and 2, latch and golden word) and ``tile_lane_tb``.
   * - DR-32
     - medium
     - A repair cut short by clearing SWEEP_EN or by a loader beat after it had
       written the latches was never logged or counted, since the sweep later
       found the frame passing.
     - SWEEP_EN low lets a repair finish. A loader beat abandons a repair only
       before its first lane write or when it loads the frame under repair.
       A repair beat that the arbiter drops for a loader beat sends the four
       words again from the next slot start.
     - Bench ``collide`` (both cuts at 0 to 29 cycles after STATUS[1] rises).
   * - DR-33
     - medium
     - One uncorrectable golden address was logged and counted twice when the
       golden scrub decoded it in the cycle of the sweep's turn for the tile
       or the cycle after, and when a repair read a word that the golden scrub
       had already logged.
     - Each scrubber also looks at the other's mark in the cycle before it
       reaches the marks, and a repair's uncorrectable word looks at the mark.
     - Bench ``sweep_double`` (references and words behind repairs of
       earlier tiles, 24 trials).
   * - DR-34
     - medium
     - The two-cycle exception from the configuration latches also covered the
       same-beat readback into ``rdbk_own_data``, which must close in one cycle
       so that a repair reads back the word it wrote.
     - A one-cycle pair from the latches to the readback registers follows
       the two-cycle lines in the tile constraints and in flat timing.
     - ``report_checks`` on the synthesized tile at ss: required time 26.12 ns
       before, 12.79 ns after.
   * - DR-35
     - medium
     - A latch-only word to the tile and frame under repair, taken after the
       repair's first lane write, abandoned the repair, so the latches held
       the golden words with no ``REPAIRED`` entry or count. A latch-only
       word leaves the golden copy and the reference as they are, so it is no
       newer load of the frame.
     - Only a word or reference of the frame under repair abandons a repair
       that has written the latches.
     - Bench ``collide``: latch-only trials at 1 to 30 cycles after STATUS[1]
       first reads 1 (12 of 30 fail before the change), and reload trials
       that catch a copy of the RTL in which a word no longer abandons the
       repair.
