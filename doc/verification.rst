Verification
============

The sector is verified against the Specification and the Interface
specification. A Python reference model comes first and writes the test
inputs. The self-checking sector testbench drives only the sector pins and
checks what the Interface specification states. Sign-off runs that testbench
on the RTL and on the netlists, measures its coverage and plants mutants. Two
short scripts of our own cover what sign-off does not count or simulate: the
three copies of every voted register, and the outputs that must be known after
reset.

Reference model
---------------

The model (``model/``) covers the frame bus, the loader, CRC-16, SEC-DED, the
sweep and repair, the golden scrub, the AHB-Lite register map and the fabric's
logic. Its tests are in ``tests/test_model.py`` and run under pytest in about 45 s,
most of it in building the dense family.

* CRC-16 check value and word order, SEC-DED columns, every single error
  corrected and double errors detected.
* Frame-bus header encoding, hop count and bitstream order.
* The configuration bit map at 6, 8 and 10 clusters, with no field
  overlapping another.
* The loader logging a broken frame and a wrong reference, the sweep repairing
  and marking, and the golden scrub correcting words and rebuilding a
  reference.
* The sweep's restarts over uncorrectable references, the intervals between
  SWEEP_COUNT increments around them, and the count that entries of frame F - 1
  carry.
* The latch readback's slot start and ready cycle, alone and against streams
  of beats on either column.
* Counter saturation and clear, the full log and CNT_DROPPED, and MARKS.
* The connection patterns at 6 to 10 clusters: every incoming track feeds a
  crossbar directly, every register reaches every edge, every o and carry-out
  reaches some switch-box output, every ordered cluster pair is linked, and
  every loop passes a cut. Each rule is also run once on a pattern broken on
  purpose, where it must fail.
* A combinational loop through four tiles is rejected, and tracks stay low
  until run and during scan shift.
* The generated fabric workload (a 16-bit counter over two clusters that
  share a home edge, a five-input function, paths across tiles and sector
  edges), and that ``tests/cases/`` is what the generator writes today.

``model/make_cases.py`` writes two cases into ``tests/cases/``. The case
``workload`` is a full sector image with its bitstream, golden words, check
bytes, references and 200 fabric vectors. The case ``bad_reference`` is a
bitstream with broken frames and wrong references, and the ``LOAD_CRC`` entries
that the model expects.

The dense cases ``dense_1`` to ``dense_3`` and ``carry`` are one family of full
sector configurations, in which each crossbar multiplexer takes a different
group of sources in each where it can. ``dense_4`` is ``dense_3`` with a few
crossbar selects of tile 0 that the family leaves out (``TARGETED_SELECTS`` in
``model/make_cases.py``). Each LE behind one of them takes the parity LUT, a
track from a neighbor tile behind one is fed from a sector input pin through
that tile's switch box, and a register behind one has its cluster clocked, so
every change of that input reaches a track. Only its 9 changed frames are
loaded. The family is drawn from seed 0xDE09, the first after the earlier
seed whose views still cover every target signal and give 40 or more outputs
of each tile their constant select under the current connection patterns.

``dense_5`` is ``dense_4`` with every cluster clocked and every
switch-box output on a register of group 1 or 2 at a select other than the
group's first. Each output takes the register group that the family never
gives it, where there is one, because the rotation gives each output of a tile
a register of one group only. Its 28 changed frames are loaded.

The ``carry`` case also holds a configuration rewrite. The generator flips one
select bit of a switch-box output that is a sector pin and that no crossbar of
its tile reads, so the flip changes that pin alone and no register can take
the value that an open latch passes. It writes the rows of the changed
configuration, from the same inputs, to ``rewrite.hex`` and names the latch
word, its new value and the vector line of the beat in ``expect.txt``. The bit
is chosen so that the pin differs between the two configurations in the
cycles 2 and 3 of the write. At six clusters it is bit 0 of output S0 of tile 0
(``trk_s_o[0]``), frame 2 word 2.

Sector testbench
----------------

The testbench (``tb/sector_tb.sv`` with its runs in
``tb/sector_tb_tests.svh``) is written from the Interface specification. It
plants every fault through the pins, with latch-only beats and AHB-Lite fault
injection. The tile is verified inside it, as the four instances of the
sector. A run is selected with ``+test=NAME``, and each run ends with
``BENCH PASS`` or ``BENCH FAIL``.

Monitors check every cycle of every run at the falling edge:

* ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, and ``ahb_hrdata`` is 0 in
  reset.
* A beat at the south pins leaves the north pins three cycles later with its
  hop count one less, leaves as an empty cycle if it was taken, and is never
  forwarded from reset.
* A tile whose RUN bit was clear four cycles earlier, or any tile while
  ``scan_en`` is high, drives no track.

The testbench also records the taken word and latch-only beats of each column
and the first cycle after every reset. Every latch read through RDBK_ADDR, in
any run, must clear STATUS[4] in exactly the cycle that the readback rule of
the Interface specification gives from them.

=================== ==========================================================
Run                 What it covers
=================== ==========================================================
``workload``        Load of the full image, then sweep, golden scrub, fabric
                    vectors and passing frame-bus traffic together. It prints
                    the sweep period, the frames per tile, the frame-bus
                    latency and the golden-scrub period.
``framebus``        Passing traffic with every hop count, frames taken between
                    no-ops and idle cycles, reset in mid-traffic, and the same
                    frames again right after reset.
``scrub``           Upsets in one tile and in one frame of all four tiles,
                    repair in tile order, persistent faults and their marks,
                    clearing a mark, and a reload clearing it.
``secded``          Single and double errors in golden words and references,
                    a double error in a reference over many sweeps (logged
                    once), a repair through a corrected word, a repair that
                    meets a double error, and the reference rebuild. Two
                    single errors in consecutive words of tile 0 must be
                    written back exactly one slot (4 cycles) apart while the
                    sweep reads check port 1 in every cycle.
``ahb``             Reset values, a write in reset, read after write, other
                    sizes, SEQ, transfers not taken, unmapped, read-only and
                    W1C addresses, the readback window, injection, STATUS,
                    the full log and counter clears.
``collide``         Meetings timed to the exact cycle: a counter clear and an
                    increment, a LOG read and a push to an empty and to a full
                    log, a MARKS write and a mark being set, and injections at
                    the sweep's reference reads. Also loader beats during a
                    repair and after an injection, a frame held open in the
                    loader, the readback window during the sweep, and
                    SWEEP_EN cleared in mid-sweep. Last, the sweep and the
                    golden scrub log ``GOLDEN_DOUBLE`` in the same cycles,
                    once with room in the log and once with a full log.
                    Its checks fail on an RTL copy whose log takes the golden
                    scrub's entry first and whose CNT_DROPPED counts two drops
                    in one cycle as one.
                    Then repairs cut short, 0 to 29 cycles after STATUS[1]
                    first reads 1, by clearing SWEEP_EN and by a latch-only
                    beat to another tile. Each repair is logged and counted
                    once, also over a whole sweep afterwards, and one cut
                    short by SWEEP_EN completes before the sweep is set
                    going again. These checks fail on the RTL at commit
                    c8dd3b8.
                    Then a beat to tile 2 meets tile 0's repair write beats.
                    After a reset, an upset of three bits in word 0 of
                    a frame of a south or a north tile with the sweep on. In
                    cycle S + d, where S is the first cycle in which
                    STATUS[1] reads 1 and d runs from 1 to 30, a latch-only
                    beat writes another word of that frame with the value
                    that it holds. Every trial must give one REPAIRED entry
                    and one count, and the latches must hold the four words
                    as loaded. These checks fail on the RTL at commit
                    25faa36.
                    Last, the same upset in tile 1 or tile 2 is met from cycle
                    S + d, at eight values of d from 11 to 22, by a reload of
                    its frame (four new words and their reference), which must
                    leave no entry, no count and no ``LOAD_CRC``, the new
                    words in the latches and nothing to log in a later sweep.
                    These checks fail on an RTL copy in which a word of the
                    frame under repair does not abandon a repair that has
                    written the latches.
``reset``           Reset pulses in mid-load with the damaged frames logged,
                    reset during a repair, and an AHB-Lite write and a frame
                    beat in the first cycle after each reset.
                    Then one word beat 1 to 6 cycles before a reset of four
                    cycles, for tile 1 and tile 2. Its latch and, through a
                    repair of its frame, its golden word keep the old word
                    at 1 and 2 cycles and hold the new one from 3 on. These
                    checks fail on the RTL at commit c8dd3b8.
``fabric``          The fabric vectors after RUN, tracks low after RUN is
                    cleared, initial values after RUN is set again, one column
                    at a time, and ``scan_en`` high while the tiles run. The
                    first vectors include the ``config_rewrite`` phase below.
``bad_reference``   The ``bad_reference`` case against the loader rules and
                    the model's expected log.
``dense``           The dense cases ``dense_1`` to ``dense_5`` in turn, each
                    loaded over the one before and checked on every track in
                    every cycle, with the sweep on.
``readback_stream`` RDBK_ADDR written in the first and in the last cycle of a
                    stream of 32 latch-only beats on the tile's column, with
                    the write at each of the four places in its frame slot and
                    every tile read twice, and twice with the stream on the
                    other column. Each trial reads STATUS and then RDBK_DATA
                    in every cycle after the write. STATUS[4] must clear and
                    the word arrive in exactly the cycle that the Interface
                    specification gives, and the word must be the one from
                    before the stream or from the stream as the rule says.
                    Its checks fail on an RTL copy that issues the read at
                    the next slot start whatever the lane carries.
``sweep_double``    Double errors injected right after a sweep completes, in
                    the reference of frame 10 of one tile and then of frame
                    F - 1 of two tiles, with the golden scrub off. SWEEP_COUNT
                    is read in every cycle over the next three sweeps. The
                    sweep that judges the frame must take 4F + 16 cycles and
                    the others 4F, and the entries must carry the count at
                    the start of the longer sweep. Its checks fail on an RTL
                    copy that resumes at the judged frame instead of the next.
                    Then, after a reset each time, the golden scrub and the
                    sweep meet double errors in the references of frame F - 1
                    of all four tiles. Over two trials the sweep judges the
                    frame from 2 cycles before to 5 cycles after the golden
                    scrub decodes a reference, and every reference must be
                    logged, counted and marked once.
                    Last, after a reset each time, one uncorrectable golden
                    address that the golden scrub reaches while the sweep
                    repairs earlier tiles of its frame: the reference of
                    tile 2 or 3 behind repairs in tiles 0 to 2, at the slot
                    where both meet and one slot either side (18 trials),
                    and a word of frame 8 to 10 of tile 1 to 3 with repairs
                    in all tiles before it (6 trials). Each address is
                    logged and counted once. These checks fail on the RTL
                    at commit c8dd3b8.
=================== ==========================================================

The ``config_rewrite`` phase of ``fabric`` checks that a latch written while
its tile runs reaches the fabric as the Specification (Configuration store)
states. The latch-only beat of the ``carry`` case is sent at the south pins
with vector line L, so the tile's lane takes it in cycle L + 4 (south row) or
L + 5 (north row), which is the tile's cycle 0.

=============== ============================================================
Tile cycle      Track output checked against
=============== ============================================================
0 and 1         the rows of the loaded configuration (``fabric.hex``)
2               either row, since the latch is open in its high phase
3 and later     the rows of the changed configuration (``rewrite.hex``)
=============== ============================================================

Every other track is held to its row in every cycle. Errors of the phase are
reported as ``config_rewrite vector``. The golden word is written back with a
second latch-only beat once the vectors end, so the later parts of the run see
the loaded image.

The ``workload`` run gives the figures below at six clusters.

====================== ======== ==============================================
Figure                 Value    Specification
====================== ======== ==============================================
``sweep_cycles``       76       4F cycles
``sweep_frames``       19       F = 3C + 1
``fb_latency_cycles``  3        three cycles south to north
``gscrub_cycles``      380      about 4 x 5F cycles
====================== ======== ==============================================

Tile lane testbench
-------------------

The sector's scrubber uses ``rdbk_own_valid`` of a south tile only to enable
its capture register, and every read that it judges returns on a fixed cycle,
so a tile whose valid is wrong still passes the sector bench. The lane timing
of the Interface specification (Tile ports) is therefore also checked at the
pins of one tile. ``tb/tile_lane_tb.sv`` is an extra bench of the tile's
sign-off configuration, with one run of 400 cycles. Sign-off counts it for
coverage and mutants, but not in ``bench`` or at a release.

* Random beats on the configuration, readback and frame-bus lanes in every
  cycle, with the tile's own RUN bit clear. A third of the beats name words 0
  to 7, so that reads meet earlier writes.
* Reset pulses of one and of three cycles in the traffic. A beat is dropped
  when ``rst_n`` was low in the cycle before it, since the tile registers its
  reset once, but a write is taken in every cycle, since the write strobes
  are not reset.
* Every cycle: ``cfg_out_*`` one cycle after ``cfg_in_*`` with the strobes
  shifted down, ``rdbk_pass_*`` and ``fb_out_*`` one cycle after their inputs,
  ``rdbk_own_valid`` exactly three cycles after a read, the word read back with
  the writes of the same and earlier beats, and every track low.

Sign-off checks
---------------

The command ``signoff`` is configured for the tile and the sector in
``signoff/``. Its function checks are the ones that judge verification.

* ``design`` holds ``design.json`` to the sources and the portable forms.
* ``bench`` runs the twelve testbench runs on the RTL.
* ``coverage`` measures the lines, branches or toggles that the runs reach.
* ``mutants`` plants mutants in the RTL and counts those that a run catches.
* ``gatesim`` runs the testbench on the synthesized and the final netlists,
  from random and all-ones starting states.

Coverage counts all runs together and must reach 90% of the lines and of the
branches at each level. The tile is measured where it stands in the sector
bench. Three pieces of the sector control cannot be reached from any input, and
the sector's sign-off configuration excludes them with their reasons:

* the check SRAM's collision hold, because a port-0 write never meets a port-1
  read of its address (Specification, SRAM ports),
* the log's ordering of a loader entry ahead of a scrubber entry, because the
  loader never pushes in the same cycle as another source,
* a counter increment of 3, which needs all three sources in one cycle.

A counter reaches saturation only after 65,535 events, which no short run
gives, so the two saturating branches of ``saturating_counter`` stay
uncovered.

Equivalence, timing, layout and the rest follow in the same configuration and
are described with the flow.

Three-copy count
----------------

``scripts/count_triplicated.py LEVEL NETLIST`` checks that synthesis and
layout kept the three copies of every voted register apart (Design review,
DR-5, DR-7 and DR-16). The expected registers come from the RTL. The script
elaborates the level with Yosys, with ``voted_register`` read as a black box,
and lists every instance with its ``WIDTH``. For each bit of each register the
netlist must hold exactly one flop named ``copy_a``, ``copy_b`` and ``copy_c``.
Each must be a kit flop (plain or scan), and the three must drive three
different output nets, each connected to at least one load. A copy flop that no voted
register accounts for also fails. The copies share their D net by design,
because all three load the same next value.

The script also holds the counts to the Specification.

================= ======================================= ====================
Level             Group                                   Voted bits
================= ======================================= ====================
tile              tile reset                              1
tile              run bits, the forwarded bit included    2
tile              logic element registers                 8C (48)
sector            scrubber state                          27
sector            golden-scrub state, a pointer per tile  73
sector            run bits, CTRL.RUN included             10
================= ======================================= ====================

The tile rows are fixed by the Specification and checked as stated. For the
sector the script requires each group to be present, CTRL.RUN to be four bits
wide and one golden-scrub pointer per tile. The sector netlist holds the tile
as a hardened block, so the tile's registers are counted at the tile level.

Four-state reset simulation
---------------------------

``scripts/four_state_reset.sh`` simulates the sector RTL in Icarus with the
kit's cell models and a run-time copy of the kit's SRAM models, patched under
``build/checks/four_state/`` because Icarus rejects the shipped files. The
testbench is ``tb/four_state_tb.sv``. Every input other than ``clk`` and
``rst_n`` is driven to a known value. The configuration latches, SRAM contents
and every register start unknown.

``rst_n`` is held low for four cycles, the specification's minimum. A
forwarded frame-bus beat is sent in the first cycle after reset, all 21 listed
registers are read back to back, and the inputs are then held until cycle 240.
RUN is never set. Outputs are sampled 1 ns before every rising edge and
compared with ``===``.

======================================= ============================== ===================
Output                                  Rule                           From
======================================= ============================== ===================
``ahb_hreadyout``, ``ahb_hresp``        1 and 0                        start of the run
``scan_out``                            known                          start of the run
``trk_n_o``, ``trk_e_o``, ``trk_s_o``,  0 until RUN (DR-9)             4th cycle of reset
``trk_w_o``
``fb_out_valid``                        known, and 0 in reset          4th cycle of reset
``fb_out_addr``, ``fb_out_data``        known while ``fb_out_valid``   4th cycle of reset
                                        is 1
``ahb_hrdata``                          0 in reset, known in every     2nd cycle of reset
                                        read data phase
======================================= ============================== ===================

The frame-bus header and data are qualified by ``fb_out_valid``, and
``ahb_hrdata`` by the AHB-Lite data phase, so they may be unknown at other
times. The run must also see all 21 read data phases and exactly one forwarded
beat, so neither data check passes unexercised. The script fails when the
compilation fails, a file is missing, the simulation stops early or does not
end within 600 s.

Seen to fail
------------

Each script was run once on a bad input built under ``build/checks/`` and
failed as shown. The repository RTL was not changed.

============================================ =================================================
Bad input                                    Result
============================================ =================================================
Tile netlist with ``copy_c`` of one logic    FAIL, ``copy_c has 0 flops``
element removed and its readers moved to
``copy_a``
Sector netlist where ``copy_b`` of a         FAIL, ``copies share an output net``
scrubber state bit drives the net of
``copy_a``
Tile netlist with a reset copy turned into   FAIL, ``not a flop`` (a ``dlxtp_1`` latch)
a latch
Missing or truncated netlist                 FAIL, the check could not run
RTL copy with CTRL.RUN reset to 1, so the    FAIL, ``trk_*_o`` unknown from cycle 7
tiles run before any load
RTL copy with CTRL.RUN not reset             FAIL, CTRL reads ``000000x0`` and ``trk_*_o``
                                             unknown
RTL copy with the error counters not reset   FAIL, six counter reads unknown
RTL copy with a syntax error                 FAIL, compilation failed
RTL copy that ends the simulation early      FAIL, the simulation did not reach its end
Time limit cut to 3 s                        FAIL, no result within the limit
============================================ =================================================

What was run
------------

* The model tests pass (63 tests, in about 40 s).
* The testbench runs pass on the RTL through ``signoff run --only design,bench``
  at both levels (the tile through its four instances in the sector bench).
* ``gatesim`` ran in the sector's whole sign-off run of R23 and failed every
  run from all ones. The fabric's loops close through the switch-box cut cells
  once the run registers start at 1, and with zero-delay cells they never
  settle before reset acts. The cut cells now take 50 ps in simulation (a
  delay setting for the tile's netlists and a buffer model, tb/cut_buffer.v,
  at the sector, where the tiles are RTL). Trial ``gatesim`` runs then passed
  the tile's ten runs on its synthesized netlist and the sector's twenty on
  its synthesized and routed netlists. In the sector's whole run of R26,
  ``gatesim`` passed all twenty runs on the synthesized and routed netlists.
  The tile's routed netlist does not exist yet.
* The tile lane run passes on the RTL in the tile's mutation runs. It has not
  yet run in ``gatesim`` on the tile's netlists.
* The runs ``readback_stream`` and ``sweep_double`` came after the whole runs
  of R27 and R28 and belong to the sector's bench alone. All twelve runs pass
  on the RTL in ``signoff run --only bench,coverage``, where the two new runs
  take 10 s and 7 s, and the sector's coverage stays as below. They have not
  yet run in ``gatesim`` or ``mutants``. On an RTL copy with both faults named
  in the runs table, ``readback_stream`` failed in the five trials whose next
  slot start finds the lane busy and passed the five where it is free, and
  ``sweep_double`` failed in both trials.
* After the connection patterns and the bit map were brought to the final
  Specification, the model tests pass and ``tests/cases/`` was regenerated.
  The bench's own map of latched bits then still followed the earlier draft,
  and ``scrub``, ``collide`` and ``readback_stream`` failed on bits that now
  have a latch (bit 31 of word 3) or have none (bits 318 and 319 of a
  cluster). With the map and those trials corrected, ``signoff run --only
  bench`` passes on the RTL at both levels: the sector's twelve runs (70 s in
  all on the loaded build machine) and the tile's ten through its four
  instances. The new ``config_rewrite`` phase passes in both. Its
  check was seen to fail once, on a copy of the ``carry`` case whose changed
  rows kept the old value of ``trk_s_o[0]`` at the end of the tile's cycle 3
  (``config_rewrite vector 47`` differs in that one bit). These runs have not
  been repeated in ``coverage``, ``mutants`` or ``gatesim``.
* ``coverage`` passes at both levels, with the exclusions given above.

  ====== ===================== =====================
  Level  Lines                 Branches
  ====== ===================== =====================
  tile   100% (55 of 55)       100% (23 of 23)
  sector 100% (576 of 576)     99.3% (276 of 278)
  ====== ===================== =====================

* ``mutants`` was first run on the sector with the nine original runs. It
  caught 16 of 30 mutants over all modules and 13 of 20 in control logic,
  short of its 85% and 70%, and the dense fabric runs were added for the
  survivors. The tile's survivors were then crossbar inputs and LUT bits that
  held one value in every dense configuration, so the carry configuration
  takes LUTs of the opposite polarity to the full one before it. The current
  figure is in the README.
* After RTL freeze the mutation runs left five survivors at the tile and two
  at the sector. Each now has a test that fails on it.

  ======================================== =========================================
  Survivor                                 Caught by
  ======================================== =========================================
  tile 0, 13, 16, 30: a crossbar source    ``dense``, where ``dense_4`` sets those
  bit stuck at a select that no dense      selects
  case used
  sector 5: bit 2 of a crossbar select     ``dense``, where ``dense_4`` gives that
  inverted in the decode of group 2        multiplexer group 2
  sector 10: the check SRAM hold with      ``secded``, write-backs in consecutive
  its address compare inverted             words one slot apart
  tile 100: ``rdbk_own_valid`` stuck at 1  the tile lane bench
  ======================================== =========================================

  The crossbar survivors come from the size of the crossbar. Each of its
  6,336 source pins per tile is seen only at its own select, and the dense
  family gives each multiplexer four of its 32 selects, so such
  mutants will keep turning up in new draws and are answered one at a time.
  The check SRAM hold never acts in the design, but with its compare inverted
  it holds every golden-scrub write-back that meets a sweep read of another
  address and refuses the next port-0 request, which costs the golden scrub
  one slot. ``rdbk_own_valid`` stuck at 1 changes no sector pin, because the
  scrubber uses it only to enable captures whose cycle is fixed, so it is
  caught at the tile's own pins. The sector bench alone catches 19 of the 20
  control mutants of the tile, which is what counts at a release.

  The sector bench grows by 381 cycles (2.5%), 233 in ``dense`` and 148 in
  ``secded``, about 5 s of its 115 to 130 s on the loaded build machine. The
  tile lane run takes 0.1 s.
* A later sector draw left one survivor, ``select_low[0]`` of ``u_tile_nw``'s
  switch-box output 47 (``trk_e_o[23]``) stuck at 1 at the A2 pin of its
  group-1 pair gate. The fault ORs source 4 into the output only while a
  select of 5 to 7 is set, and no case gave that output of that tile a
  group-1 select. The rotation gives each output of a tile a register of one
  group only, so the other group's pair gates never saw their select lines
  in half the tiles. ``dense_5`` gives every output the register group that
  the other cases leave out, where they leave one out, and 339 of the 384
  outputs of the four tiles then see both groups. It selects 7 on output 47
  of ``u_tile_nw``, and the mutant now fails ``dense`` at vector 1 of
  ``dense_5``, on the tracks that the model predicts. The same draw now
  catches 30 of 30 and 20 of 20 at the sector. The ``dense`` run grows by
  261 cycles (1,431 to 1,692).
* The three-copy count passes on the synthesized tile (51 voted bits, 153
  flops) and sector (110 bits, 330 flops), and on the placed tile after scan
  insertion. It has not yet run on the final netlists.
* The four-state reset simulation passes on the RTL in about 30 s. It has not
  been run on a netlist.
* The alignment, outline, scan shift and flat timing checks ran on the placed
  databases and on the tile's and sector's first clock-tree databases, as the
  next section gives. They have not run on routed databases.

Not yet run is the gate-level run that forces one tile reset copy for a cycle
(DR-5).

Layout, scan and flat timing checks
-----------------------------------

Four more scripts of our own cover the layout targets and the scan and timing
figures that sign-off does not measure across the two levels. Each takes its
databases as arguments, so it runs on the placed databases now and on the
final ones later. Each prints what it checked and ends with a ``PASS`` or
``FAIL`` line and its exit code. A missing tool, file or section fails.

Facing-pin alignment
~~~~~~~~~~~~~~~~~~~~

``scripts/check_alignment.py`` (run with ``openroad -python``) reads the sector
database or DEF and writes the alignment report of the hand-off, one row per
pin pair with its layers, its offset along the edge and whether both pins sit
on a routing track of their layer (Design review, DR-11 and DR-13). The pairs
are found by name in the tile view.

=========================== ====================================================
Pairs                       Pins
=========================== ====================================================
South tile N, north tile S  ``trk_n_o``/``trk_s_i``, ``trk_n_i``/``trk_s_o``,
                            ``fb_out_*``/``fb_in_*``, ``cfg_out_*``/``cfg_in_*``,
                            ``rdbk_in_*``/``rdbk_own_*``, in both columns
West tile E, east tile W    ``trk_e_o``/``trk_w_i``, ``trk_e_i``/``trk_w_o``, in
                            both rows
Sector N, next sector S     ``trk_n_o``/``trk_s_i``, ``trk_n_i``/``trk_s_o``,
                            ``fb_out_*``/``fb_in_*``
Sector E, next sector W     ``trk_e_o``/``trk_w_i``, ``trk_e_i``/``trk_w_o``
=========================== ====================================================

Sectors are taken as identical blocks in R0 in a regular array, so a pair faces
across the die channel at the pitch of the sector size plus that channel. Every
offset must be exactly zero and the layers equal. The tiles must be in R0 and
every N and E pin of a tile and of the sector must face a partner. The sector
pitch must be a multiple of 0.92 um in x and 2.72 um in y, the rule of the tile
pitch, so that the pins of every sector in the die stay on the die's tracks. The
tile view used in the sector is also compared pin by pin with the tile layout
and with the tile abstract.

The 60 um channel of the Integration notes breaks the pitch rule, since 60 um is
neither a whole number of met4 pitches nor of rows. The nearest channels that
keep the grid are 60.72 um between sector columns (66 met4 pitches) and
59.84 um between sector rows (22 rows), and the runs below use them.

Outline and channels
~~~~~~~~~~~~~~~~~~~~

``scripts/check_outline.py`` (run with ``openroad -python``) measures the
figures of the outline target from the sector and tile databases. It leaves to
the floorplan check what that covers at placement (the tile die on the grid,
pin sides, macros).

=============================== ==============================================
Item                            Rule
=============================== ==============================================
Tile core aspect ratio          width over height within 5% of 1
Tile utilization                cells, taps and the clock tree over the core,
                                fill left out, within 2 points of 48%
Tile in the sector              the size of the tile layout
Array                           two aligned columns and two aligned rows
Channels                        all four measured, each at most 20 um
Tile pitch                      a multiple of 0.92 um in x and 2.72 um in y
Plain channel                   no block or macro overlaps a channel
=============================== ==============================================

The clock tree is the set of buffers and inverters reached from ``clk``,
through the clock gates too. Before the tree is built the utilization falls
short of the target, so this check is meant for the final tile.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``scripts/scan_shift.sh TILE SECTOR`` shifts every chain through the gate-level
netlists in Icarus with the kit's cell models (Design review, DR-12 and
DR-18). The chains are stitched during placement, so the netlists are written
from the databases with ``write_verilog``. The testbench is
``tb/scan_shift_tb.sv``. ``scripts/scan_watch.py`` reads each netlist and
writes the expected chain lengths and the list of watched signals that the
testbench includes. The SRAM models are run-time copies patched as for the
four-state simulation.

* The tile runs alone. After reset it writes random words to all 128 lane
  addresses and checks that every latch then holds a known value. Its run bit
  is left at 0, and the shift fills the run register with random bits.
* The sector runs with the tile netlist in all four instances, so chains 0 to
  3 pass through the tiles' own flops. Its latches stay unknown.
* Each chain gets its own pattern at 20 MHz with ``scan_en`` high, twice the
  longest chain plus 64 bits long (798 bits for the tile and 1262 for the
  sector today). A lone one leads, then zeros, then random bits, and every
  other input changes at random every cycle.

The expected lengths come from the flop count. The tile chain holds every scan
flop of the tile, chains 0 to 3 the same, and chains 4 to 7 split the sector
control's flops as placement stitches them (ceil(N/4) each, the last chain the
rest). The testbench tries every delay up to twice the longest chain and
requires exactly one at which the whole pattern reappears at ``scan_out``, and
that delay must equal the expected length. From the first falling edge with
``scan_en`` high to the last, every SRAM ``csb0`` and ``csb1`` must stay 1, and
every latch ``GATE``, word gate ``GCLK`` and ``trk_*_o`` (the sector's and each
tile's) must stay 0. The testbench also counts the shift cycles in which a
tile's run register held 1, which must not be zero.

``scan_en`` stays high at the end of the run. A tile that the shift leaves
running would run on random configuration, and its loops oscillate in a
simulation without delays. For the same reason the tile is never run on its
random configuration before the shift.

Flat timing
~~~~~~~~~~~

``scripts/flat_views.tcl`` (OpenROAD) writes each level's netlist and a SPEF
estimated from placement at both corners. The tile netlist is written with the
output of every loop cut cell (``g_cut_track``, ``g_cut_out``, ``g_cut_carry``)
disconnected, as the flow does while it times, because OpenSTA ignores
``set_disable_timing`` where it breaks a loop. The SPEF is estimated before the
cuts are disconnected, so the cut nets keep their wire.

``scripts/flat_timing.tcl`` (OpenSTA) links the sector with the tile's netlist
in all four instances, and reads each corner's parasitics into one named set:
the sector's SPEF and the tile's with ``-path`` for each instance. Each corner
is a scene on its own set. It then reads the sector constraints in the mode
that ``SIGNOFF_MODE`` names. Extracted SPEF is used when ``TILE_SPEF_SS``,
``TILE_SPEF_FF``, ``SECTOR_SPEF_SS`` and ``SECTOR_SPEF_FF`` name it (``make
checks`` names the tile's hand-off SPEF and the SPEF of the sector's whole
sign-off run), else the estimate. It reports the setup and hold WNS and TNS at
ss and ff, and each tile's mean register clock arrival with the control's. It
fails on a negative slack, on more than 0.1 ns between the tiles' means, on a
loop left in the flat design, and on any driver with loads that has no
parasitics (the loop cut cells' open outputs, tie cells and unread SRAM outputs
drive nothing). The SRAM views are typical-only, so its figures are estimates.

For DR-10 it also sets the worst setup slack at ss through each hop between
facing tiles (south row, column, lanes) and from the south edge's track inputs
beside the slack of the same port groups in the tile alone, which
``scripts/tile_port_slack.tcl`` times in the tile's own constraints first.

Until this pass the script read each SPEF with ``-corner``. In this OpenSTA
every such read replaces the one before, so the tiles were timed without their
wires. The tile's internal clock delay in the flat design then came out 0.6 ns
shorter than in the tile alone, which showed the fault. The figures that the
script gave before are withdrawn.

``scripts/check_scan_inputs.tcl`` (OpenROAD) is the proof of the functional
mode's false path from the scan inputs (sector constraints, section SCAN DATA IN
FUNCTIONAL MODE). With ``scan_en`` held at 0, it follows each scan input through
buffers and inverters only, and fails on any other pin that the input reaches
unless it is the ``SCD`` pin of a scan flop whose ``SCE`` is then 0, or a tile's
``scan_in`` whose ``scan_en`` is then 0. It runs at both levels, so the tile's run
covers what lies behind a tile's ``scan_in``. It fails on a port that a scan
input reaches, and on a missing database or port. Antenna diodes, which have
no output, are passed over: its first run on the routed sector failed on the
diodes of the scan nets (96 of 104 endpoints), before it knew them.

Seen to fail
~~~~~~~~~~~~

Each bad input was built under ``build/checks/`` from the placed databases.

============================================ =================================================
Bad input                                    Result
============================================ =================================================
Sector copy with ``trk_e_o[7]`` moved one    FAIL, ``trk_e_o[7] - trk_w_i[7]`` offset
met3 track and ``fb_out_data[3]`` one met2   -0.680 um, ``fb_out_data[3] - fb_in_data[3]``
track                                        -0.460 um
Sector copy with ``trk_n_i[9]`` moved half a FAIL, offset -0.230 um and off track
track
Sector copy with ``trk_s_i[2]`` on met4      FAIL, ``met2 vs met4``
Sector DEF with a tile abstract whose        FAIL, ``u_tile_sw/trk_e_o[3] - u_tile_se/trk_w_i[3]``
``trk_e_o[3]`` is one met3 track higher      and the north row, -0.680 um
Tile layout copy with ``trk_n_o[5]`` moved   FAIL, the tile layout differs from the tile in
                                             the sector
Die channel of 60 um                         FAIL, sector pitch off the grid
Sector copy with ``u_tile_se`` 1 um east and FAIL, channels 20.32 um, pitch off the grid,
``u_tile_ne`` also 0.46 um north             rows not aligned
Tile copy with its core cut to 90% height    FAIL, aspect ratio 1.109 and utilization 52.1%
Placed tile before the clock tree            FAIL, utilization 42.7%
Tile netlist with the scan inputs of two     FAIL, chain 0 arrives after 280 cycles, 367 flops
flops swapped                                (all four sector chains through the tiles too)
Sector netlist with the scan inputs of two   FAIL, chains 6 and 7 never arrive
flops of chains 6 and 7 swapped
Sector netlist with ``csb0`` of              FAIL, ``csb0`` is 0 during shift
``u_golden_nw`` tied low
Tile netlist with one latch gate on ``clk``  FAIL, ``GATE`` is 1 during shift
Tile netlist with ``trk_n_o[0]`` driven from FAIL, ``trk_n_o[0]`` is 1 during shift
``scan_in``
Scan time limit cut to 3 s                   FAIL, no result within the limit
Scan-input proof on the placed tile with     FAIL, ``scan_in`` reaches
``scan_en`` left free (``HOLD_SCAN_EN=0``)   ``rdbk_own_data[2]_reg/SCD``, whose ``SCE`` is
                                             not held at 0
Flat timing with the sector's SPEF read      FAIL, 882 drivers with loads have no
again alone after the constraints            parasitics at ss
Loop ring with the nand's B pin on ``start`` FAIL, disabled edges changed (no loop arc)
Loop ring without the cut buffer             FAIL, disabled edges changed (``u_cut`` not
                                             found)
Missing netlist, database or SPEF            FAIL, the check could not run
============================================ =================================================

Results on the layout so far
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k checks`` on the final databases of this pass (tile R27, sector R28,
checkout at 1d7698c, the flat timing's shift mode run by hand with the same
command after the func mode failed, since the recipe then stopped; it now runs
both):

========================== =========================================================
Check                      Result
========================== =========================================================
Alignment, final           PASS, 687 pairs at zero offset on equal layers and on
                           track, sector pitch 1607.24 x 3000.16 um
Outline, final             FAIL, tile utilization 36.5% against 48%; core 736.92 x
                           737.12 um (1.000), channels 19.32 and 19.04 um
Scan shift, final          PASS, tile chain 367 flops, sector chains 367 (four) and
                           599 (four), no SRAM select or latch gate opens (94 s)
Scan-input proof, final    PASS at both levels (8 sector inputs, 8 endpoints)
Loop cuts, final tile      PASS, 150 cut cells, no loop without them
Three-copy count, final    PASS, tile 51 bits (153 flops), sector 110 bits (330)
Four-state reset           PASS
Flat timing, final         FAIL in both modes, extracted parasitics (below)
========================== =========================================================

Flat timing on the final databases (both levels' extracted SPEF; the sector
database is R28's, routed on the tile's clock-tree views):

============= ========== ========== ===================================================
Corner        Setup WNS  Hold WNS   Mean register clock arrival (ns)
============= ========== ========== ===================================================
ss, func      -2.898     0.228      tiles 6.156 to 6.655, skew 0.499, control 5.477
ff, func      0.000      0.017      tiles 2.251 to 2.451, skew 0.201, control 2.030
ss, shift     0.000      0.228      as in func
ff, shift     0.000      0.017      as in func
============= ========== ========== ===================================================

Setup TNS at ss in func is -1,162 ns. The tiles' clocks miss the 0.1 ns bound:
the sector's tree was balanced on the clock-tree views (insertion 2.231 ns at
ss) and on placement estimates, and the routed tile's insertion is 2.477 ns;
``u_tile_nw``'s branch comes out 0.45 ns later than the others once routed.
Track hops miss by 2.4 to 2.7 ns across both levels (tile alone: 0.8 to 2.7 ns
at the groups that a hop joins); lane hops pass with 7.5 ns or more.

Flat timing at ``5_cts``, with both levels' wires estimated from placement,
on the sector's clock tree after the balancing pads were moved beside their
heads (commit 63e6a2c, tile views from the tile's clock-tree database):

============= ========== ========== ===================================================
Corner        Setup WNS  Hold WNS   Mean register clock arrival (ns)
============= ========== ========== ===================================================
ss, func      -1.300     0.251      tiles 5.454 to 5.461, skew 0.007, control 5.331
ff, func      0.000      0.082      tiles 2.164 to 2.232, skew 0.068, control 2.113
ss, shift     0.000      0.251      as in func
============= ========== ========== ===================================================

The worst functional path runs inside ``u_tile_ne``, from a configuration latch
through a crossbar, a LUT and the carry chain to an element register. Every
track hop also misses by 0.6 to 1.1 ns across both levels,
about as much as the tile alone misses at the groups that the hop joins (south
row sw to se: flat -0.966 ns, tile alone ``trk_e_o`` -0.692 and ``trk_w_i``
-0.920 ns); the lane hops pass with over 8 ns.
