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
logic. Its tests are in ``tests/test_model.py`` and run under pytest in under a second.

* CRC-16 check value and word order, SEC-DED columns, every single error
  corrected and double errors detected.
* Frame-bus header encoding, hop count and bitstream order.
* The configuration bit map at 6, 8 and 10 clusters, with no field
  overlapping another.
* The loader logging a broken frame and a wrong reference, the sweep repairing
  and marking, and the golden scrub correcting words and rebuilding a
  reference.
* Counter saturation and clear, the full log and CNT_DROPPED, and MARKS.
* A combinational loop through four tiles is rejected, and tracks stay low
  until run and during scan shift.
* The generated fabric workload (a 16-bit counter over two clusters, a
  five-input function, paths across tiles and sector edges), and that
  ``tests/cases/`` is what the generator writes today.

``model/make_cases.py`` writes two cases into ``tests/cases/``. The case
``workload`` is a full sector image with its bitstream, golden words, check
bytes, references and 200 fabric vectors. The case ``bad_reference`` is a
bitstream with broken frames and wrong references, and the ``LOAD_CRC`` entries
that the model expects.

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
                    meets a double error, and the reference rebuild.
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
                    SWEEP_EN cleared in mid-sweep.
``reset``           Reset pulses in mid-load with the damaged frames logged,
                    reset during a repair, and an AHB-Lite write and a frame
                    beat in the first cycle after each reset.
``fabric``          The fabric vectors after RUN, tracks low after RUN is
                    cleared, initial values after RUN is set again, one column
                    at a time, and ``scan_en`` high while the tiles run.
``bad_reference``   The ``bad_reference`` case against the loader rules and
                    the model's expected log.
=================== ==========================================================

The ``workload`` run gives the figures below at six clusters.

====================== ======== ==============================================
Figure                 Value    Specification
====================== ======== ==============================================
``sweep_cycles``       76       4F cycles
``sweep_frames``       19       F = 3C + 1
``fb_latency_cycles``  3        three cycles south to north
``gscrub_cycles``      380      about 4 x 5F cycles
====================== ======== ==============================================

Sign-off checks
---------------

The command ``signoff`` is configured for the tile and the sector in
``signoff/``. Its function checks are the ones that judge verification.

* ``design`` holds ``design.json`` to the sources and the portable forms.
* ``bench`` runs the nine testbench runs on the RTL.
* ``coverage`` measures the lines, branches or toggles that the runs reach.
* ``mutants`` plants mutants in the RTL and counts those that a run catches.
* ``gatesim`` runs the testbench on the synthesized and the final netlists,
  from random and all-ones starting states.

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

* The model tests pass (23 tests).
* The nine testbench runs pass on the RTL with Verilator. The ``bench``, ``coverage`` and ``gatesim`` checks have
  not yet been run through ``signoff``.
* ``mutants`` was run once on the sector. It caught 16 of 30 mutants over all
  modules and 13 of 20 in control logic, short of its 85% and 70%, so the
  testbench needs better tests for the survivors.
* The three-copy count passes on the synthesized tile (51 voted bits, 153
  flops) and sector (110 bits, 330 flops), and on the placed tile after scan
  insertion. It has not yet run on the final netlists.
* The four-state reset simulation passes on the RTL in about 30 s. It has not
  been run on a netlist.

Not yet run are the gate-level run that forces one tile reset copy for a cycle
(DR-5), the scan shift simulation through every chain with the SRAM selects and
latch gates held off (DR-12, DR-18), the facing-pin alignment and channel
checks, and flat timing across both levels. They come with the layout.
