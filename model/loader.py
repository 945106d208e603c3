from .config import frame_count, used_masks
from .crc import crc16_words
from .framebus import LATCH_WORD, NO_OPERATION, REFERENCE, WORD, decode_header
from .secded import check_byte

REFERENCE_BASE = 128


class Store:
    """Latches, golden SRAMs, check SRAM and fault marks of the sector, at word level.

    Unknown contents are None. Stuck latch bits, {(tile, frame, word): (mask, value)},
    keep their value through every write.
    """

    def __init__(self, clusters=8):
        self.clusters = clusters
        self.frames = frame_count(clusters)
        self.used = used_masks(clusters)
        self.latches = [[[None] * 4 for _ in range(self.frames)] for _ in range(4)]
        self.golden = [[None] * 256 for _ in range(4)]
        self.checks = [[None] * 256 for _ in range(4)]
        self.marks = [set() for _ in range(4)]
        self.stuck = {}

    def write_latch(self, tile, frame, word, data):
        value = data & self.used[frame][word]
        mask, stuck = self.stuck.get((tile, frame, word), (0, 0))
        self.latches[tile][frame][word] = value & ~mask | stuck & mask

    def read_latch(self, tile, frame, word):
        return self.latches[tile][frame][word]

    def write_golden(self, tile, address, data, check=None):
        self.golden[tile][address] = data
        self.checks[tile][address] = check_byte(data) if check is None else check

    def load_image(self, images, references=None):
        """Fill latches, golden words and references from images[tile][frame][word]."""
        for tile, frames in enumerate(images):
            for frame, words in enumerate(frames):
                for word, data in enumerate(words):
                    self.write_latch(tile, frame, word, data)
                    self.write_golden(tile, 4 * frame + word, data)
                reference = crc16_words(words) if references is None else references[tile][frame]
                self.write_golden(tile, REFERENCE_BASE + frame, reference)


class Loader:
    """Takes the beats addressed to this sector and writes them into a Store."""

    def __init__(self, store):
        self.store = store
        self.open = None
        self.log = []

    def beat(self, header, data):
        fields = decode_header(header)
        if fields.hop != 0 or fields.command == NO_OPERATION:
            return
        tile, frame, word = fields.tile, fields.frame, fields.word
        store = self.store
        if fields.command == LATCH_WORD:
            store.write_latch(tile, frame, word, data)
            return

        store.marks[tile].discard(frame)
        if fields.command == WORD:
            store.write_latch(tile, frame, word, data)
            store.write_golden(tile, 4 * frame + word, data)
            if word == 0:
                self.open = {"tile": tile, "frame": frame, "crc": crc16_words([data]),
                             "next": 1, "broken": False}
            elif (self.open is not None and not self.open["broken"]
                  and (self.open["tile"], self.open["frame"], self.open["next"]) == (tile, frame, word)):
                self.open["crc"] = crc16_words([data], self.open["crc"])
                self.open["next"] += 1
            elif self.open is not None:
                self.open["broken"] = True
            return

        assert fields.command == REFERENCE
        store.write_golden(tile, REFERENCE_BASE + frame, data)
        sealed = (self.open is not None and not self.open["broken"]
                  and (self.open["tile"], self.open["frame"]) == (tile, frame)
                  and self.open["next"] == 4 and self.open["crc"] == data & 0xFFFF)
        if not sealed:
            self.log.append((tile, frame))
        self.open = None

    def load(self, beats):
        for header, data in beats:
            self.beat(header, data)
        return self.log
