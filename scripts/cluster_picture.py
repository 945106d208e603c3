"""Placement picture of a tile database with each cell coloured by the cluster or edge it serves.

Usage: openroad -python -exit scripts/cluster_picture.py DATABASE PICTURE.png [clusters|switch-box]
"""
import re
import struct
import sys
import zlib

import numpy as np
import odb

SIZE = 600
BACKGROUND = 20
# clusters 0 to 9 in the first mode, edges N, E, S, W in the second
COLOURS = [(230, 60, 60), (60, 200, 60), (70, 110, 255), (230, 200, 40), (200, 70, 220),
           (40, 210, 210), (255, 140, 0), (150, 150, 255), (170, 120, 60), (120, 200, 120)]
SWITCH_BOX = (140, 140, 140)
PORT = (255, 255, 255)
CLUSTER = re.compile(r"g_cluster\\?\[(\d+)\\?\]")
WORD = re.compile(r"g_word\\?\[(\d+)\\?\]")
OUTPUT = re.compile(r"^u_switch_box\.g_output\\?\[(\d+)\\?\]")


def cluster_colour(name, clusters):
    found = CLUSTER.search(name)
    if found:
        return COLOURS[int(found.group(1))]
    found = WORD.search(name)
    if found:
        # latches take the darker shade of the cluster that owns their frame
        cluster = int(found.group(1)) // 12
        if cluster < clusters:
            return tuple(int(0.6 * value) for value in COLOURS[cluster])
        return PORT
    if name.startswith("u_switch_box"):
        return SWITCH_BOX
    if name.startswith("u_config_port"):
        return PORT
    return None


def edge_colour(name, clusters):
    found = OUTPUT.search(name)
    if found:
        return COLOURS[int(found.group(1)) // 24]
    if "g_cut_track" in name:
        return PORT
    return None


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    mode = sys.argv[3] if len(sys.argv) > 3 else "clusters"
    colour_of = {"clusters": cluster_colour, "switch-box": edge_colour}.get(mode)
    if colour_of is None:
        sys.exit(f"unknown mode {mode}")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        sys.exit(f"no design in {sys.argv[1]}")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    clusters = 1 + max((int(found.group(1)) for inst in block.getInsts()
                        for found in [CLUSTER.search(inst.getName())] if found), default=-1)
    if clusters == 0:
        sys.exit("no cluster cells in the database")

    image = np.full((SIZE, SIZE, 3), BACKGROUND, np.uint8)
    drawn = 0
    for inst in block.getInsts():
        colour = colour_of(inst.getName(), clusters)
        if colour is None:
            continue
        box = inst.getBBox()
        x = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) / die.dx() * (SIZE - 1))
        y = SIZE - 1 - int(((box.yMin() + box.yMax()) / 2 - die.yMin()) / die.dy() * (SIZE - 1))
        image[max(0, y - 1):y + 1, max(0, x - 1):x + 1] = colour
        drawn += 1
    write_png(sys.argv[2], image)
    print(f"{sys.argv[2]}: {drawn} cells of {clusters} clusters, die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um")


main()
