import copy
from itertools import permutations

from .config import CARRY_MUX, TRACKS, TileConfig
from .fabric import (EAST, NORTH, SOUTH, WEST, crossbar_source, sector_bit,
                     switch_box_source)


class PlacementError(Exception):
    pass


def crossbar_selects(cluster, mux, source, clusters):
    return [select for select in range(32) if crossbar_source(cluster, mux, select, clusters) == source]


def switch_selects(output, source, clusters):
    return [select for select in range(1, 16)
            if switch_box_source(output, select, clusters) == source]


def edge_tracks(*edges):
    return [24 * edge + index for edge in edges for index in range(24)]


def lut_mask(function, positions):
    """LUT mask for function(*signals) with signal n on LUT input positions[n]."""
    mask = 0
    for address in range(16):
        values = [address >> position & 1 for position in positions]
        mask |= (function(*values) & 1) << address
    return mask


# TILE RESOURCES

class TileBuilder:
    def __init__(self, clusters):
        self.clusters = clusters
        self.config = TileConfig(clusters)
        self.used_elements = set()
        self.used_crossbar = set()
        self.used_switch = set()

    def fork(self):
        return copy.deepcopy(self)

    def switch_fits(self, output, select):
        return output not in self.used_switch or self.config.switch_box[output] == select

    def set_switch(self, output, select):
        if not self.switch_fits(output, select):
            raise PlacementError(f"switch-box output {output} already set")
        self.config.switch_box[output] = select
        self.used_switch.add(output)

    def set_crossbar(self, cluster, mux, select):
        if (cluster, mux) in self.used_crossbar and self.config.crossbar[cluster][mux] != select:
            raise PlacementError(f"crossbar mux {mux} of cluster {cluster} already set")
        self.config.crossbar[cluster][mux] = select
        self.used_crossbar.add((cluster, mux))

    def set_element(self, element, lut, arith=0, dsel=0, init=0, clocked=True):
        if element in self.used_elements:
            raise PlacementError(f"logic element {element} already used")
        self.used_elements.add(element)
        self.config.lut[element] = lut
        self.config.arith[element] = arith
        self.config.dsel[element] = dsel
        self.config.init[element] = init
        if clocked:
            self.config.clock_enable[element // 8] = 1

    def free_elements(self, clusters=None):
        clusters = range(self.clusters) if clusters is None else clusters
        return [8 * cluster + k for cluster in clusters for k in range(8)
                if 8 * cluster + k not in self.used_elements]

    def route_out(self, source, outputs):
        """Drive the first free output of the list from a switch-box source."""
        for output in outputs:
            if output in self.used_switch:
                continue
            selects = switch_selects(output, source, self.clusters)
            if selects:
                self.set_switch(output, selects[0])
                return output
        raise PlacementError(f"no output for {source}")

    def internal_routes(self, source):
        """Candidates that bring a switch-box source back to a crossbar through an own outgoing track."""
        return [(("out", output), ((output, select),))
                for output in range(TRACKS)
                for select in switch_selects(output, source, self.clusters)[:1]
                if self.switch_fits(output, select)]


# LUT SEARCH

def lut_solutions(builder, signals, elements):
    """Yield (element, positions, [(source, claims, crossbar select)]) for a LUT.

    signals[n] lists the candidates of signal n as (crossbar source, switch-box claims).
    """
    for element in elements:
        cluster, k = divmod(element, 8)
        for positions in permutations(range(4), len(signals)):
            yield from _pick(builder, signals, element, cluster, k, positions, [], {})


def _pick(builder, signals, element, cluster, k, positions, chosen, claims):
    n = len(chosen)
    if n == len(signals):
        yield element, positions, list(chosen)
        return
    mux = 4 * k + positions[n]
    if (cluster, mux) in builder.used_crossbar:
        return
    taken = {source for source, _, _ in chosen}
    for source, needs in signals[n]:
        if source in taken:
            continue
        selects = crossbar_selects(cluster, mux, source, builder.clusters)
        if not selects:
            continue
        merged = dict(claims)
        fits = True
        for output, select in needs:
            if merged.get(output, select) != select or not builder.switch_fits(output, select):
                fits = False
                break
            merged[output] = select
        if not fits:
            continue
        chosen.append((source, needs, selects[0]))
        yield from _pick(builder, signals, element, cluster, k, positions, chosen, merged)
        chosen.pop()


def commit_lut(builder, function, solution, arith=0, dsel=0, init=0):
    element, positions, chosen = solution
    cluster, k = divmod(element, 8)
    for position, (source, needs, select) in zip(positions, chosen):
        for output, switch_select in needs:
            builder.set_switch(output, switch_select)
        builder.set_crossbar(cluster, 4 * k + position, select)
    for position in range(4):
        if position not in positions:
            builder.set_crossbar(cluster, 4 * k + position, 0)
    builder.set_element(element, lut_mask(function, positions), arith, dsel, init)
    return element, positions


def place_lut(builder, function, signals, elements, **settings):
    for solution in lut_solutions(builder, signals, elements):
        return commit_lut(builder, function, solution, **settings)
    raise PlacementError("no place for a LUT")


def incoming(tracks):
    return [(("in", track), ()) for track in tracks]


def match(candidates):
    """Bipartite matching: candidates[key] lists acceptable values; returns {key: value}."""
    owner = {}

    def augment(key, seen):
        for value in candidates[key]:
            if value in seen:
                continue
            seen.add(value)
            if value not in owner or augment(owner[value], seen):
                owner[value] = key
                return True
        return False

    for key in candidates:
        augment(key, set())
    return {key: value for value, key in owner.items()}


# USER CIRCUITS

def five_input_function(a, b, c, d, e):
    if e:
        return (a & b) | (c & ~d & 1)
    return a ^ b ^ (c & d)


def tile2_function(west_0, west_1, from_tile0):
    return west_0 ^ (west_1 & from_tile0)


COUNTER_BITS = 16
COUNTER_INIT = 0x7FE0


def carry_routes(tile0, first, second):
    """(hidden, output, switch select, mux, crossbar select) that take the carry-out of cluster first
    to cluster second, on its carry-in mux or else on a LUT input of its LE 0."""
    clusters = tile0.clusters
    options = {}
    for mux in (CARRY_MUX, 1, 2, 3):
        for select in range(21, 32):
            output = crossbar_source(second, mux, select, clusters)[1]
            for switch_select in switch_selects(output, ("carry", first), clusters):
                hidden = output // 24 not in (SOUTH, WEST)
                options.setdefault(mux == CARRY_MUX, []).append((hidden, output, switch_select, mux, select))
    return options.get(True) or options.get(False) or []


def counter_clusters(tile0):
    """The first pair of clusters, next to each other if possible, that can pass the carry."""
    clusters = tile0.clusters
    pairs = [(first, first + 1) for first in range(clusters - 1)]
    pairs += [(first, second) for first in range(clusters) for second in range(clusters)
              if first != second and (first, second) not in pairs]
    for first, second in pairs:
        if carry_routes(tile0, first, second):
            return first, second
    raise PlacementError("no track for the counter carry")


def place_counter(tile0, notes):
    """16-bit counter over two clusters, carry through an own outgoing track.

    A carry-out leaves only on the edges beside its cluster and a crossbar reads only the
    outgoing tracks of its own home edges, so the two clusters must share a home edge.
    """
    clusters = tile0.clusters
    first, second = counter_clusters(tile0)
    elements = [8 * first + k for k in range(8)] + [8 * second + k for k in range(8)]
    for bit, element in enumerate(elements):
        cluster, k = divmod(element, 8)
        tile0.set_crossbar(cluster, 4 * k, 2 + k)
        tile0.set_element(element, 0xAAAA, arith=1, init=COUNTER_INIT >> bit & 1)
    tile0.set_crossbar(first, CARRY_MUX, 1)

    # carry into the second cluster, on a west or south track if one fits
    _, carry_track, switch_select, mux, select = min(carry_routes(tile0, first, second))
    tile0.set_switch(carry_track, switch_select)
    tile0.set_crossbar(second, mux, select)
    if mux != CARRY_MUX:
        # No outgoing track reaches the carry-in mux, so LE 0 of the second cluster becomes a
        # half adder with the carry on a LUT input and cin 0.
        tile0.set_crossbar(second, CARRY_MUX, 0)
        tile0.config.lut[elements[8]] = lut_mask(lambda q, carry: q ^ carry, [0, mux])
    notes["counter_clusters"] = (first, second)
    notes["counter_elements"] = elements
    notes["counter_carry_track"] = carry_track
    notes["counter_carry_mux"] = mux

    # counter bits onto free south and west outputs
    outputs = [output for output in edge_tracks(SOUTH, WEST)
               if output not in tile0.used_switch]
    candidates = {bit: [output for output in outputs
                        if switch_selects(output, ("q", elements[bit]), clusters)]
                  for bit in range(COUNTER_BITS)}
    placed = match(candidates)
    for bit, output in sorted(placed.items()):
        tile0.set_switch(output, switch_selects(output, ("q", elements[bit]), clusters)[0])
    notes["counter_outputs"] = {bit: sector_bit(0, output) for bit, output in placed.items()}


def place_tile0_to_tile2(tile0, tile2, notes):
    """Register in tile 2 fed with a counter bit over a tile 0 north track.

    Returns the tile 2 builder with the register placed.
    """
    clusters = tile0.clusters
    west_inputs = incoming(edge_tracks(WEST))
    # Bit 0 toggles every cycle, so its delayed copy would look just like the initial
    # value 1 followed by a toggle. Slower bits come first.
    for bit in [3, 4, 2, 5, 6, 7, 1] + list(range(8, COUNTER_BITS)):
        for track in range(24):
            selects = switch_selects(track, ("q", notes["counter_elements"][bit]), clusters)
            if not selects or not tile0.switch_fits(track, selects[0]):
                continue
            # A cluster beside the W pins reads the counter bit after a turn in the own switch box
            from_tile0 = ("in", 24 * SOUTH + track)
            turns = [(("out", output), ((output, select),))
                     for output in edge_tracks(WEST, NORTH)
                     for select in switch_selects(output, from_tile0, clusters)[:1]
                     if tile2.switch_fits(output, select)]
            signals = [west_inputs, west_inputs, [(from_tile0, ())] + turns]
            for solution in lut_solutions(tile2, signals, tile2.free_elements()):
                element, positions, chosen = solution
                if positions[2] != 3:
                    continue
                trial = tile2.fork()
                commit_lut(trial, tile2_function, solution, dsel=1, init=1)
                try:
                    q_output = trial.route_out(("q", element), edge_tracks(NORTH, WEST))
                    o_output = trial.route_out(("o", element), edge_tracks(WEST, NORTH))
                except PlacementError:
                    continue
                tile0.set_switch(track, selects[0])
                west_0, west_1 = (source[1] for source, _, _ in chosen[:2])
                notes["tile2_register"] = {
                    "counter_bit": bit, "tile0_track": track, "element": element,
                    "inputs": [sector_bit(2, west_0), sector_bit(2, west_1)],
                    "q_output": sector_bit(2, q_output), "o_output": sector_bit(2, o_output)}
                return trial
    raise PlacementError("no route from tile 0 to a tile 2 register")


def place_five_input(tile1, notes):
    """Five-input function: two LUTs and a LUT used as a mux, joined through the switch box.

    Returns the builder with the function placed.
    """
    first = incoming(edge_tracks(EAST, SOUTH))
    for solution_a in lut_solutions(tile1, [first] * 4, tile1.free_elements()):
        sources = [[(source, ())] for source, _, _ in solution_a[2]]
        trial_a = tile1.fork()
        element_a, _ = commit_lut(trial_a, lambda *low: five_input_function(*low, 0), solution_a)
        for solution_b in lut_solutions(trial_a, sources, trial_a.free_elements()):
            trial_b = trial_a.fork()
            element_b, _ = commit_lut(trial_b, lambda *high: five_input_function(*high, 1), solution_b)
            used = {source for source, _, _ in solution_a[2]}
            select_inputs = incoming([track for track in edge_tracks(SOUTH, EAST)
                                      if ("in", track) not in used])
            signals = [trial_b.internal_routes(("o", element_a)),
                       trial_b.internal_routes(("o", element_b)),
                       select_inputs]
            for solution_m in lut_solutions(trial_b, signals, trial_b.free_elements()):
                element_m, _ = commit_lut(trial_b, lambda low, high, select: high if select else low,
                                          solution_m)
                combinational = trial_b.route_out(("o", element_m), edge_tracks(SOUTH, EAST))
                registered = trial_b.route_out(("q", element_m), edge_tracks(EAST, SOUTH))
                tracks = [source[1] for source, _, _ in solution_a[2]]
                tracks.append(solution_m[2][2][0][1])
                notes["five_input"] = {
                    "elements": [element_a, element_b, element_m],
                    "inputs": [sector_bit(1, track) for track in tracks],
                    "internal_tracks": [solution_m[2][0][0][1], solution_m[2][1][0][1]],
                    "o_output": sector_bit(1, combinational),
                    "q_output": sector_bit(1, registered)}
                return trial_b
    raise PlacementError("no place for the five-input function")


def pass_select(output, from_edge):
    edge = output // 24
    return [other for other in range(4) if other != edge].index(from_edge) + 1


def place_passes(tiles, notes):
    """Combinational paths across tiles and sector edges."""
    paths = {"west_to_east": [(0, WEST, EAST), (1, WEST, EAST)],
             "south_to_north": [(0, SOUTH, NORTH), (2, SOUTH, NORTH)],
             "north_to_south": [(3, NORTH, SOUTH), (1, NORTH, SOUTH)],
             "east_to_west": [(3, EAST, WEST), (2, EAST, WEST)],
             "east_to_north": [(3, EAST, NORTH)]}
    for number, (name, hops) in enumerate(paths.items()):
        for index in [(5 * number + step) % 24 for step in range(24)]:
            outputs = [(tile, 24 * to_edge + index) for tile, _, to_edge in hops]
            if any(output in tiles[tile].used_switch for tile, output in outputs):
                continue
            for (tile, from_edge, _), (_, output) in zip(hops, outputs):
                tiles[tile].set_switch(output, pass_select(output, from_edge))
            first_tile, from_edge, _ = hops[0]
            last_tile, last_output = outputs[-1]
            notes[name] = (sector_bit(first_tile, 24 * from_edge + index),
                           sector_bit(last_tile, last_output))
            break
        else:
            raise PlacementError(f"no free tracks for {name}")


def place_tile3_registers(tile3, notes):
    """Toggle register with init 1, and one in a cluster whose clock stays off."""
    clusters = tile3.clusters
    toggle = place_lut(tile3, lambda q: 1 - q, [[(("q", 0), ())]], [0], init=1)[0]
    output = tile3.route_out(("q", toggle), edge_tracks(NORTH))
    notes["tile3_toggle"] = {"element": toggle, "q_output": sector_bit(3, output)}

    gated_cluster = clusters - 1
    element = 8 * gated_cluster
    tile3.set_crossbar(gated_cluster, 0, 2)
    tile3.set_element(element, 0x5555, init=1, clocked=False)
    output = tile3.route_out(("q", element), edge_tracks(EAST))
    notes["tile3_gated"] = {"element": element, "q_output": sector_bit(3, output)}


def build_workload(clusters=8):
    """Configurations of the four tiles with every user circuit, and notes on where they sit."""
    tiles = [TileBuilder(clusters) for _ in range(4)]
    notes = {"counter_init": COUNTER_INIT}
    place_counter(tiles[0], notes)
    tiles[2] = place_tile0_to_tile2(tiles[0], tiles[2], notes)
    tiles[1] = place_five_input(tiles[1], notes)
    place_passes(tiles, notes)
    place_tile3_registers(tiles[3], notes)
    return [tile.config for tile in tiles], notes
