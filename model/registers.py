from collections import deque

from .config import frame_count

CTRL = 0x000
STATUS = 0x004
SWEEP_COUNT = 0x008
GSCRUB_COUNT = 0x00C
CNT_REPAIRED = 0x010
CNT_PERSISTENT = 0x014
CNT_GCORRECTED = 0x018
CNT_GDOUBLE = 0x01C
CNT_LOAD = 0x020
CNT_DROPPED = 0x024
RDBK_ADDR = 0x030
RDBK_DATA = 0x034
INJ_DATA = 0x038
INJ_CHECK = 0x03C
INJ_ADDR = 0x040
LOG = 0x044
MARKS0 = 0x050
ID = 0x060

COUNTER_OFFSETS = {"CNT_REPAIRED": CNT_REPAIRED, "CNT_PERSISTENT": CNT_PERSISTENT,
                   "CNT_GCORRECTED": CNT_GCORRECTED, "CNT_GDOUBLE": CNT_GDOUBLE,
                   "CNT_LOAD": CNT_LOAD, "CNT_DROPPED": CNT_DROPPED}

WRITE_MASKS = {CTRL: 0xF3, RDBK_ADDR: 0x37F, INJ_DATA: 0xFFFFFFFF, INJ_CHECK: 0xFF,
               INJ_ADDR: 0x3FF}

LOG_DEPTH = 16
COUNTER_LIMIT = 0xFFFF


class Registers:
    """AHB-Lite register map, counters and error log, one cycle at a time.

    The scrubber's activity enters through cycle(): log pushes in the order loader,
    scrubber, golden scrub, counter increments, mark sets and the status bits.
    """

    def __init__(self, clusters=8):
        self.clusters = clusters
        self.frames = frame_count(clusters)
        self.values = {offset: 0 for offset in WRITE_MASKS}
        self.counters = {offset: 0 for offset in COUNTER_OFFSETS.values()}
        self.sweep_count = 0
        self.gscrub_count = 0
        self.rdbk_data = 0
        self.status_bits = 0
        self.marks = [0] * 4
        self.log = deque()

    def status(self):
        full = 1 if len(self.log) == LOG_DEPTH else 0
        return self.status_bits & 0x3F | full << 6 | len(self.log) << 8

    def peek(self, offset):
        if offset in self.counters:
            return self.counters[offset]
        if offset in self.values:
            return self.values[offset]
        if MARKS0 <= offset < MARKS0 + 16 and offset % 4 == 0:
            return self.marks[(offset - MARKS0) // 4]
        return {STATUS: self.status(),
                SWEEP_COUNT: self.sweep_count,
                GSCRUB_COUNT: self.gscrub_count,
                RDBK_DATA: self.rdbk_data,
                LOG: self.log[0] if self.log else 0,
                ID: 0xDFAB << 16 | self.frames << 8 | self.clusters}.get(offset, 0)

    def cycle(self, write=None, read=None, pushes=(), counts=(), marks=(),
              sweeps=0, gscrub_passes=0):
        """One data-phase cycle; returns the read data.

        write is (offset, data), read an offset, pushes a list of entries, counts a list
        of counter names, marks a list of (tile, frame) set in this cycle.
        """
        data = None
        if read is not None:
            data = self.peek(read)
            if read == LOG and self.log:
                self.log.popleft()

        if write is not None:
            offset, value = write
            if offset in self.counters:
                self.counters[offset] = 0
            elif offset in WRITE_MASKS:
                self.values[offset] = value & WRITE_MASKS[offset]
            elif MARKS0 <= offset < MARKS0 + 16 and offset % 4 == 0:
                self.marks[(offset - MARKS0) // 4] &= ~value

        for entry in pushes:
            if len(self.log) < LOG_DEPTH:
                self.log.append(entry)
            else:
                counts = list(counts) + ["CNT_DROPPED"]
        for name in counts:
            offset = COUNTER_OFFSETS[name]
            self.counters[offset] = min(self.counters[offset] + 1, COUNTER_LIMIT)
        for tile, frame in marks:
            self.marks[tile] |= 1 << frame

        self.sweep_count = self.sweep_count + sweeps & 0xFFFFFFFF
        self.gscrub_count = self.gscrub_count + gscrub_passes & 0xFFFFFFFF
        return data

    def write(self, offset, value):
        self.cycle(write=(offset, value))

    def read(self, offset):
        return self.cycle(read=offset)


# LATCH READBACK

SLOT_CYCLES = 4
READBACK_CYCLES = (7, 7, 9, 9)


def readback_slot(written, tile, slot_origin=0, lane_beats=()):
    """Slot start at which a latch read goes out on its column lane.

    written is the data phase of the RDBK_ADDR write, slot_origin the first cycle after reset,
    and lane_beats the south-pin cycles of taken word and latch-only beats as (cycle, tile).
    The loader keeps the lane, so a slot start whose lane cycle carries a beat of the same
    column is passed over. The read sees every beat up to cycle slot - 2 and none after.
    """
    busy = {cycle for cycle, beat_tile in lane_beats if beat_tile % 2 == tile % 2}
    slot = written + 1
    while (slot - slot_origin) % SLOT_CYCLES or slot - 2 in busy:
        slot += 1
    return slot


def readback_ready(written, tile, slot_origin=0, lane_beats=()):
    """First cycle in which RDBK_DATA holds the word and STATUS[4] is clear."""
    return readback_slot(written, tile, slot_origin, lane_beats) + READBACK_CYCLES[tile]
