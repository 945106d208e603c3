from collections import namedtuple

from .crc import crc16_words

WORD = 0
LATCH_WORD = 1
REFERENCE = 2
NO_OPERATION = 3

Header = namedtuple("Header", "command hop tile frame word")
Beat = namedtuple("Beat", "header data")


def encode_header(command, hop, tile, frame, word):
    assert 0 <= command < 4 and 0 <= hop < 16 and 0 <= tile < 4
    assert 0 <= frame < 32 and 0 <= word < 4
    return command << 14 | hop << 10 | tile << 8 | frame << 2 | word


def decode_header(header):
    return Header(command=header >> 14 & 3, hop=header >> 10 & 15,
                  tile=header >> 8 & 3, frame=header >> 2 & 31,
                  word=header & 3)


def forward(header, data):
    """One valid beat through a sector: (taken, out_valid, out_header, out_data)."""
    fields = decode_header(header)
    if fields.hop != 0:
        return False, True, header - (1 << 10), data
    if fields.command == NO_OPERATION:
        return False, False, header, data
    return True, False, header, data


def frame_beats(tile, frame, words, hop=0, reference=None):
    if reference is None:
        reference = crc16_words(words)
    beats = [Beat(encode_header(WORD, hop, tile, frame, word), words[word])
             for word in range(4)]
    beats.append(Beat(encode_header(REFERENCE, hop, tile, frame, 0), reference))
    return beats


def assemble(images, hop=0, tiles=range(4)):
    """Bitstream of whole tiles, images[tile][frame] being four words."""
    beats = []
    for tile in tiles:
        for frame, words in enumerate(images[tile]):
            beats.extend(frame_beats(tile, frame, words, hop))
    return beats
