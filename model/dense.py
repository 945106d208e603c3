import copy
import random

from .config import CARRY_MUX, CROSSBAR_MUXES, TRACKS, TileConfig
from .fabric import (OPPOSITE, CombinationalLoop, Sector, crossbar_source, neighbor, sector_bit,
                     switch_box_source)

MAX_REPAIRS = 5000


# SOURCES AS MODEL NODES

def resolve(tile, source):
    """Node key of the model that a crossbar or switch-box source reads."""
    kind, value = source
    if kind == "const":
        return "const", value
    if kind == "in":
        edge, index = divmod(value, 24)
        other = neighbor(tile, edge)
        if other is None:
            return "pin", sector_bit(tile, value)
        return "sb", other, 24 * OPPOSITE[edge] + index
    if kind == "out":
        return "sb", tile, value
    if kind == "carry":
        return "cout", tile, 8 * value + 7
    return kind, tile, value


def combinational(key):
    return key[0] not in ("const", "pin", "q")


def quiet_crossbar_selects(tile, cluster, mux, clusters):
    return [select for select in range(32)
            if not combinational(resolve(tile, crossbar_source(cluster, mux, select, clusters)))]


def quiet_switch_selects(tile, output, clusters):
    return [select for select in range(16)
            if not combinational(resolve(tile, switch_box_source(output, select, clusters)))]


# RANDOM TILES

class Rotation:
    """Per-mux orders of selects, so that a family of configurations uses different ones.

    Configuration n takes group order[n] of every crossbar mux (the top three select bits) and
    select order[n] of every switch-box output. The first four groups of a crossbar mux are the
    groups of even or of odd parity, so that for any group and any one of its bits, either the
    group or the group with that bit inverted comes up. The first four selects of a switch-box
    output hold the constant, a track of another edge, a register and a local signal. Over the
    four tiles the registers and the local signals each take every value of the two low select
    bits, and the registers both values of the high ones, since a fault in the decode of an
    output shows in every tile. Every LE takes its register input from in[3] (dsel) in one
    configuration of the family and from o in the others.
    """

    def __init__(self, generator, clusters, count):
        self.crossbar = [[[self.groups(generator) for _ in range(CROSSBAR_MUXES)]
                          for _ in range(clusters)] for _ in range(4)]
        self.switch_box = [[None] * TRACKS for _ in range(4)]
        for output in range(TRACKS):
            turns = generator.sample(range(1, 4), 3) + [generator.randrange(1, 4)]
            highs = generator.sample([4, 4, 8, 8], 4)
            registers = [high + low for high, low in zip(highs, generator.sample(range(4), 4))]
            signals = generator.sample(range(12, 16), 4)
            for tile in range(4):
                first = [0, turns[tile], registers[tile], signals[tile]]
                self.switch_box[tile][output] = self.selects(generator, first)
        self.register_input = [[generator.randrange(count) for _ in range(8 * clusters)]
                               for _ in range(4)]

    @staticmethod
    def groups(generator):
        parity = generator.getrandbits(1)
        first = [group for group in range(8) if bin(group).count("1") % 2 == parity]
        rest = [group for group in range(8) if group not in first]
        return generator.sample(first, 4) + generator.sample(rest, 4)

    @staticmethod
    def selects(generator, first):
        rest = [select for select in range(16) if select not in first]
        return generator.sample(first, 4) + generator.sample(rest, 12)


PARITY = 0x6996


def draw_elements(generator, config, opposite=None):
    """LUTs of parity or its complement with a few addresses flipped, so that most input changes
    reach the output. Against an opposite configuration every LUT takes the other polarity, so
    that most LUT bits hold both values over the two."""
    for element in range(config.elements):
        if opposite is None:
            polarity = 0xFFFF * generator.getrandbits(1)
        else:
            polarity = 0xFFFF * (bin(opposite.lut[element] ^ PARITY).count("1") < 8)
        flips = sum(1 << bit for bit in range(16) if generator.random() < 0.2)
        config.lut[element] = PARITY ^ polarity ^ flips
        config.init[element] = generator.getrandbits(1)


def draw_modes(generator, tile, config, rotation, number, arith=None):
    for element in range(config.elements):
        config.arith[element] = generator.getrandbits(1) if arith is None else arith
        config.dsel[element] = int(rotation.register_input[tile][element] == number)


def draw_crossbar(generator, tile, config, rotation, number):
    for cluster in range(config.clusters):
        for mux in range(CROSSBAR_MUXES):
            group = rotation.crossbar[tile][cluster][mux][number % 8]
            config.crossbar[cluster][mux] = 4 * group + generator.randrange(4)
    spread_inputs(generator, tile, config)


def draw_switch_box(tile, config, rotation, number):
    config.switch_box = [rotation.switch_box[tile][output][number % 16] for output in range(TRACKS)]


def lively(tile, config, cluster, mux, select, taken):
    """A LUT input or carry-in that can change: no constant, no register that is never clocked, no repeat."""
    source = resolve(tile, crossbar_source(cluster, mux, select, config.clusters))
    frozen = source[0] == "q" and not config.clock_enable[source[2] // 8]
    return source[0] != "const" and not frozen and source not in taken, source


def spread_inputs(generator, tile, config):
    """Redraw crossbar selects that would give an LE a fixed or repeated input.

    The other selects of the same group are tried first, and then those of the groups of the
    same parity, so that the rotation of groups holds as far as it can.
    """
    for cluster in range(config.clusters):
        selects = config.crossbar[cluster]
        for k in range(8):
            taken = set()
            for mux in [4 * k + j for j in range(4)] + ([CARRY_MUX] if k == 0 else []):
                group = selects[mux] >> 2
                parity = bin(group).count("1") % 2
                alike = [select for select in range(32) if bin(select >> 2).count("1") % 2 == parity]
                order = [selects[mux]] + generator.sample(range(4 * group, 4 * group + 4), 4)
                order += generator.sample(alike, len(alike)) + generator.sample(range(32), 32)
                for select in order:
                    fits, source = lively(tile, config, cluster, mux, select,
                                          taken if mux != CARRY_MUX else set())
                    if fits:
                        selects[mux] = select
                        break
                taken.add(source)


# LOOP BREAKING

def crossbar_edges(tile, element, feeder, config):
    """Crossbar muxes of an LE, carry-in included, whose source is the node feeder."""
    cluster, k = divmod(element, 8)
    muxes = list(range(4 * k, 4 * k + 4))
    if k == 0:
        muxes.append(CARRY_MUX)
    selects = config.crossbar[cluster]
    return [("crossbar", tile, cluster, mux) for mux in muxes
            if resolve(tile, crossbar_source(cluster, mux, selects[mux], config.clusters)) == feeder]


def loop_edges(nodes, configs):
    """Settings that can cut a loop; nodes[k] feeds nodes[k + 1] and the last feeds the first."""
    edges = []
    for position, consumer in enumerate(nodes):
        feeder = nodes[position - 1]
        if consumer[0] == "sb":
            edges.append(("switch", consumer[1], consumer[2]))
        elif consumer[0] in ("f", "cout", "o") and feeder[0] == "sb":
            edges.extend(crossbar_edges(consumer[1], consumer[2], feeder, configs[consumer[1]]))
    return edges


def cut(generator, edge, configs):
    config = configs[edge[1]]
    if edge[0] == "switch":
        _, tile, output = edge
        config.switch_box[output] = generator.choice(quiet_switch_selects(tile, output, config.clusters))
    else:
        _, tile, cluster, mux = edge
        quiet = quiet_crossbar_selects(tile, cluster, mux, config.clusters)
        moving = [select for select in quiet if lively(tile, config, cluster, mux, select, set())[0]]
        config.crossbar[cluster][mux] = generator.choice(moving or quiet)


def break_loops(generator, configs):
    """Redraw one select of each loop found until the sector has none; returns the count."""
    for repairs in range(MAX_REPAIRS):
        try:
            Sector(configs)
            return repairs
        except CombinationalLoop as loop:
            edges = loop_edges(loop.nodes, configs)
            if not edges:
                raise
            cut(generator, generator.choice(edges), configs)
    raise RuntimeError("loops remain after the repair limit")


# OBSERVABILITY

def observed(sector):
    """Keys of the nodes that have a path to a sector track pin, through registers that are clocked."""
    names = {number: key for key, number in sector.index.items()}
    registers = {}
    for q_node, d_node, tile, element in sector.register_nodes:
        if q_node is not None and sector.configs[tile].clock_enable[element // 8]:
            registers[q_node] = d_node
    seen = set(sector.output_nodes)
    stack = list(seen)
    while stack:
        node = stack.pop()
        operation = sector.operations.get(node)
        sources = []
        if operation is not None:
            sources = list(operation[2:] if operation[0] == "lut" else operation[1:])
        if node in registers:
            sources.append(registers[node])
        for source in sources:
            if source not in seen:
                seen.add(source)
                stack.append(source)
    return {names[node] for node in seen}


def targets(configs):
    """Signals whose faults a test must see: every o, q, cluster carry-out and switch-box output."""
    keys = []
    for tile, config in enumerate(configs):
        keys += [("o", tile, element) for element in range(config.elements)]
        keys += [("q", tile, element) for element in range(config.elements)]
        keys += [("cout", tile, 8 * cluster + 7) for cluster in range(config.clusters)]
        keys += [("sb", tile, output) for output in range(TRACKS)]
    return keys


def edge_outputs(tile):
    return [output for output in range(TRACKS) if sector_bit(tile, output) is not None]


def turns(tile, output, configs):
    """Settings (tile, output, select) of the neighbor that turn an output onto a sector track pin."""
    edge, index = divmod(output, 24)
    other = neighbor(tile, edge)
    if other is None:
        return []
    key = "sb", tile, output
    return [(other, turn, select) for turn in edge_outputs(other) for select in range(1, 4)
            if resolve(other, switch_box_source(turn, select, configs[other].clusters)) == key]


def exposures(key, configs):
    """Lists of settings (tile, output, select) that put a signal onto a sector track pin, as the
    direct ones and those that take two steps.

    A signal that leaves its tile only on an inner edge, such as the o of a cluster beside it, is
    turned onto a pin by the neighbor's switch box.
    """
    kind, tile, number = key
    clusters = configs[0].clusters
    if kind == "sb":
        return [[setting] for setting in turns(tile, number, configs)], []
    direct = []
    turned = []
    for output in range(TRACKS):
        for select in range(4, 16):
            if resolve(tile, switch_box_source(output, select, clusters)) != key:
                continue
            if sector_bit(tile, output) is not None:
                direct.append([(tile, output, select)])
            else:
                turned += [[(tile, output, select), turn] for turn in turns(tile, output, configs)]
    return direct, turned


def expose(generator, configs):
    """Move outputs onto signals that no pin sees, as long as the pins then see more."""
    wanted = targets(configs)
    seen = observed(Sector(configs)) & set(wanted)
    hidden = [key for key in wanted if key not in seen]
    generator.shuffle(hidden)
    # An o or a carry-out reaches nothing but the switch box, while a q also feeds its own crossbar
    hidden.sort(key=lambda key: key[0] == "q")
    for key in hidden:
        if key in seen:
            continue
        direct, turned = exposures(key, configs)
        generator.shuffle(direct)
        generator.shuffle(turned)
        for settings in direct + turned:
            old = [(tile, output, configs[tile].switch_box[output]) for tile, output, _ in settings]
            for tile, output, select in settings:
                configs[tile].switch_box[output] = select
            try:
                trial = observed(Sector(configs)) & set(wanted)
            except CombinationalLoop:
                trial = set()
            if len(trial) > len(seen):
                seen = trial
                break
            for tile, output, select in reversed(old):
                configs[tile].switch_box[output] = select


# SECTOR CONFIGURATIONS

def dense_family(seed, clusters, plan):
    """Sector configurations without a combinational loop, with rotated selects.

    plan lists the kind of each configuration. A "full" one draws every field, and a "carry" one
    does the same with arith in every LE, so that every carry of each chain reaches an output, and
    with LUTs of the opposite polarity to the last full one. A "selects" one keeps the LUTs and
    initial values of the one before it and draws the rest again, so that its LUT frames need no
    loading. The clusters are shared out among the configurations, and each closes the clock
    gates of its own share, shifted by t in tile t, so that every cluster is closed exactly once.
    """
    generator = random.Random(seed)
    count = len(plan)
    rotation = Rotation(generator, clusters, count)
    family = []
    for number, kind in enumerate(plan):
        if kind == "selects":
            configs = copy.deepcopy(family[-1])
        else:
            configs = [TileConfig(clusters) for _ in range(4)]
        share = range(clusters * number // count, clusters * (number + 1) // count)
        for tile, config in enumerate(configs):
            closed = {(cluster + tile) % clusters for cluster in share}
            config.clock_enable = [int(cluster not in closed) for cluster in range(clusters)]
            if kind == "full":
                draw_elements(generator, config)
            elif kind == "carry":
                full = [configs for configs, earlier in zip(family, plan) if earlier == "full"]
                draw_elements(generator, config, full[-1][tile] if full else None)
            draw_modes(generator, tile, config, rotation, number, 1 if kind == "carry" else None)
            draw_crossbar(generator, tile, config, rotation, number)
            draw_switch_box(tile, config, rotation, number)
        break_loops(generator, configs)
        expose(generator, configs)
        family.append(configs)
    return family


# TARGETED SELECTS

def targeted(configs, selects):
    """A copy of a sector configuration with the given crossbar selects, as (tile, cluster, mux, select).

    The LE that reads each of them takes the parity LUT, so that every change of that input reaches its
    output. A track from a neighbor tile is fed from a sector input pin through that tile's switch box,
    and a register source has its cluster clocked, so that the input changes.
    """
    configs = copy.deepcopy(configs)
    for tile, cluster, mux, select in selects:
        assert mux != CARRY_MUX
        config = configs[tile]
        config.crossbar[cluster][mux] = select
        config.lut[8 * cluster + mux // 4] = PARITY
        source = resolve(tile, crossbar_source(cluster, mux, select, config.clusters))
        if source[0] == "sb" and source[1] != tile:
            _, other, output = source
            pins = [choice for choice in range(1, 4)
                    if resolve(other, switch_box_source(output, choice, config.clusters))[0] == "pin"]
            configs[other].switch_box[output] = pins[0]
        elif source[0] == "q":
            config.clock_enable[source[2] // 8] = 1
    Sector(configs)
    return configs


# REGISTER GROUPS

def register_groups(family, base, seed):
    """A copy of base in which every switch-box output reads a register of group 1 (selects 4 to 7) or
    group 2 (8 to 11), at a select other than the group's first.

    The rotation gives each output of a tile a register of one group only, so the other group's AND-OR
    pair never sees its select lines there. A select 4h + l with l > 0 puts the group's first source on
    the other input of its pair, and a stuck select line at that input shows whenever the two registers
    differ. Each output takes a group that the family never gives it, else one that it gives only at
    the first source. Every cluster is clocked so that the registers change, and no switch-box output
    is combinational, so there is no loop.
    """
    generator = random.Random(seed)
    configs = copy.deepcopy(base)
    for tile, config in enumerate(configs):
        config.clock_enable = [1] * config.clusters
        for output in range(TRACKS):
            used = {configs[tile].switch_box[output] for configs in family}
            unused = [group for group in (1, 2) if all(select >> 2 != group for select in used)]
            missing = [group for group in (1, 2)
                       if not any(select >> 2 == group and select & 3 for select in used)]
            group = generator.choice(unused or missing or [1, 2])
            config.switch_box[output] = 4 * group + generator.randrange(1, 4)
    Sector(configs)
    return configs
