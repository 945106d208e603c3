#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdfxtp_\d+$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__[a-z]*df[a-z]*_\d+$")
LATCH = re.compile(r"^sky130_fd_sc_hd__dlxtp_\d+$")
WORD_GATE = re.compile(r"^sky130_fd_sc_hd__dlclkp_\d+$")
RUN_COPY = re.compile(r"run_register\.copy_[abc]\[0\]_reg\s*$")
SRAM = re.compile(r"^sky130_sram_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")
TILES = ("u_tile_sw", "u_tile_se", "u_tile_nw", "u_tile_ne")
TRACK_OUTPUTS = ("trk_n_o", "trk_e_o", "trk_s_o", "trk_w_o")


class CheckError(Exception):
    pass


# NETLIST
def read_modules(path):
    """Cells of every module in a written netlist, as (cell, instance) lists."""
    if not path.is_file():
        raise CheckError(f"missing netlist {path}")
    modules = {}
    current = None
    with path.open() as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                current = modules.setdefault(found.group(1), [])
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            found = INSTANCE.match(line)
            if found and current is not None and found.group(1) not in ("module", "assign"):
                current.append((found.group(1), found.group(2)))
    if not modules:
        raise CheckError(f"no module in {path}")
    return modules


def instances(cells, pattern):
    return [name for cell, name in cells if pattern.match(cell)]


def reference(prefix, instance, pin):
    # An escaped name must end with a space before the next dot.
    if instance.startswith("\\"):
        return f"{prefix}.{instance} .{pin}"
    return f"{prefix}.{instance}.{pin}"


def tile_contents(cells):
    flops = instances(cells, SCAN_FLOP)
    plain = [name for cell, name in cells if PLAIN_FLOP.match(cell) and not SCAN_FLOP.match(cell)]
    latches = instances(cells, LATCH)
    gates = instances(cells, WORD_GATE)
    if plain:
        raise CheckError(f"{len(plain)} flops without scan, for example {plain[0]}")
    if not flops or not latches or not gates:
        raise CheckError(f"tile netlist holds {len(flops)} scan flops, {len(latches)} latches and {len(gates)} word gates")
    runs = sorted(name for name in flops if RUN_COPY.search(name))
    if len(runs) != 3:
        raise CheckError(f"{len(runs)} copies of the tile's run bit found by name, not 3")
    return flops, latches, gates, runs


# WATCH LIST
def vector(lines, name, signals, fill):
    width = max(1, len(signals))
    lines.append(f"localparam int {name.upper()}_COUNT = {len(signals)};")
    lines.append(f"wire [{width - 1}:0] {name}_watch;")
    lines.append(f"string {name}_name [{width}];")
    if not signals:
        lines.append(f"assign {name}_watch = 1'b{fill};")
    for index, (label, path) in enumerate(signals):
        lines.append(f"assign {name}_watch[{index}] = {path} ;")
    lines.append("initial begin")
    for index, (label, path) in enumerate(signals):
        lines.append(f'  {name}_name[{index}] = "{label}";')
    lines.append("end")


def bits(label, prefix, width):
    return [(f"{label}{port}[{bit}]", f"{prefix}.{port}[{bit}]") for port in TRACK_OUTPUTS for bit in range(width)]


def watch_list(level, tile_cells, sector_cells):
    flops, latches, gates, runs = tile_contents(tile_cells)

    if level == "tile":
        tiles = [("", "dut")]
        lengths = [len(flops)]
        selects = []
        tracks = bits("", "dut", 24)
    else:
        placed = {name: cell for cell, name in sector_cells}
        missing = [name for name in TILES if placed.get(name) != "tile"]
        if missing:
            raise CheckError(f"sector netlist lacks tile instances {' '.join(missing)}")
        tiles = [(f"{name}/", f"dut.{name}") for name in TILES]
        own = instances(sector_cells, SCAN_FLOP)
        plain = [name for cell, name in sector_cells if PLAIN_FLOP.match(cell) and not SCAN_FLOP.match(cell)]
        if plain:
            raise CheckError(f"{len(plain)} sector flops without scan, for example {plain[0]}")
        if not own:
            raise CheckError("sector netlist holds no scan flops")
        # Placement ends each tile's chain in a tail of four sector flops and stitches the control's other
        # flops into four quarters: ceil(N/4) each, the last takes the rest.
        tail = 4
        rest = len(own) - 4 * tail
        quarter = math.ceil(rest / 4)
        lengths = [len(flops) + tail] * 4 + [quarter] * 3 + [rest - 3 * quarter]
        srams = instances(sector_cells, SRAM)
        if len(srams) != 5:
            raise CheckError(f"sector netlist holds {len(srams)} SRAMs, not 5")
        selects = [(f"{name.lstrip(chr(92))}/{pin}", reference("dut", name, pin))
                   for name in srams for pin in ("csb0", "csb1")]
        tracks = bits("", "dut", 48)
        for name in TILES:
            tracks += bits(f"{name}/", f"dut.{name}", 24)

    gate_signals = []
    latch_signals = []
    run_signals = []
    for label, prefix in tiles:
        run_signals += [(f"{label}{name.lstrip(chr(92))}/Q", reference(prefix, name, "Q")) for name in runs]
        gate_signals += [(f"{label}{name.lstrip(chr(92))}/GCLK", reference(prefix, name, "GCLK")) for name in gates]
        gate_signals += [(f"{label}{name.lstrip(chr(92))}/GATE", reference(prefix, name, "GATE")) for name in latches]
        latch_signals += [(f"{label}{name.lstrip(chr(92))}/Q", reference(prefix, name, "Q")) for name in latches]

    lines = [f"localparam int CHAINS = {len(lengths)};",
             f"int expected_length [{len(lengths)}];",
             "initial begin"]
    lines += [f"  expected_length[{chain}] = {length};" for chain, length in enumerate(lengths)]
    lines.append("end")
    lines.append(f"localparam int LONGEST = {max(lengths)};")
    vector(lines, "select", selects, 1)
    vector(lines, "gate", gate_signals, 0)
    vector(lines, "latch", latch_signals if level == "tile" else [], 0)
    vector(lines, "track", tracks, 0)
    vector(lines, "run", run_signals, 0)

    summary = (f"{level}: chains {' '.join(str(length) for length in lengths)} flops, "
               f"{len(selects)} SRAM selects, {len(gate_signals)} latch and word gates, "
               f"{len(tracks)} track outputs")
    return "\n".join(lines) + "\n", summary


def main():
    parser = argparse.ArgumentParser(description="Watch list and chain lengths for the scan shift testbench")
    parser.add_argument("level", choices=("tile", "sector"))
    parser.add_argument("tile_netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--sector-netlist", type=Path)
    arguments = parser.parse_args()
    try:
        tile_modules = read_modules(arguments.tile_netlist)
        if "tile" not in tile_modules:
            raise CheckError(f"no module tile in {arguments.tile_netlist}")
        sector_cells = None
        if arguments.level == "sector":
            if arguments.sector_netlist is None:
                raise CheckError("the sector level needs --sector-netlist")
            sector_modules = read_modules(arguments.sector_netlist)
            if "sector" not in sector_modules:
                raise CheckError(f"no module sector in {arguments.sector_netlist}")
            sector_cells = sector_modules["sector"]
        text, summary = watch_list(arguments.level, tile_modules["tile"], sector_cells)
        arguments.output.write_text(text)
    except (CheckError, OSError) as error:
        print(f"scan_watch: {error}")
        return 1
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
