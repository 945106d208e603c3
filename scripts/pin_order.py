import argparse
import os
import re
import sys
from pathlib import Path

import odb

SIGNALS = ("SIGNAL", "CLOCK", "RESET", "SCAN")
SUPPLIES = ("POWER", "GROUND")
SIDES = ("S", "E", "N", "W")


class CheckError(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def shapes_of(boxes):
    """Layers and bounding box of a pin's shapes, vias left out."""
    layers = set()
    box = None
    for shape in boxes:
        if shape.getTechLayer() is None:
            continue
        layers.add(shape.getTechLayer().getName())
        rect = odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        if box is None:
            box = rect
        else:
            box.merge(rect)
    return layers, box


def side_of(box, outline):
    x_min, y_min, x_max, y_max = outline
    if box.xMax() >= x_max:
        return "E"
    if box.xMin() <= x_min:
        return "W"
    if box.yMax() >= y_max:
        return "N"
    if box.yMin() <= y_min:
        return "S"
    return "inside"


# TRACKS
def track_grids(block):
    grids = {}
    for grid in block.getTrackGrids():
        grids[grid.getTechLayer().getName()] = {
            "x": [grid.getGridPatternX(index) for index in range(grid.getNumGridPatternsX())],
            "y": [grid.getGridPatternY(index) for index in range(grid.getNumGridPatternsY())],
        }
    return grids


def track_index(layer, side, doubled_centre, grids):
    """Index of the track under the pin's centre, counted across the whole grid of its layer."""
    if layer not in grids or doubled_centre % 2:
        return "off"
    centre = doubled_centre // 2
    base = 0
    for origin, count, step in grids[layer]["x" if side in ("N", "S") else "y"]:
        if step > 0 and (centre - origin) % step == 0 and 0 <= (centre - origin) // step < count:
            return str(base + (centre - origin) // step)
        base += count
    return "off"


def pin_row(name, direction, layers, box, outline, grids, dbu):
    if not layers or box is None:
        raise CheckError(f"pin {name} has no shape")
    side = side_of(box, outline)
    if side in ("N", "S"):
        doubled, origin = box.xMin() + box.xMax(), outline[0]
    else:
        doubled, origin = box.yMin() + box.yMax(), outline[1]
    layer = "/".join(sorted(layers))
    return {
        "pin": name,
        "direction": direction,
        "side": side,
        "layer": layer,
        "track": track_index(layer, side, doubled, grids),
        "offset": (doubled - 2 * origin) / 2 / dbu,
        "doubled": doubled - 2 * origin,
    }


# READING
def database_pins(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"no design in {path}")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    outline = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    grids = track_grids(block)
    rows = {}
    supplies = {}
    for bterm in block.getBTerms():
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        layers, box = shapes_of(boxes)
        if bterm.getSigType() in SUPPLIES:
            supplies[bterm.getName()] = (bterm.getSigType(), layers)
        elif bterm.getSigType() in SIGNALS:
            rows[bterm.getName()] = pin_row(bterm.getName(), bterm.getIoType(), layers, box, outline, grids, dbu)
    size = (die.dx(), die.dy())
    return block.getName(), rows, supplies, size, outline, grids, dbu


def abstract_pins(path, name, outline, grids, dbu):
    """The macro's pins placed at the database's origin, so that both use its tracks."""
    tech_lef = Path(os.environ.get("FLOW_HOME", "")) / "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"
    if not tech_lef.is_file():
        raise CheckError(f"missing {tech_lef}")
    database = odb.dbDatabase.create()
    odb.read_lef(database, str(tech_lef))
    library = odb.read_lef(database, str(path))
    master = library.findMaster(name) if library is not None else None
    if master is None:
        raise CheckError(f"no macro {name} in {path}")
    scale = dbu / database.getTech().getDbUnitsPerMicron()
    if scale != 1:
        raise CheckError(f"{path} is in other database units than the layout")
    x_min, y_min = outline[0], outline[1]
    lef_outline = (x_min, y_min, x_min + master.getWidth(), y_min + master.getHeight())
    rows = {}
    supplies = {}
    for mterm in master.getMTerms():
        boxes = [shape for mpin in mterm.getMPins() for shape in mpin.getGeometry()]
        moved = []
        for shape in boxes:
            if shape.getTechLayer() is None:
                continue
            moved.append(Moved(shape, x_min, y_min))
        layers, box = shapes_of(moved)
        if mterm.getSigType() in SUPPLIES:
            supplies[mterm.getName()] = (mterm.getSigType(), layers)
        elif mterm.getSigType() in SIGNALS:
            rows[mterm.getName()] = pin_row(mterm.getName(), mterm.getIoType(), layers, box, lef_outline, grids, dbu)
    return rows, supplies, (master.getWidth(), master.getHeight())


class Moved:
    """A LEF shape shifted to the layout's origin."""

    def __init__(self, shape, dx, dy):
        self.shape = shape
        self.dx = dx
        self.dy = dy

    def getTechLayer(self):
        return self.shape.getTechLayer()

    def xMin(self):
        return self.shape.xMin() + self.dx

    def yMin(self):
        return self.shape.yMin() + self.dy

    def xMax(self):
        return self.shape.xMax() + self.dx

    def yMax(self):
        return self.shape.yMax() + self.dy


# COMPARISON
FIELDS = ("direction", "side", "layer", "track", "doubled")


def differences(layout, abstract, layout_supplies, abstract_supplies, layout_size, abstract_size, dbu):
    found = []
    if layout_size != abstract_size:
        found.append(f"size {layout_size[0] / dbu:.3f} x {layout_size[1] / dbu:.3f} um in the layout, "
                     f"{abstract_size[0] / dbu:.3f} x {abstract_size[1] / dbu:.3f} um in the abstract")
    for name in sorted(set(layout) | set(abstract), key=natural):
        if name not in abstract:
            found.append(f"{name} missing from the abstract")
            continue
        if name not in layout:
            found.append(f"{name} only in the abstract")
            continue
        first, second = layout[name], abstract[name]
        changed = [field for field in FIELDS if first[field] != second[field]]
        if changed:
            found.append(f"{name}: layout {describe(first)}, abstract {describe(second)}")
    for name in sorted(set(layout_supplies) | set(abstract_supplies)):
        if name not in abstract_supplies:
            found.append(f"supply {name} missing from the abstract")
            continue
        if name not in layout_supplies:
            found.append(f"supply {name} only in the abstract")
            continue
        use, layers = abstract_supplies[name]
        if use != layout_supplies[name][0] or not layers or not layers <= layout_supplies[name][1]:
            found.append(f"supply {name}: layout {layout_supplies[name][0]} on {' '.join(sorted(layout_supplies[name][1]))}, "
                         f"abstract {use} on {' '.join(sorted(layers)) or 'nothing'}")
    return found


def describe(row):
    return f"{row['direction']} {row['side']} {row['layer']} track {row['track']} at {row['offset']:.3f} um"


def ordered(rows):
    side_rank = {side: index for index, side in enumerate(SIDES)}
    return sorted(rows.values(), key=lambda row: (side_rank.get(row["side"], len(SIDES)), row["doubled"], natural(row["pin"])))


def write_report(path, header, rows, supplies, abstract_supplies, found):
    lines = list(header)
    lines += ["", "Summary"]
    lines += [f"FAIL {text}" for text in found] or ["ok   layout and abstract agree on every pin"]
    lines += ["", f"{'Pin':<24}{'Dir':<8}{'Side':<6}{'Layer':<8}{'Track':>7}{'Offset (um)':>14}"]
    for row in ordered(rows):
        lines.append(f"{row['pin']:<24}{row['direction']:<8}{row['side']:<6}{row['layer']:<8}{row['track']:>7}{row['offset']:>14.3f}")
    lines += ["", "Supply pins"]
    for name, (use, layers) in sorted(supplies.items()):
        in_abstract = " ".join(sorted(abstract_supplies.get(name, ("", set()))[1])) or "-"
        lines.append(f"{name:<24}{use:<8}layout {' '.join(sorted(layers)):<16}abstract {in_abstract}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Pin order of a level from its database, against its abstract")
    parser.add_argument("database", type=Path, help="final database (.odb)")
    parser.add_argument("abstract", type=Path, help="the level's LEF abstract")
    parser.add_argument("report", type=Path)
    arguments = parser.parse_args()

    try:
        for path in (arguments.database, arguments.abstract):
            if not path.is_file():
                raise CheckError(f"missing {path}")
        name, rows, supplies, size, outline, grids, dbu = database_pins(arguments.database)
        inside = [row["pin"] for row in rows.values() if row["side"] == "inside"]
        if inside:
            raise CheckError(f"pins off the die edge: {' '.join(sorted(inside, key=natural)[:4])}")
        abstract_rows, abstract_supplies, abstract_size = abstract_pins(arguments.abstract, name, outline, grids, dbu)
        found = differences(rows, abstract_rows, supplies, abstract_supplies, size, abstract_size, dbu)
        header = [
            f"Pin order of {name}",
            "",
            f"Layout: {arguments.database}",
            f"Abstract: {arguments.abstract}",
            f"Outline: {size[0] / dbu:.3f} x {size[1] / dbu:.3f} um",
            "Pins run S and N west to east, E and W south to north. Offset is the pin centre along its edge",
            "from the lower left corner, and Track is the index of the routing track of the pin's layer",
            "under that centre, counted from the first track of the layer's grid in the layout.",
        ]
        write_report(arguments.report, header, rows, supplies, abstract_supplies, found)
    except Exception as error:
        print(f"pin_order: {error}")
        print("FAIL pin order: the check could not run")
        return 1

    print(f"report in {arguments.report}")
    for text in found[:10]:
        print(f"FAIL {text}")
    if found:
        print(f"FAIL pin order: {len(found)} differences between {arguments.database} and {arguments.abstract}")
        return 1
    print(f"PASS pin order: {len(rows)} signal pins and {len(supplies)} supply pins of {name} agree with the abstract")
    return 0


if __name__ == "__main__":
    sys.exit(main())
