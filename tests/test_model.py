import binascii
import filecmp
import random
import re
import sys
from collections import Counter
from pathlib import Path

import pytest

# The model package sits beside tests/, which plain pytest does not put on the path.
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import fabric
from model.config import TileConfig, home_edges, switch_box_field, used_masks
from model.crc import crc16_bytes, crc16_words
from model.fabric import EAST, NORTH, OPPOSITE, SOUTH, WEST, CombinationalLoop, Sector
from model.framebus import assemble, decode_header, encode_header, forward
from model.loader import Loader, Store
from model.dense import dense_family, lively, observed, register_groups, targeted, targets
from model.make_cases import (CASES, DENSE_CASES, DENSE_PLAN, DENSE_SEED, TARGETED_BASE, TARGETED_SELECTS,
                              generate)
from model.place import build_workload, five_input_function, pass_select, tile2_function
from model.registers import CNT_DROPPED, CNT_LOAD, ID, LOG, MARKS0, Registers, readback_ready, readback_slot
from model.scrubber import GOLDEN_DOUBLE, PERSISTENT, REPAIRED, golden_scrub, inject, sweep, sweep_intervals
from model.secded import COLUMNS, DOUBLE_ERROR, check_byte, decode

# CRC-16


def test_crc_check_value():
    assert crc16_bytes(b"123456789") == 0x29B1


def test_crc_words_match_byte_stream():
    generator = random.Random(1)
    for _ in range(50):
        words = [generator.getrandbits(32) for _ in range(4)]
        stream = b"".join(word.to_bytes(4, "big") for word in words)
        assert crc16_words(words) == crc16_bytes(stream) == binascii.crc_hqx(stream, 0xFFFF)


# SEC-DED


def test_secded_columns():
    assert COLUMNS[:5] == [0x07, 0x0B, 0x0D, 0x0E, 0x13]
    assert len(set(COLUMNS)) == 32
    assert all(bin(column).count("1") == 3 for column in COLUMNS)


def corrupt(word, check, bit):
    if bit < 32:
        return word ^ 1 << bit, check
    return word, check ^ 1 << (bit - 32)


@pytest.mark.parametrize("word", [0, 0xFFFFFFFF, 0x12345678, 0xDFAB0819])
def test_secded_single_errors_corrected(word):
    check = check_byte(word)
    assert decode(word, check)[0] == "none"
    for bit in range(40):
        outcome, fixed_word, fixed_check = decode(*corrupt(word, check, bit))
        assert outcome == ("data" if bit < 32 else "check")
        assert (fixed_word, fixed_check) == (word, check)


@pytest.mark.parametrize("word", [0, 0xA5A5F00F])
def test_secded_double_errors_detected(word):
    check = check_byte(word)
    for first in range(40):
        for second in range(first + 1, 40):
            damaged = corrupt(*corrupt(word, check, first), second)
            assert decode(*damaged)[0] == DOUBLE_ERROR


# FRAME BUS


def test_header_encoding():
    assert encode_header(2, 0, 2, 5, 0) == 0x8214
    assert encode_header(0, 3, 1, 24, 3) == 0x0D63
    assert encode_header(3, 15, 3, 31, 3) == 0xFF7F
    assert decode_header(0x8214) == (2, 0, 2, 5, 0)


def test_header_hop():
    assert forward(0x0D63, 7) == (False, True, 0x0963, 7)
    assert forward(0x0163, 7) == (True, False, 0x0163, 7)
    assert forward(0xC163, 7) == (False, False, 0xC163, 7)


def test_bitstream_order():
    images = [[[tile << 24 | frame << 8 | word for word in range(4)] for frame in range(25)]
              for tile in range(4)]
    beats = assemble(images)
    assert len(beats) == 500
    header, data = beats[5 * (25 + 3) + 4]
    assert decode_header(header) == (2, 0, 1, 3, 0)
    assert data == crc16_words(images[1][3])
    assert beats[5 * (25 + 3) + 2] == (encode_header(0, 0, 1, 3, 2), images[1][3][2])


# CONFIGURATION


@pytest.mark.parametrize("clusters", range(6, 11))
def test_bit_map(clusters):
    seen = set()
    for first, width, _ in TileConfig(clusters).fields():
        bits = set(range(first, first + width))
        assert not bits & seen
        seen |= bits
    assert max(seen) < 128 * (3 * clusters + 1)
    assert sum(bin(word).count("1") for frame in used_masks(clusters) for word in frame) == len(seen)
    assert len(seen) == 318 * clusters + 384
    if clusters == 6:
        assert len(seen) == 2292

    # switch-box selects beside their edge, the rest in the tile frame
    held = {}
    for output in range(96):
        edge, index = divmod(output, 24)
        cluster, offset = divmod(switch_box_field(output, clusters), 384)
        if cluster == clusters:
            assert 32 * edge <= offset < 32 * edge + 32
        else:
            assert edge in home_edges(cluster, clusters)
            assert 320 <= offset < 384
            assert held.setdefault(cluster, edge) == edge
    assert held.keys() == set(range(clusters))


def test_bit_map_at_six_clusters():
    tile_frame = {divmod(switch_box_field(output, 6), 32) for output in range(96)
                  if switch_box_field(output, 6) >= 384 * 6}
    assert {word - 4 * 3 * 6 for word, _ in tile_frame} == {0, 2, 3}
    assert used_masks(6)[18][1] == 0
    assert switch_box_field(24 * EAST + 23, 6) == 384 * 5 + 320 + 4 * 7
    assert switch_box_field(24 * SOUTH + 15, 6) == 384 * 0 + 320 + 4 * 15
    assert switch_box_field(24 * SOUTH + 16, 6) == 384 * 6 + 64


def test_bit_map_round_trip():
    generator = random.Random(3)
    config = TileConfig(6)
    config.lut = [generator.getrandbits(16) for _ in range(48)]
    for field in ("arith", "dsel", "init"):
        setattr(config, field, [generator.getrandbits(1) for _ in range(48)])
    config.crossbar = [[generator.getrandbits(5) for _ in range(33)] for _ in range(6)]
    config.clock_enable = [generator.getrandbits(1) for _ in range(6)]
    config.switch_box = [generator.getrandbits(4) for _ in range(96)]
    frames = config.to_frames()
    assert vars(TileConfig.from_frames(frames, 6)) == vars(config)

    # init of LE 8c + k at B + 310 + k
    config = TileConfig(6)
    config.init[8 * 4 + 3] = 1
    assert config.to_frames()[3 * 4 + 2][1] == 1 << (310 + 3 - 288)


# CONNECTION PATTERNS
# Each rule runs over every select of the tile at once, and then once more on a pattern broken on
# purpose, where it must fail.

SIZES = range(6, 11)


def test_home_edges():
    assert [home_edges(cluster, 6) for cluster in range(6)] == [
        (SOUTH,), (WEST,), (NORTH,), (EAST,), (EAST,), (EAST,)]
    assert [home_edges(cluster, 7) for cluster in range(4)] == [
        (SOUTH,), (SOUTH, WEST), (NORTH, WEST), (NORTH,)]
    assert fabric.crossbar_source(1, 32, 21, 6) == ("out", 24 * WEST + 23)
    assert fabric.crossbar_source(4, 0, 10, 6) == ("in", 24 * EAST + 20)
    assert fabric.crossbar_source(0, 1, 20, 6) == ("in", 24 * SOUTH + 9)
    assert fabric.switch_box_source(24 * SOUTH + 3, 12, 6) == ("carry", 0)
    assert fabric.switch_box_source(24 * EAST + 5, 13, 6) == ("o", 8 * 4)
    assert fabric.switch_box_source(24 * SOUTH + 3, 4, 6) == ("q", 15)


def crossbar_sources(clusters):
    return [(cluster, mux, fabric.crossbar_source(cluster, mux, select, clusters))
            for cluster in range(clusters) for mux in range(33) for select in range(32)]


def switch_sources(clusters):
    return [(output, fabric.switch_box_source(output, select, clusters))
            for output in range(96) for select in range(16)]


def broken(monkeypatch, name, change):
    """Replace a source formula of the model by one whose result goes through change."""
    original = getattr(fabric, name)
    monkeypatch.setattr(fabric, name, lambda *arguments: change(arguments, original(*arguments)))


def unfed_tracks(clusters):
    """Incoming tracks that reach no crossbar without a turn in the switch box."""
    return set(range(96)) - {value for _, _, (kind, value) in crossbar_sources(clusters) if kind == "in"}


@pytest.mark.parametrize("clusters", SIZES)
def test_every_track_feeds_a_crossbar(clusters, monkeypatch):
    assert not unfed_tracks(clusters)
    for cluster in range(clusters):
        read = {value for reader, _, (kind, value) in crossbar_sources(clusters)
                if reader == cluster and kind == "in"}
        for edge in home_edges(cluster, clusters):
            assert set(range(24 * edge, 24 * edge + 24)) <= read
        for mux in range(33):
            for select in range(10, 21):
                _, track = fabric.crossbar_source(cluster, mux, select, clusters)
                assert (track // 24 in home_edges(cluster, clusters)) == (select in fabric.HOME_SELECTS)

    broken(monkeypatch, "crossbar_source", lambda _, source: ("in", 6) if source == ("in", 5) else source)
    assert unfed_tracks(clusters) == {5}


def registers_off_edge(clusters):
    """(element, edge) where no output of the edge can take the element's q."""
    reached = {(value, output // 24) for output, (kind, value) in switch_sources(clusters) if kind == "q"}
    return {(element, edge) for element in range(8 * clusters) for edge in range(4)} - reached


@pytest.mark.parametrize("clusters", SIZES)
def test_every_register_reaches_every_edge(clusters, monkeypatch):
    assert not registers_off_edge(clusters)

    def change(arguments, source):
        return ("q", 1) if source == ("q", 0) and arguments[0] // 24 == WEST else source
    broken(monkeypatch, "switch_box_source", change)
    assert registers_off_edge(clusters) == {(0, WEST)}


def outputs_off_switch_box(clusters):
    """o and cluster carry-outs that no switch-box output can take."""
    reached = {(kind, value) for _, (kind, value) in switch_sources(clusters) if kind in ("o", "carry")}
    wanted = {("o", element) for element in range(8 * clusters)}
    wanted |= {("carry", cluster) for cluster in range(clusters)}
    return wanted - reached


@pytest.mark.parametrize("clusters", SIZES)
def test_every_output_reaches_the_switch_box(clusters, monkeypatch):
    assert not outputs_off_switch_box(clusters)

    broken(monkeypatch, "switch_box_source", lambda _, source: ("o", 1) if source == ("o", 0) else source)
    assert outputs_off_switch_box(clusters) == {("o", 0)}


def unlinked_pairs(clusters):
    """Ordered pairs of clusters where no q or carry of the first reaches the second's crossbar
    over the tile's own outgoing tracks."""
    senders = {}
    for output, (kind, value) in switch_sources(clusters):
        if kind == "q":
            senders.setdefault(output, set()).add(value // 8)
        elif kind == "carry":
            senders.setdefault(output, set()).add(value)
    linked = {(sender, cluster) for cluster, _, (kind, value) in crossbar_sources(clusters)
              if kind == "out" for sender in senders.get(value, ())}
    pairs = {(first, second) for first in range(clusters) for second in range(clusters)}
    return pairs - linked - {(cluster, cluster) for cluster in range(clusters)}


@pytest.mark.parametrize("clusters", SIZES)
def test_every_cluster_pair_linked(clusters, monkeypatch):
    assert not unlinked_pairs(clusters)

    def change(arguments, source):
        return ("const", 0) if arguments[0] == 1 and source[0] == "out" else source
    broken(monkeypatch, "crossbar_source", change)
    assert unlinked_pairs(clusters) == {(first, 1) for first in range(clusters) if first != 1}


def pattern_sizes(clusters):
    """Crossbar multiplexers per cluster in the bit map, and the tracks of each edge that the
    crossbars and switch box name."""
    muxes = Counter(first // 384 for first, width, _ in TileConfig(clusters).fields() if width == 5)
    tracks = {value for _, _, (kind, value) in crossbar_sources(clusters) if kind in ("in", "out")}
    tracks |= {value for _, (kind, value) in switch_sources(clusters) if kind == "in"}
    return set(muxes.values()), dict(Counter(track // 24 for track in tracks))


@pytest.mark.parametrize("clusters", SIZES)
def test_multiplexer_and_track_counts(clusters, monkeypatch):
    every_edge = {NORTH: 24, EAST: 24, SOUTH: 24, WEST: 24}
    assert pattern_sizes(clusters) == ({33}, every_edge)

    monkeypatch.setattr("model.config.CROSSBAR_MUXES", 32)
    assert pattern_sizes(clusters)[0] == {32}
    monkeypatch.undo()

    def wide_track(edges, number):
        position, index = divmod(number % (25 * len(edges)), 25)
        return 24 * sorted(edges)[position] + index
    monkeypatch.setattr(fabric, "edge_track", wide_track)
    assert pattern_sizes(clusters)[1] != every_edge


CUT_KINDS = ("in", "o", "carry")


def uncut_loop(clusters):
    """Nodes of a combinational loop that passes no cut, over every select of the tile at once.

    A source of kind in, o or carry enters the switch box through its cut cell, so that connection
    is left out. Each outgoing track also feeds the incoming track that faces it, as a neighbor tile
    would pass it on, so loops across tiles are folded into the one tile.
    """
    feeds = {}

    def connect(source, node):
        feeds.setdefault(source, set()).add(node)

    # crossbars and logic elements
    for cluster, mux, (kind, value) in crossbar_sources(clusters):
        if kind == "const":
            continue
        source = ("sb", value) if kind == "out" else (kind, value)
        if mux == 32:
            connect(source, ("cin", 8 * cluster))
        else:
            element = 8 * cluster + mux // 4
            connect(source, ("f", element))
            if mux % 4 == 0:
                connect(source, ("cout", element))
    for element in range(8 * clusters):
        for source in (("f", element), ("cin", element)):
            connect(source, ("o", element))
            connect(source, ("cout", element))
        if element % 8 < 7:
            connect(("cout", element), ("cin", element + 1))

    # switch box and facing tracks
    for output, (kind, value) in switch_sources(clusters):
        if kind not in CUT_KINDS + ("const",):
            connect(("cout", 8 * value + 7) if kind == "carry" else (kind, value), ("sb", output))
    for output in range(96):
        edge, index = divmod(output, 24)
        connect(("sb", output), ("in", 24 * OPPOSITE[edge] + index))

    state = {}
    for root in feeds:
        if root in state:
            continue
        state[root] = 1
        path = [root]
        stack = [iter(feeds[root])]
        while stack:
            child = next(stack[-1], None)
            if child is None:
                state[path.pop()] = 2
                stack.pop()
            elif state.get(child) == 1:
                return path[path.index(child):]
            elif child not in state:
                state[child] = 1
                path.append(child)
                stack.append(iter(feeds.get(child, ())))
    return None


@pytest.mark.parametrize("clusters", SIZES)
def test_loops_cut_at_switch_box_inputs(clusters, monkeypatch):
    assert uncut_loop(clusters) is None

    # A crossbar that reads an o straight from its cluster closes a loop without a cut
    def change(arguments, source):
        return ("o", 8 * arguments[0]) if arguments[2] == 2 else source
    broken(monkeypatch, "crossbar_source", change)
    assert uncut_loop(clusters)


# LOADER, SCRUBBER AND GOLDEN SCRUB


def loaded_store():
    images = [[[random.Random(tile * 100 + frame).getrandbits(32) & mask for mask in masks]
               for frame, masks in enumerate(used_masks(8))] for tile in range(4)]
    store = Store(8)
    Loader(store).load(assemble(images))
    return store


def test_loader_logs_broken_and_wrong_frames():
    store = loaded_store()
    images = [[list(store.latches[tile][frame]) for frame in range(25)] for tile in range(4)]
    beats = assemble(images)
    beats[5 * (2 * 25 + 5) + 4] = (beats[5 * (2 * 25 + 5) + 4][0], 0)
    del beats[5 * (25 + 3) + 2]
    loader = Loader(store)
    assert loader.load(beats) == [(1, 3), (2, 5)]


def test_sweep_repairs_and_marks():
    store = loaded_store()
    store.latches[0][4][1] ^= 0x10
    inject(store, 1, 4 * 7 + 2, 0x00000100, 0)
    store.latches[1][7][2] ^= 0x1
    inject(store, 2, 4 * 9, 0x00000003, 0)
    store.latches[2][9][0] ^= 0x1
    store.stuck[(3, 2, 0)] = (1, 1 ^ store.latches[3][2][0] & 1)
    store.latches[3][2][0] ^= 1

    report, count = sweep(store)
    assert count == 1
    assert [entry[:3] for entry in report.entries] == [
        (PERSISTENT, 3, 2), (REPAIRED, 0, 4), (REPAIRED, 1, 7), (GOLDEN_DOUBLE, 2, 9)]
    assert store.marks[3] == {2} and store.marks[2] == {9}

    report, _ = sweep(store, count)
    assert report.entries == []


def test_sweep_restarts():
    store = loaded_store()
    reports = []
    count = 0

    def run():
        nonlocal count
        report, count = sweep(store, count)
        reports.append(report)
        return report

    run()
    inject(store, 1, 128 + 10, 0x00000011, 0)
    assert run().restarts == [10]
    assert run().restarts == []
    inject(store, 0, 128 + 24, 0x00000011, 0)
    inject(store, 3, 128 + 24, 0x00000300, 0)
    last = run()
    assert last.restarts == [24]
    assert [entry[3] for entry in last.entries] == [4, 4]
    run()
    assert sweep_intervals(25, reports) == [116, 100, 100, 116]


def test_golden_scrub():
    store = loaded_store()
    inject(store, 1, 17, 0x00400000, 0)
    inject(store, 3, 128 + 6, 0x00000005, 0)
    inject(store, 0, 4 * 2 + 1, 0x00000011, 0)
    report = golden_scrub(store)
    assert [entry[:3] for entry in report.entries] == [(GOLDEN_DOUBLE, 0, 2), (GOLDEN_DOUBLE, 3, 6)]
    assert report.counts["CNT_GCORRECTED"] == 2
    assert store.golden[3][128 + 6] == crc16_words(store.latches[3][6])


# REGISTERS


def test_counters_and_log():
    registers = Registers(8)
    assert registers.read(ID) == 0xDFAB1908
    for _ in range(0x10001):
        registers.cycle(counts=["CNT_LOAD"])
    assert registers.read(CNT_LOAD) == 0xFFFF
    registers.cycle(write=(CNT_LOAD, 5), counts=["CNT_LOAD"])
    assert registers.read(CNT_LOAD) == 1

    assert registers.cycle(read=LOG, pushes=[0x80010000]) == 0
    assert registers.read(LOG) == 0x80010000
    for number in range(17):
        registers.cycle(pushes=[number + 1])
    assert registers.read(CNT_DROPPED) == 1
    assert registers.cycle(read=LOG, pushes=[99]) == 1
    assert [registers.read(LOG) for _ in range(17)] == list(range(2, 17)) + [99, 0]

    registers.cycle(write=(MARKS0, 1 << 3), marks=[(0, 3)])
    assert registers.read(MARKS0) == 1 << 3


def test_readback_timing():
    for written in range(4):
        assert 8 <= readback_ready(written, 0) - written <= 11
        assert 10 <= readback_ready(written, 3) - written <= 13

    # latch-only beats to tile 2 in cycles 8 to 45, slots from cycle 0
    stream = [(cycle, 2) for cycle in range(8, 46)]
    assert readback_slot(7, 0, 0, stream) == 8
    assert [readback_slot(written, 0, 0, stream) for written in range(8, 12)] == [48, 48, 48, 48]
    assert readback_slot(45, 2, 0, stream) == 48
    assert readback_ready(46, 2, 0, stream) == 57
    assert readback_slot(9, 1, 0, stream) == 12

    # whole frames leave the lane free in each reference beat's cycle
    frames = [(cycle, 0) for cycle in range(200) if cycle % 5 != 4]
    assert max(readback_slot(written, 2, 0, frames) - written for written in range(180)) == 20


# FABRIC


def test_loop_is_rejected():
    configs = [TileConfig(8) for _ in range(4)]
    ring = [(0, 24 * EAST, NORTH), (1, 24 * NORTH, WEST), (3, 24 * WEST, SOUTH), (2, 24 * SOUTH, EAST)]
    for tile, output, source in ring:
        configs[tile].switch_box[output] = pass_select(output, source)
    with pytest.raises(CombinationalLoop):
        Sector(configs)
    configs[3].switch_box[24 * WEST] = 0
    Sector(configs)


def test_tracks_low_until_run():
    configs, notes = build_workload(8)
    sector = Sector(configs)
    ones = (1 << 192) - 1
    assert sector.step(ones, run=False) == 0
    assert sector.step(ones, scan_en=True) == 0
    counter = [sector.state[0][element] for element in notes["counter_elements"]]
    assert counter == [0x7FE0 >> bit & 1 for bit in range(16)]
    assert sector.step(ones) != 0


# The dense family and the generated cases take most of the run, so each is built once.
@pytest.fixture(scope="module")
def family():
    return dense_family(DENSE_SEED, 6, [kind for _, kind in DENSE_PLAN])


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    output = tmp_path_factory.mktemp("cases")
    generate(output)
    return output


def test_dense_family(family):
    carry = DENSE_CASES.index("carry")
    views = [observed(Sector(configs)) for configs in family]
    wanted = set(targets(family[0]))
    for view in views:
        assert len(view & wanted) >= 0.9 * len(wanted)
    assert set().union(*views) & wanted == wanted

    # A select line of a switch-box output shows its faults in every tile
    decoded = 0
    for output in range(96):
        used = {configs[tile].switch_box[output] for configs, view in zip(family, views)
                for tile in range(4) if ("sb", tile, output) in view}
        lows = {select & 3 for select in used - {0}}
        decoded += lows == {0, 1, 2, 3} == {select >> 2 for select in used}
    assert decoded >= 85

    for tile in range(4):
        covered = 0
        for cluster in range(6):
            assert {configs[tile].clock_enable[cluster] for configs in family} == {0, 1}
            for mux in range(33):
                choices = [(configs[tile], configs[tile].crossbar[cluster][mux]) for configs in family]
                assert any(lively(tile, config, cluster, mux, select, set())[0]
                           for config, select in choices)
                groups = {configs[tile].crossbar[cluster][mux] >> 2 for configs in family}
                covered += sum(group in groups or group ^ 1 << bit in groups
                               for group in range(8) for bit in range(3))
        assert covered >= 0.85 * 6 * 33 * 24
        outputs = [{configs[tile].switch_box[output] for configs in family} for output in range(96)]
        assert sum(bool(selects & {1, 2, 3}) for selects in outputs) >= 60
        assert sum(0 in selects for selects in outputs) >= 40
        for element in range(48):
            assert any(configs[tile].clock_enable[element // 8] and not configs[tile].dsel[element]
                       for configs in family)
        config = family[carry][tile]
        assert all(config.arith)
        assert all(lively(tile, config, cluster, 32, config.crossbar[cluster][32], set())[0]
                   for cluster in range(6))


def test_targeted_selects(family):
    configs = targeted(family[DENSE_CASES.index(TARGETED_BASE)], TARGETED_SELECTS)
    seen = observed(Sector(configs))
    for tile, cluster, mux, select in TARGETED_SELECTS:
        config = configs[tile]
        assert all(earlier[tile].crossbar[cluster][mux] != select for earlier in family)
        assert config.crossbar[cluster][mux] == select
        assert lively(tile, config, cluster, mux, select, set())[0]
        assert ("f", tile, 8 * cluster + mux // 4) in seen


def test_register_groups(family):
    cases = family + [targeted(family[DENSE_CASES.index(TARGETED_BASE)], TARGETED_SELECTS)]
    configs = register_groups(cases, cases[-1], DENSE_SEED)
    assert all(all(config.clock_enable) for config in configs)
    both = 0
    for tile in range(4):
        for output in range(96):
            select = configs[tile].switch_box[output]
            assert select >> 2 in (1, 2) and select & 3
            unused = {1, 2} - {case[tile].switch_box[output] >> 2 for case in cases}
            assert not unused or select >> 2 in unused
            both += len(unused) < 2
    assert both >= 320


# GENERATED CASES


def read_expect(directory):
    lines = (directory / "expect.txt").read_text().split()
    return dict(line.split("=", 1) for line in lines)


def bit(value, name):
    edge, index = re.fullmatch(r"trk_([nesw])_[io]\[(\d+)\]", name).groups()
    return value >> (48 * "nesw".index(edge) + int(index)) & 1


PATHS = ("west_to_east", "east_to_west", "south_to_north", "north_to_south", "east_to_north")


def test_workload_fabric(generated):
    expect = read_expect(generated / "workload")
    lines = (generated / "workload" / "fabric.hex").read_text().split("\n")
    rows = [[int(field, 16) for field in line.split()] for line in lines[1:] if line]
    assert len(rows) == int(lines[0], 16) == 200

    counter = int(expect["counter_init"], 16)
    registered = 0
    previous_counter_bit = 1
    for cycle, (inputs, outputs, care) in enumerate(rows):
        assert care == (1 << 192) - 1
        for number in range(16):
            assert bit(outputs, expect[f"counter_bit_{number}"]) == counter >> number & 1

        values = [bit(inputs, expect[f"five_input_{name}"]) for name in "abcde"]
        assert bit(outputs, expect["five_input_o"]) == five_input_function(*values)
        assert bit(outputs, expect["five_input_q"]) == registered
        registered = five_input_function(*values)

        counter_bit = counter >> int(expect["tile2_register_counter_bit"]) & 1
        west = [bit(inputs, name) for name in expect["tile2_lut_inputs"].split(",")]
        assert bit(outputs, expect["tile2_lut_o"]) == tile2_function(*west, counter_bit)
        assert bit(outputs, expect["tile2_register_q"]) == previous_counter_bit
        previous_counter_bit = counter_bit

        assert bit(outputs, expect["tile3_toggle_q"]) == 1 - cycle % 2
        assert bit(outputs, expect["tile3_gated_q"]) == 1
        for path in PATHS:
            assert bit(outputs, expect[f"{path}_out"]) == bit(inputs, expect[f"{path}_in"])
        counter = counter + 1 & 0xFFFF


def test_cases_reproducible(generated, tmp_path):
    assert int(read_expect(CASES / "workload")["clusters"]) == 6
    generate(tmp_path)
    for case in ("workload", "bad_reference") + DENSE_CASES:
        comparison = filecmp.dircmp(generated / case, tmp_path / case)
        assert comparison.left_list == comparison.right_list
        assert not comparison.diff_files and not comparison.funny_files
        committed = filecmp.dircmp(generated / case, CASES / case)
        assert not committed.diff_files and not committed.left_only, "tests/cases is stale"


def test_config_rewrite(generated):
    folder = generated / "carry"
    expect = dict(line.split("=", 1) for line in (folder / "expect.txt").read_text().splitlines())
    frames = int(expect["frames"])
    tile, frame, word = (int(expect[f"rewrite_{name}"]) for name in ("tile", "frame", "word"))
    image = (folder / "image.hex").read_text().split()
    old = int(image[(tile * frames + frame) * 4 + word], 16)
    assert bin(old ^ int(expect["rewrite_data"], 16)).count("1") == 1

    def rows(name):
        lines = (folder / name).read_text().split("\n")
        return [[int(field, 16) for field in line.split()] for line in lines[1:] if line]
    before, after = rows("fabric.hex"), rows("rewrite.hex")
    edge, index = re.fullmatch(r"trk_([nesw])_o\[(\d+)\]", expect["rewrite_track"]).groups()
    pin = 48 * "nesw".index(edge) + int(index)
    check = int(expect["rewrite_line"]) + (5 if tile >= 2 else 4) + 3
    assert all(old_row[0] == new_row[0] and (old_row[1] ^ new_row[1]) & ~(1 << pin) == 0
               for old_row, new_row in zip(before, after))
    assert (before[check][1] ^ after[check][1]) >> pin & 1
