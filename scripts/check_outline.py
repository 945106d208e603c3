import argparse
import sys
from pathlib import Path

import odb

TILES = ("u_tile_sw", "u_tile_se", "u_tile_nw", "u_tile_ne")
COLUMN_PAIRS = (("u_tile_sw", "u_tile_se"), ("u_tile_nw", "u_tile_ne"))
ROW_PAIRS = (("u_tile_sw", "u_tile_nw"), ("u_tile_se", "u_tile_ne"))
CHANNEL_LIMIT = 20.0                       # um, the requirements' plain channel
GRID_X = 0.92                              # met4 pitch
GRID_Y = 2.72                              # row height
UTILIZATION_TARGET = 0.48
UTILIZATION_TOLERANCE = 0.02               # the tile must end within 2 points of the target
ASPECT_TOLERANCE = 0.05                    # near square: width over height within 5% of 1
CLOCK_GATES = ("sky130_fd_sc_hd__dlclkp_", "sky130_fd_sc_hd__sdlclkp_")
TREE_CELLS = ("sky130_fd_sc_hd__clkbuf_", "sky130_fd_sc_hd__clkinv_", "sky130_fd_sc_hd__buf_",
              "sky130_fd_sc_hd__inv_", "sky130_fd_sc_hd__clkdlybuf")


class CheckError(Exception):
    pass


def read_block(path):
    if not path.is_file():
        raise CheckError(f"missing {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"no design in {path}")
    return chip.getBlock()


def on_grid(value, grid):
    steps = value / grid
    return abs(steps - round(steps)) < 1e-6


def microns(value, dbu):
    return value / dbu


# TILE UTILIZATION
def clock_tree(block):
    """Buffers and inverters between the clock port and the sinks, behind the clock gates too."""
    port = block.findBTerm("clk")
    if port is None or port.getNet() is None:
        raise CheckError("the tile has no clk net")
    tree = set()
    waiting = [port.getNet()]
    seen = set()
    while waiting:
        net = waiting.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            instance = iterm.getInst()
            master = instance.getMaster().getName()
            if master.startswith(CLOCK_GATES):
                output = instance.findITerm("GCLK")
            elif master.startswith(TREE_CELLS):
                tree.add(instance.getName())
                output = next((term for term in instance.getITerms() if term.isOutputSignal()), None)
            else:
                continue
            if output is not None and output.getNet() is not None:
                waiting.append(output.getNet())
    return tree


def utilization(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = microns(core.dx(), dbu) * microns(core.dy(), dbu)
    if core_area <= 0:
        raise CheckError("the tile has no core area")
    tree = clock_tree(block)
    areas = {"logic": 0.0, "taps": 0.0, "tree": 0.0, "fill": 0.0}
    for instance in block.getInsts():
        master = instance.getMaster()
        area = microns(master.getWidth(), dbu) * microns(master.getHeight(), dbu)
        kind = master.getType()
        if kind == "CORE_SPACER" or master.getName().startswith("sky130_fd_sc_hd__decap_"):
            areas["fill"] += area
        elif kind == "CORE_WELLTAP":
            areas["taps"] += area
        elif instance.getName() in tree:
            areas["tree"] += area
        elif master.isBlock():
            raise CheckError(f"the tile holds a block {instance.getName()}")
        else:
            areas["logic"] += area
    used = (areas["logic"] + areas["taps"] + areas["tree"]) / core_area
    return used, areas, core_area, len(tree)


# SECTOR CHANNELS
def box_of(block, name):
    instance = block.findInst(name)
    if instance is None:
        raise CheckError(f"no tile instance {name}")
    box = instance.getBBox()
    return instance, (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def main():
    parser = argparse.ArgumentParser(description="Tile outline, utilization, channels and pitch")
    parser.add_argument("sector", type=Path, help="sector database")
    parser.add_argument("tile", type=Path, help="tile database")
    arguments = parser.parse_args()

    checks = []
    try:
        tile = read_block(arguments.tile)
        sector = read_block(arguments.sector)
        print(f"checking the outline of {arguments.tile} and the tile array of {arguments.sector}")

        # TILE
        dbu = tile.getDbUnitsPerMicron()
        core = tile.getCoreArea()
        width = microns(core.dx(), dbu)
        height = microns(core.dy(), dbu)
        ratio = width / height
        checks.append((abs(ratio - 1) <= ASPECT_TOLERANCE,
                       f"tile core {width:.2f} x {height:.2f} um, aspect ratio {ratio:.3f} within {ASPECT_TOLERANCE:.0%} of square"))

        used, areas, core_area, tree_count = utilization(tile)
        checks.append((abs(used - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE + 1e-9,
                       f"tile utilization {used:.1%} within {UTILIZATION_TOLERANCE * 100:.0f} points of {UTILIZATION_TARGET:.0%}: "
                       f"cells {areas['logic']:.0f}, taps {areas['taps']:.0f}, tree {areas['tree']:.0f} "
                       f"({tree_count} buffers) over {core_area:.0f} um2, fill {areas['fill']:.0f} um2 left out"))

        # TILE ARRAY
        dbu = sector.getDbUnitsPerMicron()
        boxes = {}
        for name in TILES:
            instance, box = box_of(sector, name)
            if instance.getMaster().getName() != tile.getName():
                raise CheckError(f"{name} is a {instance.getMaster().getName()}, not {tile.getName()}")
            boxes[name] = box
        tile_width = microns(boxes["u_tile_sw"][2] - boxes["u_tile_sw"][0], dbu)
        tile_height = microns(boxes["u_tile_sw"][3] - boxes["u_tile_sw"][1], dbu)
        die = tile.getDieArea()
        checks.append((abs(tile_width - die.dx() / tile.getDbUnitsPerMicron()) < 1e-6
                       and abs(tile_height - die.dy() / tile.getDbUnitsPerMicron()) < 1e-6,
                       f"tile in the sector {tile_width:.2f} x {tile_height:.2f} um, as the tile layout"))

        aligned = (boxes["u_tile_sw"][0] == boxes["u_tile_nw"][0] and boxes["u_tile_se"][0] == boxes["u_tile_ne"][0]
                   and boxes["u_tile_sw"][1] == boxes["u_tile_se"][1] and boxes["u_tile_nw"][1] == boxes["u_tile_ne"][1])
        checks.append((aligned, "tiles in two aligned columns and two aligned rows"))

        channels = []
        for west, east in COLUMN_PAIRS:
            gap = microns(boxes[east][0] - boxes[west][2], dbu)
            pitch = microns(boxes[east][0] - boxes[west][0], dbu)
            channels.append((west, east, gap, (boxes[west][2], min(boxes[west][1], boxes[east][1]),
                                               boxes[east][0], max(boxes[west][3], boxes[east][3]))))
            checks.append((0 < gap <= CHANNEL_LIMIT and on_grid(pitch, GRID_X),
                           f"{west} to {east}: channel {gap:.2f} um within {CHANNEL_LIMIT:.0f} um, "
                           f"pitch {pitch:.2f} um = {pitch / GRID_X:.2f} x {GRID_X} um"))
        for south, north in ROW_PAIRS:
            gap = microns(boxes[north][1] - boxes[south][3], dbu)
            pitch = microns(boxes[north][1] - boxes[south][1], dbu)
            channels.append((south, north, gap, (min(boxes[south][0], boxes[north][0]), boxes[south][3],
                                                 max(boxes[south][2], boxes[north][2]), boxes[north][1])))
            checks.append((0 < gap <= CHANNEL_LIMIT and on_grid(pitch, GRID_Y),
                           f"{south} to {north}: channel {gap:.2f} um within {CHANNEL_LIMIT:.0f} um, "
                           f"pitch {pitch:.2f} um = {pitch / GRID_Y:.2f} x {GRID_Y} um"))

        # A plain channel holds standard cells and wires, never a block or a macro.
        for first, second, gap, (x1, y1, x2, y2) in channels:
            inside = []
            cells = 0
            for instance in sector.getInsts():
                box = instance.getBBox()
                if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
                    if instance.getMaster().isBlock():
                        inside.append(instance.getName())
                    else:
                        cells += 1
            checks.append((not inside, f"channel between {first} and {second} is plain: {cells} standard cells, "
                                       f"blocks {' '.join(inside[:3]) or 'none'}"))
    except Exception as error:
        print(f"check_outline: {error}")
        print("FAIL outline: the check could not run")
        return 1

    failures = 0
    for ok, text in checks:
        print(f"{'ok  ' if ok else 'FAIL'} {text}")
        failures += not ok
    if failures:
        print(f"FAIL outline: {failures} of {len(checks)} checks failed")
        return 1
    print(f"PASS outline: {len(checks)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
