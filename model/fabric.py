from .config import CARRY_MUX, EAST, NORTH, SOUTH, TRACKS, WEST, edge_clusters, home_edges

EDGE_NAMES = "nesw"
OPPOSITE = [SOUTH, WEST, NORTH, EAST]
SECTOR_BITS = 192

# Crossbar selects that read incoming tracks of the cluster's home edges
HOME_SELECTS = range(10, 21)


class CombinationalLoop(Exception):
    def __init__(self, nodes):
        super().__init__("loop through " + ", ".join(map(str, nodes)))
        self.nodes = nodes


# SOURCE FORMULAS

def edge_track(edges, number):
    """Track T(E, n): number n, wrapped, in the tracks of the given edges in edge order."""
    edges = sorted(edges)
    position, index = divmod(number % (24 * len(edges)), 24)
    return 24 * edges[position] + index


def crossbar_source(cluster, mux, select, clusters):
    """Source of crossbar mux m of a cluster: ("const", v), ("q", i), ("in", x) or ("out", x)."""
    home = home_edges(cluster, clusters)
    if select < 2:
        return "const", select
    if select < 10:
        return "q", 8 * cluster + select - 2
    if select in HOME_SELECTS:
        return "in", edge_track(home, 7 * mux + 5 * (select - 10) + 11 * cluster)
    return "out", edge_track(home, 5 * mux + 7 * (select - 21) + 3 * cluster + 4)


def local_signal(edge, number, clusters):
    """Local signal 9r + k of an edge: o of LE k of the r-th cluster beside it, k = 8 its carry-out."""
    row, k = divmod(number, 9)
    cluster = edge_clusters(edge, clusters)[row]
    if k < 8:
        return "o", 8 * cluster + k
    return "carry", cluster


def switch_box_source(output, select, clusters):
    """Source of switch-box output x: ("const", 0), ("in", x), ("q", i), ("o", i) or ("carry", c)."""
    if select == 0:
        return "const", 0
    edge, index = divmod(output, 24)
    if select < 4:
        others = [other for other in range(4) if other != edge]
        return "in", 24 * others[select - 1] + index
    if select < 12:
        return "q", (5 * output + 7 * (select - 4)) % (8 * clusters)
    signals = 9 * len(edge_clusters(edge, clusters))
    return local_signal(edge, (11 * index + 7 * (select - 12) + edge) % signals, clusters)


# SECTOR WIRING

def tile_position(tile):
    return tile & 1, tile >> 1


def neighbor(tile, edge):
    column, row = tile_position(tile)
    if edge == NORTH:
        return tile + 2 if row == 0 else None
    if edge == SOUTH:
        return tile - 2 if row == 1 else None
    if edge == EAST:
        return tile + 1 if column == 0 else None
    return tile - 1 if column == 1 else None


def sector_bit(tile, track):
    """Sector track bit (48e + b) at the sector edge of a tile's track 24e + t, or None."""
    edge, index = divmod(track, 24)
    if neighbor(tile, edge) is not None:
        return None
    column, row = tile_position(tile)
    half = column if edge in (NORTH, SOUTH) else row
    return 48 * edge + 24 * half + index


def sector_track(bit):
    """(tile, track) behind sector track bit 48e + b."""
    edge, offset = divmod(bit, 48)
    half, index = divmod(offset, 24)
    if edge == NORTH:
        tile = 2 + half
    elif edge == SOUTH:
        tile = half
    elif edge == EAST:
        tile = 1 + 2 * half
    else:
        tile = 2 * half
    return tile, 24 * edge + index


def track_name(bit, direction):
    edge, offset = divmod(bit, 48)
    return f"trk_{EDGE_NAMES[edge]}_{direction}[{offset}]"


# SECTOR MODEL

class Sector:
    """Cycle model of the four tiles, from their configurations."""

    def __init__(self, configs):
        self.configs = configs
        self.clusters = configs[0].clusters
        self.elements = 8 * self.clusters
        self.index = {}
        self.operations = {}
        self._build()
        self._order()
        self.reset()

    def _node(self, key):
        if key not in self.index:
            self.index[key] = len(self.index)
        return self.index[key]

    def _incoming(self, tile, track):
        edge, position = divmod(track, 24)
        other = neighbor(tile, edge)
        if other is None:
            return self._node(("pin", sector_bit(tile, track)))
        return self._node(("sb", other, 24 * OPPOSITE[edge] + position))

    def _resolve(self, tile, kind, value):
        if kind == "const":
            return self._node(("const", value))
        if kind == "in":
            return self._incoming(tile, value)
        if kind == "out":
            return self._node(("sb", tile, value))
        if kind == "carry":
            return self._node(("cout", tile, 8 * value + 7))
        return self._node((kind, tile, value))

    def _build(self):
        node = self._node
        operations = self.operations
        node(("const", 0))
        node(("const", 1))
        for tile, config in enumerate(self.configs):
            for output in range(TRACKS):
                kind, value = switch_box_source(output, config.switch_box[output], self.clusters)
                operations[node(("sb", tile, output))] = ("gate", self._resolve(tile, kind, value))

            for element in range(self.elements):
                cluster, k = divmod(element, 8)
                selects = config.crossbar[cluster]
                inputs = [self._resolve(tile, *crossbar_source(cluster, mux, selects[mux], self.clusters))
                          for mux in range(4 * k, 4 * k + 4)]
                if k == 0:
                    source = crossbar_source(cluster, CARRY_MUX, selects[CARRY_MUX], self.clusters)
                    carry_in = self._resolve(tile, *source)
                else:
                    carry_in = node(("cout", tile, element - 1))
                function = node(("f", tile, element))
                combinational = node(("o", tile, element))
                operations[function] = ("lut", config.lut[element], *inputs)
                operations[node(("cout", tile, element))] = ("carry", function, carry_in, inputs[0])
                if config.arith[element]:
                    operations[combinational] = ("xor", function, carry_in)
                else:
                    operations[combinational] = ("copy", function)
                register_input = inputs[3] if config.dsel[element] else combinational
                operations[node(("d", tile, element))] = ("copy", register_input)

    def _order(self):
        """Topological order of every node. A loop is an error even where no output sees it."""
        roots = [self.index[("sb", tile, track)] for tile in range(4) for track in range(TRACKS)]
        roots += [self.index[("d", tile, element)]
                  for tile in range(4) for element in range(self.elements)]
        names = {number: key for key, number in self.index.items()}
        order = []
        state = {}
        consumer = {}

        def loop(first, last):
            # The nodes still open form the path from the root, so the consumers lead back.
            nodes = [names[last]]
            while last != first:
                last = consumer[last]
                nodes.append(names[last])
            return CombinationalLoop(nodes)

        for root in roots:
            stack = [(root, False, None)]
            while stack:
                node, done, parent = stack.pop()
                if done:
                    state[node] = 2
                    order.append(node)
                    continue
                if state.get(node) == 2:
                    continue
                if state.get(node) == 1:
                    raise loop(node, parent)
                state[node] = 1
                consumer[node] = parent
                stack.append((node, True, None))
                operation = self.operations.get(node)
                if operation is None:
                    continue
                sources = operation[2:] if operation[0] == "lut" else operation[1:]
                for source in sources:
                    if state.get(source) == 1:
                        raise loop(source, node)
                    if state.get(source) != 2:
                        stack.append((source, False, node))
        self.order = [node for node in order if node in self.operations]
        self.output_nodes = [self.index[("sb", tile, track)]
                             for tile, track in map(sector_track, range(SECTOR_BITS))]
        self.pin_nodes = {bit: self.index[("pin", bit)]
                          for bit in range(SECTOR_BITS) if ("pin", bit) in self.index}
        self.register_nodes = [(self.index.get(("q", tile, element)), self.index[("d", tile, element)],
                                tile, element)
                               for tile in range(4) for element in range(self.elements)]

    def reset(self):
        self.values = [0] * len(self.index)
        self.values[self.index[("const", 1)]] = 1
        self.state = [list(config.init) for config in self.configs]

    def evaluate(self, inputs, enabled=True):
        """Settle the combinational logic; enabled is run and not scan_en."""
        gate = 1 if enabled else 0
        values = self.values
        for bit, node in self.pin_nodes.items():
            values[node] = inputs >> bit & 1
        for q_node, _, tile, element in self.register_nodes:
            if q_node is not None:
                values[q_node] = self.state[tile][element]
        operations = self.operations
        for node in self.order:
            operation = operations[node]
            kind = operation[0]
            if kind == "copy":
                values[node] = values[operation[1]]
            elif kind == "gate":
                values[node] = values[operation[1]] & gate
            elif kind == "lut":
                select = (values[operation[5]] << 3 | values[operation[4]] << 2
                          | values[operation[3]] << 1 | values[operation[2]])
                values[node] = operation[1] >> select & 1
            elif kind == "carry":
                values[node] = values[operation[2]] if values[operation[1]] else values[operation[3]]
            else:
                values[node] = values[operation[1]] ^ values[operation[2]]
        outputs = 0
        for bit, node in enumerate(self.output_nodes):
            outputs |= values[node] << bit
        return outputs

    def step(self, inputs, run=True, scan_en=False):
        """One clock cycle: the outputs at the end of the cycle, then the clock edge.

        The model does not follow scan data, so a cycle with scan_en keeps the registers.
        """
        outputs = self.evaluate(inputs, run and not scan_en)
        if not run:
            self.state = [list(config.init) for config in self.configs]
        elif not scan_en:
            for _, d_node, tile, element in self.register_nodes:
                if self.configs[tile].clock_enable[element // 8]:
                    self.state[tile][element] = self.values[d_node]
        return outputs

    def signal(self, kind, tile, number):
        """Value of a node in the last evaluation, e.g. ("o", 1, 12)."""
        return self.values[self.index[(kind, tile, number)]]
