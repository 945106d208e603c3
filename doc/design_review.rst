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
     - Model places the counter (clusters 0 and 1 of tile 0) and a
       five-input function; bench ``workload`` checks them, and ``dense`` uses
       every element and multiplexer of the four tiles. At
       six clusters the carry of cluster 0 reaches the carry-in multiplexer
       of cluster 1 over an own outgoing track. At eight clusters no such
       track exists, and the model adds the carry in an LE of cluster 1
       instead, so a tool that maps user designs must allow for it.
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
