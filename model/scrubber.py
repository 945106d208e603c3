from .crc import crc16_words
from .loader import REFERENCE_BASE
from .secded import DATA_ERROR, CHECK_ERROR, DOUBLE_ERROR, check_byte, decode

REPAIRED = 1
PERSISTENT = 2
GOLDEN_DOUBLE = 3
LOAD_CRC = 4

CODE_NAMES = {REPAIRED: "REPAIRED", PERSISTENT: "PERSISTENT",
              GOLDEN_DOUBLE: "GOLDEN_DOUBLE", LOAD_CRC: "LOAD_CRC"}

COUNTERS = {REPAIRED: "CNT_REPAIRED", PERSISTENT: "CNT_PERSISTENT",
            GOLDEN_DOUBLE: "CNT_GDOUBLE", LOAD_CRC: "CNT_LOAD"}


class Report:
    """Log entries (code, tile, frame, sweep count) and counter increments of a pass."""

    def __init__(self):
        self.entries = []
        self.counts = {}
        self.restarts = []

    def count(self, name):
        self.counts[name] = self.counts.get(name, 0) + 1

    def log(self, code, tile, frame, sweep_count):
        self.entries.append((code, tile, frame, sweep_count))
        self.count(COUNTERS[code])


def log_entry(code, tile, frame, sweep_count):
    return code << 29 | tile << 24 | frame << 16 | sweep_count & 0xFFFF


# SCRUBBER SWEEP

SLOT_CYCLES = 4
RESTART_CYCLES = 16


def sweep(store, sweep_count=0, open_frame=None):
    """One sweep over frames 0 to F - 1 at frame level; returns (Report, new sweep count).

    A repair writes the corrected golden words into the latches and reads them back once.
    Every entry is made after its judgement, so the entries of frame F - 1 carry the count
    that the judgement completed. Report.restarts lists the frames whose judgement found
    an unmarked reference uncorrectable and no frame to repair.
    """
    report = Report()
    for frame in range(store.frames):
        failing = []
        references = {}
        doubles = False
        if frame == store.frames - 1:
            sweep_count = sweep_count + 1 & 0xFFFFFFFF
        for tile in range(4):
            if open_frame == (tile, frame):
                continue
            address = REFERENCE_BASE + frame
            outcome, reference, _ = decode(store.golden[tile][address], store.checks[tile][address])
            if frame in store.marks[tile]:
                continue
            if outcome == DOUBLE_ERROR:
                report.log(GOLDEN_DOUBLE, tile, frame, sweep_count)
                store.marks[tile].add(frame)
                doubles = True
                continue
            latches = [store.read_latch(tile, frame, word) for word in range(4)]
            if crc16_words(latches) != reference & 0xFFFF:
                failing.append(tile)
                references[tile] = reference
        if doubles and not failing:
            report.restarts.append(frame)

        for tile in failing:
            words = [decode(store.golden[tile][4 * frame + word], store.checks[tile][4 * frame + word])
                     for word in range(4)]
            if any(outcome == DOUBLE_ERROR for outcome, _, _ in words):
                report.log(GOLDEN_DOUBLE, tile, frame, sweep_count)
                store.marks[tile].add(frame)
                continue
            for word, (_, data, _) in enumerate(words):
                store.write_latch(tile, frame, word, data)
            latches = [store.read_latch(tile, frame, word) for word in range(4)]
            if crc16_words(latches) == references[tile] & 0xFFFF:
                report.log(REPAIRED, tile, frame, sweep_count)
            else:
                report.log(PERSISTENT, tile, frame, sweep_count)
                store.marks[tile].add(frame)
    return report, sweep_count


def sweep_intervals(frames, reports):
    """Cycles between the SWEEP_COUNT increments of consecutive sweeps with no loader beat and no repair.

    A restart drops the frames in flight and issues again after the judged frame, which puts
    every later increment 16 cycles later. Interval i ends at the increment of reports[i + 1],
    so it takes the restarts of frames 0 to F - 2 of that sweep and of frame F - 1 of the one before.
    """
    intervals = []
    for before, report in zip(reports, reports[1:]):
        restarts = sum(frame < frames - 1 for frame in report.restarts) + (frames - 1 in before.restarts)
        intervals.append(SLOT_CYCLES * frames + RESTART_CYCLES * restarts)
    return intervals


# GOLDEN SCRUB

GOLDEN_SLOT_ORDER = (1, 2, 3, 0)


def golden_addresses(frames):
    return list(range(4 * frames)) + [REFERENCE_BASE + frame for frame in range(frames)]


def golden_scrub(store, sweep_count=0):
    """One golden-scrub pass over all four tiles at word level; returns a Report.

    Tiles are served in slot order 1, 2, 3, 0, one address each, so entries come out
    ordered by pointer position and then by that tile order.
    """
    report = Report()
    for address in golden_addresses(store.frames):
        for tile in GOLDEN_SLOT_ORDER:
            outcome, data, check = decode(store.golden[tile][address], store.checks[tile][address])
            if outcome in (DATA_ERROR, CHECK_ERROR):
                store.write_golden(tile, address, data, check)
                report.count("CNT_GCORRECTED")
                continue
            if outcome != DOUBLE_ERROR:
                continue

            frame = address - REFERENCE_BASE if address >= REFERENCE_BASE else address // 4
            if frame not in store.marks[tile]:
                report.log(GOLDEN_DOUBLE, tile, frame, sweep_count)
                store.marks[tile].add(frame)
            if address < REFERENCE_BASE:
                continue

            # reference rebuild
            words = [decode(store.golden[tile][4 * frame + word], store.checks[tile][4 * frame + word])
                     for word in range(4)]
            if any(word_outcome == DOUBLE_ERROR for word_outcome, _, _ in words):
                continue
            reference = crc16_words([word_data for _, word_data, _ in words])
            store.write_golden(tile, address, reference, check_byte(reference))
            report.count("CNT_GCORRECTED")
    report.count("GSCRUB_COUNT")
    return report


def inject(store, tile, address, data_mask, check_mask):
    """Golden-word fault injection as carried out from INJ_DATA, INJ_CHECK and INJ_ADDR."""
    store.golden[tile][address] ^= data_mask
    store.checks[tile][address] ^= check_mask
