import argparse
import os
import re
import sys
from pathlib import Path

import odb

# Lower (south) tile, upper (north) tile and the pairs that face across the channel between them.
COLUMNS = (("u_tile_sw", "u_tile_nw"), ("u_tile_se", "u_tile_ne"))
ROWS = (("u_tile_sw", "u_tile_se"), ("u_tile_nw", "u_tile_ne"))
TILE_NORTH_SOUTH = (("trk_n_o", "trk_s_i"), ("trk_n_i", "trk_s_o"), ("fb_out_", "fb_in_"),
                    ("cfg_out_", "cfg_in_"), ("rdbk_in_", "rdbk_own_"))
TILE_EAST_WEST = (("trk_e_o", "trk_w_i"), ("trk_e_i", "trk_w_o"))
SECTOR_NORTH_SOUTH = (("trk_n_o", "trk_s_i"), ("trk_n_i", "trk_s_o"), ("fb_out_", "fb_in_"))
SECTOR_EAST_WEST = TILE_EAST_WEST
GRID_X = 0.92                              # met4 pitch
GRID_Y = 2.72                              # row height
SIGNALS = ("SIGNAL", "CLOCK", "RESET", "SCAN")


class CheckError(Exception):
    pass


class Pin:
    """A pin's layers and the box around its shapes, in the coordinates of the level that is checked."""

    def __init__(self, name, layers, box, outline):
        if not layers or box is None:
            raise CheckError(f"pin {name} has no shape")
        self.name = name
        self.layers = sorted(layers)
        self.x_sum = box.xMin() + box.xMax()
        self.y_sum = box.yMin() + box.yMax()
        x_min, y_min, x_max, y_max = outline
        self.side = "inside"
        if box.yMin() <= y_min:
            self.side = "S"
        if box.yMax() >= y_max:
            self.side = "N"
        if box.xMin() <= x_min:
            self.side = "W"
        if box.xMax() >= x_max:
            self.side = "E"

    def along(self, edge):
        """Twice the centre along an edge, so that it stays a whole number of database units."""
        return self.x_sum if edge in ("N", "S") else self.y_sum


# READING
def kit_lef(name):
    path = Path(os.environ.get("FLOW_HOME", "")) / "platforms/sky130hd/lef" / name
    if not path.is_file():
        raise CheckError(f"missing {path}")
    return path


def read_level(path, lefs):
    database = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(database, str(path))
    elif path.suffix == ".def":
        for lef in lefs:
            if not Path(lef).is_file():
                raise CheckError(f"missing LEF {lef}")
            odb.read_lef(database, str(lef))
        odb.read_def(database.getTech(), str(path))
    else:
        raise CheckError(f"{path} is neither a database nor a DEF")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"no design in {path}")
    return database, chip.getBlock()


def outline_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def union(shapes):
    """Layers and bounding box of a list of shapes, vias left out."""
    layers = set()
    box = None
    for shape in shapes:
        if shape.getTechLayer() is None:
            continue
        layers.add(shape.getTechLayer().getName())
        if box is None:
            box = odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        else:
            box.merge(odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return layers, box


def instance_pin(instance, name):
    iterm = instance.findITerm(name)
    if iterm is None:
        raise CheckError(f"{instance.getName()} has no pin {name}")
    layers, _ = union([shape for mpin in iterm.getMTerm().getMPins() for shape in mpin.getGeometry()])
    return Pin(f"{instance.getName()}/{name}", layers, iterm.getBBox(), outline_of(instance.getBBox()))


def master_pins(master):
    """Signal pins of a master in its own coordinates."""
    outline = (0, 0, master.getWidth(), master.getHeight())
    pins = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() not in SIGNALS:
            continue
        layers, box = union([shape for mpin in mterm.getMPins() for shape in mpin.getGeometry()])
        pins[mterm.getName()] = Pin(mterm.getName(), layers, box, outline)
    return pins


def port_pins(block):
    outline = outline_of(block.getDieArea())
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() not in SIGNALS:
            continue
        layers, box = union([box for bpin in bterm.getBPins() for box in bpin.getBoxes()])
        pins[bterm.getName()] = Pin(bterm.getName(), layers, box, outline)
    return pins


# TRACKS
def track_grids(block):
    grids = {}
    for grid in block.getTrackGrids():
        layer = grid.getTechLayer().getName()
        grids[layer] = {
            "x": [grid.getGridPatternX(index) for index in range(grid.getNumGridPatternsX())],
            "y": [grid.getGridPatternY(index) for index in range(grid.getNumGridPatternsY())],
        }
    return grids


def on_track(pin, edge, grids):
    """A pin on the N or S edge must sit on a vertical track of its layer, on E or W on a horizontal one."""
    if len(pin.layers) != 1 or pin.layers[0] not in grids:
        return False
    doubled = pin.along(edge)
    if doubled % 2:
        return False
    centre = doubled // 2
    for origin, count, step in grids[pin.layers[0]]["x" if edge in ("N", "S") else "y"]:
        if step > 0 and (centre - origin) % step == 0 and 0 <= (centre - origin) // step < count:
            return True
    return False


# PAIRS
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def partners(names, pairs):
    """Facing pairs by name: a pin whose name starts with the first prefix faces the pin with the second."""
    found = []
    for first, second in pairs:
        for name in sorted(names, key=natural):
            if name.startswith(first):
                found.append((name, second + name[len(first):]))
    return found


def compare(rows, group, first, second, edge, grids, dbu, shift=0):
    """One table row per pair: layers, offset along the edge and whether both ends sit on a track."""
    layers_equal = first.layers == second.layers
    offset = (second.along(edge) - first.along(edge)) / 2 - shift
    facing = {"N": ("N", "S"), "E": ("E", "W")}[edge]
    sides = (first.side, second.side) == facing
    tracks = on_track(first, edge, grids) and on_track(second, edge, grids)
    rows.append({
        "group": group,
        "pair": f"{first.name} - {second.name}",
        "layers": "/".join(first.layers) + (" " if layers_equal else " vs " + "/".join(second.layers)),
        "offset": offset / dbu,
        "sides": sides,
        "track": tracks,
        "ok": layers_equal and offset == 0 and sides and tracks,
    })


def tile_pairs(block, grids, dbu):
    rows = []
    instances = {}
    for name in {name for pair in COLUMNS + ROWS for name in pair}:
        instance = block.findInst(name)
        if instance is None:
            raise CheckError(f"no tile instance {name}")
        instances[name] = instance
    master = instances["u_tile_sw"].getMaster()
    names = [mterm.getName() for mterm in master.getMTerms() if mterm.getSigType() in SIGNALS]

    for lower, upper in COLUMNS:
        group = f"{lower} N to {upper} S"
        for first, second in partners(names, TILE_NORTH_SOUTH):
            compare(rows, group, instance_pin(instances[lower], first), instance_pin(instances[upper], second),
                    "N", grids, dbu)
    for west, east in ROWS:
        group = f"{west} E to {east} W"
        for first, second in partners(names, TILE_EAST_WEST):
            compare(rows, group, instance_pin(instances[west], first), instance_pin(instances[east], second),
                    "E", grids, dbu)

    # A north pin of a lower tile that faces no pin of the upper tile breaks the plan.
    faced = {first for first, _ in partners(names, TILE_NORTH_SOUTH + TILE_EAST_WEST)}
    pins = master_pins(master)
    lonely = [name for name, pin in pins.items() if pin.side in ("N", "E") and name not in faced]
    orientations = {name: instance.getOrient() for name, instance in instances.items()}
    return rows, lonely, orientations


def sector_pairs(block, grids, dbu):
    rows = []
    pins = port_pins(block)
    for first, second in partners(pins, SECTOR_NORTH_SOUTH):
        if second not in pins:
            raise CheckError(f"sector port {first} faces no port {second}")
        compare(rows, "sector N to sector S", pins[first], pins[second], "N", grids, dbu)
    for first, second in partners(pins, SECTOR_EAST_WEST):
        if second not in pins:
            raise CheckError(f"sector port {first} faces no port {second}")
        compare(rows, "sector E to sector W", pins[first], pins[second], "E", grids, dbu)
    faced = {first for first, _ in partners(pins, SECTOR_NORTH_SOUTH + SECTOR_EAST_WEST)}
    lonely = [name for name, pin in pins.items() if pin.side in ("N", "E") and name not in faced]
    return rows, lonely


# ABSTRACT AGAINST LAYOUT
def same_pins(reference, other, label, dbu):
    """Every signal pin of the tile view used in the sector sits where the other view has it."""
    problems = []
    for name, pin in sorted(reference.items()):
        if name not in other:
            problems.append(f"{name} missing from {label}")
            continue
        partner = other[name]
        edge = "N" if pin.side in ("N", "S") else "E"
        if (pin.layers, pin.side, pin.along(edge)) != (partner.layers, partner.side, partner.along(edge)):
            problems.append(f"{name} {pin.side} {'/'.join(pin.layers)} at {pin.along(edge) / 2 / dbu:.3f} um "
                            f"is {partner.side} {'/'.join(partner.layers)} at {partner.along(edge) / 2 / dbu:.3f} um in {label}")
    for name in sorted(set(other) - set(reference)):
        problems.append(f"{name} only in {label}")
    return problems


# REPORT
def write_report(path, header, rows, checks):
    width = max(len(row["pair"]) for row in rows) + 2
    lines = list(header) + ["", "Summary"]
    lines += [f"{'ok  ' if ok else 'FAIL'} {text}" for ok, text in checks]
    group = None
    for row in rows:
        if row["group"] != group:
            group = row["group"]
            lines += ["", group, f"{'Pair':<{width}}{'Layer':<14}{'Offset (um)':>12}  Edges  Track  Result"]
        lines.append(f"{row['pair']:<{width}}{row['layers']:<14}{row['offset']:>12.3f}  "
                     f"{'yes' if row['sides'] else 'no':<5}  {'yes' if row['track'] else 'no':<5}  "
                     f"{'ok' if row['ok'] else 'FAIL'}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def on_grid(value, grid):
    steps = value / grid
    return abs(steps - round(steps)) < 1e-6


def main():
    parser = argparse.ArgumentParser(description="Facing-pin alignment of the sector and its tiles")
    parser.add_argument("sector", type=Path, help="sector database (.odb) or DEF")
    parser.add_argument("report", type=Path)
    parser.add_argument("--tile-abstract", type=Path, help="tile LEF, compared with the tile in the sector")
    parser.add_argument("--tile-layout", type=Path, help="tile database, compared with the tile in the sector")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF input, after the kit's")
    parser.add_argument("--die-channel-x", type=float, required=True, help="um between sector columns")
    parser.add_argument("--die-channel-y", type=float, required=True, help="um between sector rows")
    arguments = parser.parse_args()

    checks = []
    try:
        lefs = []
        if arguments.sector.suffix == ".def":
            lefs = [kit_lef("sky130_fd_sc_hd.tlef"), kit_lef("sky130_fd_sc_hd_merged.lef")]
            if arguments.tile_abstract is None:
                raise CheckError("a DEF input needs --tile-abstract")
            lefs += [arguments.tile_abstract] + arguments.lef
        if not arguments.sector.is_file():
            raise CheckError(f"missing {arguments.sector}")
        database, block = read_level(arguments.sector, lefs)
        dbu = block.getDbUnitsPerMicron()
        grids = track_grids(block)
        for layer in ("met2", "met3"):
            if layer not in grids:
                raise CheckError(f"the sector has no {layer} tracks")

        print(f"checking facing pins of {arguments.sector}")
        tile_rows, lonely, orientations = tile_pairs(block, grids, dbu)
        sector_rows, sector_lonely = sector_pairs(block, grids, dbu)
        rows = tile_rows + sector_rows

        # TILE ARRAY
        checks.append((all(orientation == "R0" for orientation in orientations.values()),
                       "tiles in " + " ".join(f"{name} {orientation}" for name, orientation in sorted(orientations.items()))))
        checks.append((not lonely, f"every N and E tile pin faces a pin of the next tile {' '.join(lonely[:4])}"))
        checks.append((not sector_lonely, f"every N and E sector pin faces a pin of the next sector {' '.join(sector_lonely[:4])}"))
        for group in dict.fromkeys(row["group"] for row in rows):
            members = [row for row in rows if row["group"] == group]
            worst = max(abs(row["offset"]) for row in members)
            failed = [row["pair"] for row in members if not row["ok"]]
            checks.append((members and not failed,
                           f"{group}: {len(members)} pairs, largest offset {worst:.3f} um, "
                           f"{len(failed)} off [{'; '.join(failed[:3])}]"))

        # SECTOR ARRAY
        # Sectors sit in R0 at a pitch of their size plus the die channel, so the neighbours' pins stay on
        # the die's tracks only if that pitch is on the same grid as the tile pitch.
        die = block.getDieArea()
        pitch_x = die.dx() / dbu + arguments.die_channel_x
        pitch_y = die.dy() / dbu + arguments.die_channel_y
        checks.append((on_grid(pitch_x, GRID_X) and on_grid(pitch_y, GRID_Y),
                       f"sector pitch {pitch_x:.2f} x {pitch_y:.2f} um (channels {arguments.die_channel_x:.2f} and "
                       f"{arguments.die_channel_y:.2f} um) on the {GRID_X} x {GRID_Y} um grid"))

        # TILE VIEWS
        master = block.findInst("u_tile_sw").getMaster()
        used = master_pins(master)
        if arguments.tile_layout is not None:
            if not arguments.tile_layout.is_file():
                raise CheckError(f"missing {arguments.tile_layout}")
            _, tile_block = read_level(arguments.tile_layout, [])
            layout = port_pins(tile_block)
            problems = same_pins(used, layout, "the tile layout", dbu)
            die_size = (tile_block.getDieArea().dx(), tile_block.getDieArea().dy())
            if die_size != (master.getWidth(), master.getHeight()):
                problems.insert(0, f"outline {die_size} differs from {master.getWidth(), master.getHeight()}")
            checks.append((not problems, f"tile layout {arguments.tile_layout} has the sector's {len(used)} tile pins "
                                         f"{'; '.join(problems[:3])}"))
        if arguments.tile_abstract is not None and arguments.sector.suffix == ".odb":
            if not arguments.tile_abstract.is_file():
                raise CheckError(f"missing {arguments.tile_abstract}")
            abstract_db = odb.dbDatabase.create()
            odb.read_lef(abstract_db, str(kit_lef("sky130_fd_sc_hd.tlef")))
            library = odb.read_lef(abstract_db, str(arguments.tile_abstract))
            abstract = library.findMaster(master.getName()) if library is not None else None
            if abstract is None:
                raise CheckError(f"no macro {master.getName()} in {arguments.tile_abstract}")
            problems = same_pins(used, master_pins(abstract), "the abstract", dbu)
            checks.append((not problems, f"tile abstract {arguments.tile_abstract} has the sector's {len(used)} tile pins "
                                         f"{'; '.join(problems[:3])}"))
        if arguments.tile_layout is None and arguments.tile_abstract is None:
            checks.append((False, "no tile abstract or layout given to compare with the sector's tile"))

        header = [
            "Facing-pin alignment",
            "",
            f"Sector: {arguments.sector}",
            f"Tile views: {arguments.tile_abstract or '-'} (abstract), {arguments.tile_layout or '-'} (layout)",
            f"Sector pitch: {pitch_x:.2f} x {pitch_y:.2f} um in R0",
            "Offset is measured along the edge (x for N and S pins, y for E and W pins) from the first pin",
            "to the second. Sector pairs face the same pin of the next sector in the die array.",
            "Edges says whether the first pin is on the N (or E) edge and the second on the S (or W) edge.",
            "Track says whether both pins sit on a routing track of their layer in the sector.",
        ]
        write_report(arguments.report, header, rows, checks)
    except Exception as error:
        print(f"check_alignment: {error}")
        print("FAIL facing-pin alignment: the check could not run")
        return 1

    failures = 0
    for ok, text in checks:
        print(f"{'ok  ' if ok else 'FAIL'} {text}")
        failures += not ok
    print(f"report in {arguments.report}")
    if failures:
        print(f"FAIL facing-pin alignment: {failures} of {len(checks)} checks failed")
        return 1
    print(f"PASS facing-pin alignment: {len(rows)} pairs at zero offset on equal layers and on track")
    return 0


if __name__ == "__main__":
    sys.exit(main())
