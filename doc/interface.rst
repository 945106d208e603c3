Dowagiac-FAB sector interface
=============================

This document gives what is seen at the sector's ports and registers, and at the
tile's ports where the tile is tested on its own. Cycle numbers count rising
edges of ``clk``. "Cycle 0" is the cycle in which a request is at the pins, and
an effect "in cycle n" is visible at the pins, or to a register read whose data
phase is cycle n, from cycle n on.

Sector ports
------------

======================= ====== ===== =============================================
Port                    Dir    Edge  Function
======================= ====== ===== =============================================
``clk``                 in     S     fabric clock, 75 MHz (20 MHz in scan shift)
``rst_n``               in     S     synchronous reset, active low
``scan_en``             in     S     scan shift enable
``scan_in[7:0]``        in     S     scan chain inputs (0 to 3 tiles, 4 to 7
                                     sector control)
``scan_out[7:0]``       out    S     scan chain outputs
``fb_in_data[31:0]``    in     S     frame-bus word
``fb_in_addr[15:0]``    in     S     frame-bus header
``fb_in_valid``         in     S     frame-bus beat valid
``fb_out_data[31:0]``   out    N     frame bus to the next sector
``fb_out_addr[15:0]``   out    N
``fb_out_valid``        out    N
``ahb_hsel``            in     S     AHB-Lite slave
``ahb_haddr[11:0]``     in     S
``ahb_htrans[1:0]``     in     S
``ahb_hwrite``          in     S
``ahb_hsize[2:0]``      in     S
``ahb_hwdata[31:0]``    in     S
``ahb_hready``          in     S
``ahb_hrdata[31:0]``    out    S
``ahb_hreadyout``       out    S
``ahb_hresp``           out    S
``trk_X_i[47:0]``       in     X     routing tracks from the neighbor, X in
                                     n, e, s, w
``trk_X_o[47:0]``       out    X     routing tracks to the neighbor
======================= ====== ===== =============================================

On each edge bits 23:0 of ``trk_X_*`` belong to the west tile (north and south
edges) or the south tile (east and west edges), and bits 47:24 to the other.

Tile ports
----------

=========================== ====== ===== =====================================
Port                        Dir    Edge  Function
=========================== ====== ===== =====================================
``clk``, ``rst_n``          in     S
``scan_en``, ``scan_in``    in     S
``scan_out``                out    S
``trk_X_i[23:0]``           in     X     X in n, e, s, w
``trk_X_o[23:0]``           out    X
``fb_in_data[31:0]``,       in     S     frame-bus lane
``fb_in_addr[15:0]``,
``fb_in_valid``
``fb_out_*``                out    N
``cfg_in_wdata[31:0]``      in     S     configuration lane
``cfg_in_addr[6:0]``        in     S     frame [6:2], word [1:0]
``cfg_in_wr[1:0]``          in     S     bit 0 this tile, bit 1 tile above
``cfg_in_rd[1:0]``          in     S
``cfg_in_run[1:0]``         in     S     levels
``cfg_out_*``               out    N     lane to the tile above
``rdbk_in_data[31:0]``,     in     N     readback from the tile above
``rdbk_in_valid``
``rdbk_own_data[31:0]``,    out    S     this tile's readback
``rdbk_own_valid``
``rdbk_pass_data[31:0]``,   out    S     the tile above's readback, passed on
``rdbk_pass_valid``
=========================== ====== ===== =====================================

Tile lane timing (beat at the tile pins in cycle 0):

=============================== ==============================================
Request                         Outcome
=============================== ==============================================
``cfg_in_wr[0]``                word in the latches at the end of cycle 2
``cfg_in_rd[0]``                ``rdbk_own_*`` in cycle 3
``cfg_in_*``                    ``cfg_out_*`` in cycle 1, strobes shifted down
``rdbk_in_*``                   ``rdbk_pass_*`` in cycle 1
``fb_in_*``                     ``fb_out_*`` in cycle 1
``cfg_in_run[0]`` rises         tracks released and user registers clocked
                                from cycle 1
=============================== ==============================================

A read and a write of the same word in one beat return the new word.

The tile's reset acts one cycle after ``rst_n``. A run, readback-lane or
frame-bus beat at the tile pins in the first cycle with ``rst_n`` low is taken,
and one in the first cycle after ``rst_n`` rises is dropped. A read returns its
word only when ``rst_n`` is high in the cycle before its beat, in the beat's
cycle and in the cycle after. The write strobes are not reset, so a write beat
is taken in every cycle.

Frame bus
---------

A beat at ``fb_in_*`` in cycle 0 appears at ``fb_out_*`` in cycle 3, with its
hop count one less, unless the sector takes it (hop 0, command 0, 1 or 2). A
taken beat appears as ``fb_out_valid`` low in cycle 3. A beat with hop 0 and
command 3 is dropped. It leaves as ``fb_out_valid`` low, like a taken beat. The
header is given in the specification (Frame bus). Beats are taken in every
cycle, in and out of a frame, and there is no back-pressure. While ``rst_n`` is
low no beat is taken or forwarded, and ``fb_out_valid`` is low from the fourth
cycle of reset on. Passing beats at the south pins in the two cycles before
``rst_n`` falls may be dropped, and earlier ones leave in cycle 3. A beat in
the first cycle after reset ends is taken.

A reset drops the lane and SRAM writes of beats taken in the two cycles before
``rst_n`` falls, so the column controller must resend the frames those beats
belong to. The writes of beats taken earlier reach the latches of both tile
rows and the SRAMs.

Loader effects of a taken beat in cycle 0:

================================ =============================================
Beat                             Outcome
================================ =============================================
word (command 0) to tile t       latches written by the end of cycle 6 (south
                                 row) or 7 (north row); golden and check
                                 SRAMs written
latch-only word (command 1)      latches alone, as above
reference (command 2)            golden reference written; a failed check
                                 logs ``LOAD_CRC`` and increments
                                 ``CNT_LOAD`` at the end of cycle 2
================================ =============================================

AHB-Lite slave
--------------

The slave is always ready (``ahb_hreadyout`` is 1) and always answers OKAY
(``ahb_hresp`` is 0). It takes an address phase when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. A write takes effect at the end
of its data phase, and a read returns the register's value in its data phase,
so a read right after a write to the same register sees the new value. Only
word accesses are defined. Other sizes are carried out as word accesses at the
word address (``ahb_haddr[1:0]`` is ignored).
Addresses that are not listed read 0 and ignore writes. While ``rst_n`` is low
no address phase is taken and ``ahb_hreadyout`` is 1. ``ahb_hrdata`` is
registered, so it is 0 from the second cycle of reset on. An
address phase in the first cycle after reset ends is taken.

Registers
~~~~~~~~~

========= ================ ===== =============================================
Offset    Name             Type  Content
========= ================ ===== =============================================
0x000     CTRL             RW    [0] SWEEP_EN, [1] GSCRUB_EN, [7:4] RUN[3:0]
0x004     STATUS           RO    [0] sweep active, [1] repair active,
                                 [2] golden scrub active, [3] frame open in
                                 the loader, [4] readback busy, [5] injection
                                 busy, [6] log full, [12:8] log entries
0x008     SWEEP_COUNT      RO    completed sweeps, 32 bits, wraps
0x00C     GSCRUB_COUNT     RO    completed golden-scrub passes, 32 bits, wraps
0x010     CNT_REPAIRED     RW    frames repaired
0x014     CNT_PERSISTENT   RW    frames still failing after repair
0x018     CNT_GCORRECTED   RW    golden words corrected and references rebuilt
0x01C     CNT_GDOUBLE      RW    uncorrectable golden words
0x020     CNT_LOAD         RW    load CRC errors
0x024     CNT_DROPPED      RW    log entries lost to a full log
0x030     RDBK_ADDR        RW    [9:8] tile, [6:2] frame, [1:0] word; a write
                                 starts a latch readback
0x034     RDBK_DATA        RO    the word read
0x038     INJ_DATA         RW    XOR mask for the golden word
0x03C     INJ_CHECK        RW    [7:0] XOR mask for its check byte
0x040     INJ_ADDR         RW    [9:8] tile, [7:0] golden address; a write
                                 starts the injection
0x044     LOG              RO    head of the error log; a read removes it
0x050     MARKS0           W1C   fault marks of tile 0, bit f for frame f
0x054     MARKS1           W1C   tile 1
0x058     MARKS2           W1C   tile 2
0x05C     MARKS3           W1C   tile 3
0x060     ID               RO    [31:16] 0xDFAB, [15:8] F, [7:0] C
========= ================ ===== =============================================

STATUS[0] reads as SWEEP_EN and STATUS[2] as GSCRUB_EN, except that both read 0
while the loader holds the scrubbers off. The loader holds them off from cycle
2 to cycle 9 when it takes a beat at the south pins in cycle 0, and in the
first 8 cycles after reset.

Run timing. A CTRL write whose data phase is cycle 0 and which changes RUN[t]
changes tile t's run level in cycle 4, whatever the tile's row. A tile that
starts running releases its tracks in cycle 4, and its user registers take their
first functional value at the end of cycle 4. Before that they hold their
initial values and the tracks are low.

Counters are 16 bits wide and saturate at 0xFFFF. A write of any value clears a
counter. Every register resets to 0, ID aside. Bits outside the listed fields
read 0 and ignore writes.

Error log
~~~~~~~~~

The log is a FIFO of 16 entries. An entry is:

========= ====================================================================
Bits      Field
========= ====================================================================
[31:29]   code: 1 ``REPAIRED``, 2 ``PERSISTENT``, 3 ``GOLDEN_DOUBLE``,
          4 ``LOAD_CRC``
[25:24]   tile
[20:16]   frame
[15:0]    SWEEP_COUNT[15:0] when the entry was made
========= ====================================================================

A read of LOG returns the oldest entry and removes it. An empty log reads 0.
A push to a full log is lost and increments CNT_DROPPED. The sweep makes its
entries for a frame after judging it, so the entries of frame F - 1 carry the
count that this judgement completed.

Latch readback
~~~~~~~~~~~~~~

A write to RDBK_ADDR sets STATUS[4]. The read is issued on the tile's column
lane at the start of a frame slot. Slots are four cycles long and start in
cycles R, R + 4, R + 8 and so on, where R is the first cycle after reset ends
(the first cycle with ``rst_n`` high). The loader keeps the lane for each of
its beats, so with the write's data phase in cycle 0 the read is issued at the
first slot start S (S >= 1) for which no taken word or latch-only beat for a
tile of the same column was at the south pins in cycle S - 2. The sweep leaves
out the slot that starts in S.

RDBK_DATA holds the word and STATUS[4] clears in cycle S + 7 for a south tile
(0 or 1) and in cycle S + 9 for a north tile (2 or 3). The word read includes
every write to it from beats at the south pins up to cycle S - 2 and none from
later beats. A write while STATUS[4] is set is ignored.

================================================= ============================
Write's data phase (cycle 0)                      S
================================================= ============================
no word or latch-only beat for the column in      the first slot start from
cycles -1 to 2                                    cycle 1 (1 to 4)
first of N word or latch-only beats for the       1 if cycle 1 is a slot start,
column in consecutive cycles                      else the first slot start
                                                  from cycle N + 2
last of those beats                               the first slot start from
                                                  cycle 3
within a stream of whole frames for the column    at most 20
================================================= ============================

Without loader beats the word is therefore ready in cycle 8 to 11 (south row)
or 10 to 13 (north row). A reference beat does not use the lane, so a stream of
whole frames leaves a free lane cycle every five cycles.

Fault injection
~~~~~~~~~~~~~~~

A write to INJ_ADDR sets STATUS[5]. The golden word and its check byte are read
and written back XORed with INJ_DATA and INJ_CHECK in the tile's next
golden-scrub slot, and STATUS[5] clears. A write to INJ_ADDR while STATUS[5] is
set is ignored. Injection works whether or not the golden scrub is enabled.
INJ_DATA and INJ_CHECK must be changed only while STATUS[5] is clear.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Meeting in one cycle
     - Outcome
   * - Counter clear (write) and an increment
     - the counter becomes 1
   * - Counter at 0xFFFF and an increment
     - it stays 0xFFFF
   * - Two increments of one counter
     - both count
   * - LOG read and a push to an empty log
     - the read returns 0, the entry stays in the log
   * - LOG read and a push to a full log
     - the read returns the oldest entry, the push is kept
   * - Two pushes from different sources
     - both are kept, in the order loader, scrubber, golden scrub
   * - MARKS write of 1 and a mark set
     - the mark stays set
   * - CTRL write and a sweep in progress
     - SWEEP_EN low stops the sweep before its next frame slot, and a repair in progress completes and is logged first. With the write's data phase in cycle 0, SWEEP_EN set again starts the sweep at frame 0 at the first slot start from cycle 1, or after the repair in progress ends, and GSCRUB_EN set starts the golden scrub in cycle 1 at the addresses where its pointers stand (0 after reset)
   * - Loader beat and a sweep, golden scrub or injection step, or a repair that has sent no lane write
     - the loader wins, and the others are abandoned and resume after 8 idle cycles
   * - Loader beat and a repair that has sent a lane write
     - the repair completes and is logged once. A repair write beat that meets the loader's lane beat on its column is dropped, and the repair sends all four words again from the next slot start. A word or reference of the tile and frame under repair abandons it without a log entry. A latch-only word to that frame does not
   * - Sweep and golden scrub finding one uncorrectable word or reference, in one cycle or one cycle apart
     - one ``GOLDEN_DOUBLE`` entry and one count, from the sweep when both are in one cycle, else from the first
   * - Injection and the sweep's reference read of that golden word
     - never the same golden port in one cycle, and the sweep reads the value before the injection if its read comes first
   * - Golden scrub write-back and a newer load of the same frame
     - the write-back is abandoned
   * - Sweep judgement and the loader's open frame
     - the frame is not judged
   * - Check SRAM port-0 write and port-1 read of one address
     - the read returns the old byte, the write lands one cycle later
   * - Readback window and the sweep
     - the sweep leaves one frame slot out, so that sweep takes 4 cycles longer and no frame is skipped
   * - RDBK_ADDR write and loader beats on the tile's column lane
     - the loader keeps the lane and the read is issued at the next slot start with a free lane cycle (Latch readback)
   * - Lane beat with ``cfg_in_rd[0]`` and ``cfg_in_wr[0]`` of one word
     - the read returns the new word

Observable rates
----------------

* Sweep: with SWEEP_EN set, no loader beat and no failing frame, SWEEP_COUNT
  increments once every 4F cycles (76 at six clusters).
* Sweep over an uncorrectable reference: a judgement that finds the reference
  of a frame uncorrectable in one or more tiles where the frame is not marked,
  with no tile of the frame failing, drops the frames in flight and issues
  again from the next frame. Every later SWEEP_COUNT increment comes 16 cycles
  later, however many tiles are involved. The sweep that judges the frame therefore takes
  4F + 16 cycles (92 at six clusters), or the sweep after it when the frame is
  F - 1. The frame is then marked, so the sweeps after that take 4F cycles.
* Golden scrub: with GSCRUB_EN set and no error, GSCRUB_COUNT increments about
  once every 4 x (4F + F) cycles (380 at six clusters).
* Frame bus: three cycles from south pins to north pins.
