from functools import cache

TRACKS = 96
CROSSBAR_MUXES = 33
CARRY_MUX = 32

NORTH, EAST, SOUTH, WEST = range(4)
CHAIN_GROUPS = (SOUTH, WEST, NORTH)


def frame_count(clusters):
    return 3 * clusters + 1


# HOME EDGES

@cache
def home_edges(cluster, clusters):
    """Edges beside a cluster, in edge order."""
    chain = clusters - clusters // 2
    if cluster >= chain:
        return (EAST,)
    low = 2 * cluster // (chain - 1)
    high = -(-2 * cluster // (chain - 1))
    return tuple(sorted(CHAIN_GROUPS[group] for group in range(low, high + 1)))


@cache
def edge_clusters(edge, clusters):
    """Clusters whose home holds an edge, in cluster order."""
    return tuple(cluster for cluster in range(clusters) if edge in home_edges(cluster, clusters))


def held_edge(cluster, clusters):
    """The one edge whose switch-box selects sit in a cluster."""
    home = home_edges(cluster, clusters)
    return next(edge for edge in CHAIN_GROUPS + (EAST,) if edge in home)


@cache
def holders(edge, clusters):
    """Clusters that hold the selects of an edge, in cluster order."""
    return tuple(cluster for cluster in range(clusters) if held_edge(cluster, clusters) == edge)


def switch_box_field(output, clusters):
    edge, index = divmod(output, 24)
    owners = holders(edge, clusters)
    slot = index // len(owners)
    if slot < 16:
        return 384 * owners[index % len(owners)] + 320 + 4 * slot
    return 384 * clusters + 32 * edge + 4 * (index - 16)


class TileConfig:
    def __init__(self, clusters=8):
        self.clusters = clusters
        self.elements = 8 * clusters
        self.frames = frame_count(clusters)
        self.lut = [0] * self.elements
        self.arith = [0] * self.elements
        self.dsel = [0] * self.elements
        self.init = [0] * self.elements
        self.crossbar = [[0] * CROSSBAR_MUXES for _ in range(clusters)]
        self.clock_enable = [0] * clusters
        self.switch_box = [0] * TRACKS

    # BIT MAP

    def fields(self):
        """Yield (first bit, width, value) for every configuration field."""
        for cluster in range(self.clusters):
            base = 384 * cluster
            for k in range(8):
                element = 8 * cluster + k
                yield base + 16 * k, 16, self.lut[element]
                yield base + 293 + 2 * k, 1, self.arith[element]
                yield base + 294 + 2 * k, 1, self.dsel[element]
                yield base + 310 + k, 1, self.init[element]
            for mux in range(CROSSBAR_MUXES):
                yield base + 128 + 5 * mux, 5, self.crossbar[cluster][mux]
            yield base + 309, 1, self.clock_enable[cluster]
        for output in range(TRACKS):
            yield switch_box_field(output, self.clusters), 4, self.switch_box[output]

    def to_frames(self):
        bits = 0
        for first, width, value in self.fields():
            assert 0 <= value < 1 << width
            bits |= value << first
        return [[bits >> (128 * frame + 32 * word) & 0xFFFFFFFF for word in range(4)]
                for frame in range(self.frames)]

    @classmethod
    def from_frames(cls, frames, clusters=8):
        config = cls(clusters)
        bits = 0
        for frame, words in enumerate(frames):
            for word, value in enumerate(words):
                bits |= value << (128 * frame + 32 * word)

        def field(first, width):
            return bits >> first & ((1 << width) - 1)

        for cluster in range(clusters):
            base = 384 * cluster
            for k in range(8):
                element = 8 * cluster + k
                config.lut[element] = field(base + 16 * k, 16)
                config.arith[element] = field(base + 293 + 2 * k, 1)
                config.dsel[element] = field(base + 294 + 2 * k, 1)
                config.init[element] = field(base + 310 + k, 1)
            for mux in range(CROSSBAR_MUXES):
                config.crossbar[cluster][mux] = field(base + 128 + 5 * mux, 5)
            config.clock_enable[cluster] = field(base + 309, 1)
        for output in range(TRACKS):
            config.switch_box[output] = field(switch_box_field(output, clusters), 4)
        return config


def used_masks(clusters=8):
    """Mask of the bits that have a latch, per frame and word."""
    ones = TileConfig(clusters)
    bits = 0
    for first, width, _ in ones.fields():
        bits |= ((1 << width) - 1) << first
    return [[bits >> (128 * frame + 32 * word) & 0xFFFFFFFF for word in range(4)]
            for frame in range(ones.frames)]
