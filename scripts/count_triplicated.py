#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIES = ("a", "b", "c")
FLOP_CELL = re.compile(r"^sky130_fd_sc_hd__[a-z]*df[a-z]*_\d+$")
COPY_NAME = re.compile(r"^(?P<path>.+)\.copy_(?P<copy>[abc])(?:\[(?P<bit>\d+)\])?_reg$")
LEVELS = {
    "tile": {"folders": ("common", "tile"), "blackboxes": ()},
    "sector": {"folders": ("common", "tile", "sector"), "blackboxes": ("tile",)},
}


class CheckError(Exception):
    pass


# RTL
def rtl_registers(level):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    cell_lib = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
    sram_dir = Path(pdk) / "sky130A/libs.ref/sky130_sram_macros/lib"
    libraries = [cell_lib]
    if level == "sector":
        libraries += [sram_dir / f"{cell}_TT_1p8V_25C.lib" for cell in
                      ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8")]
    for library in libraries:
        if not library.is_file():
            raise CheckError(f"missing library {library}")

    sources = []
    for folder in LEVELS[level]["folders"]:
        sources += sorted((ROOT / "rtl" / folder).glob("*.sv"))

    # The voted register is read as a black box, so each instance stays a cell that keeps its WIDTH.
    options = ["--top", level, "--blackboxed-module", "voted_register"]
    for module in LEVELS[level]["blackboxes"]:
        options += ["--blackboxed-module", module]

    with tempfile.TemporaryDirectory(dir=os.environ.get("TMPDIR", "/tmp")) as work:
        dump_file = Path(work) / "voted.il"
        commands = [f"read_liberty -lib {library}" for library in libraries]
        commands += [
            "read_slang " + " ".join(options + [str(source) for source in sources]),
            f"hierarchy -check -top {level}",
            f"tee -q -o {dump_file} dump t:voted_register",
        ]
        try:
            result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)],
                                    capture_output=True, text=True, timeout=600)
        except FileNotFoundError:
            raise CheckError("yosys not found")
        except subprocess.TimeoutExpired:
            raise CheckError("yosys elaboration timed out")
        if result.returncode != 0 or not dump_file.is_file():
            tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-20:])
            raise CheckError(f"RTL elaboration failed\n{tail}")
        text = dump_file.read_text()

    registers = {}
    current = None
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "cell":
            if words[1] != "\\voted_register":
                raise CheckError(f"unexpected cell in the dump: {line.strip()}")
            current = words[2].lstrip("\\")
            registers[current] = None
        elif len(words) == 3 and words[0] == "parameter" and words[1] == "\\WIDTH" and current:
            registers[current] = parse_constant(words[2])
        elif words and words[0] == "end":
            current = None
    for path, width in registers.items():
        if not width:
            raise CheckError(f"no WIDTH for voted register {path}")
    if not registers:
        raise CheckError(f"no voted register found in the {level} RTL")
    return registers


def parse_constant(text):
    match = re.fullmatch(r"(?:(\d+)')?([01]+|\d+)", text)
    if not match:
        raise CheckError(f"unparsed WIDTH value {text}")
    return int(match.group(2), 2) if match.group(1) else int(match.group(2))


def tile_clusters():
    source = (ROOT / "rtl/tile/tile.sv").read_text()
    match = re.search(r"parameter\s+int\s+CLUSTERS\s*=\s*(\d+)", source)
    if not match:
        raise CheckError("CLUSTERS default not found in the tile RTL")
    return int(match.group(1))


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<symbol>[()\[\]{};:,.#=+\-~&|^?!<>*/%])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"unparsed netlist text near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield value
    if position != len(text):
        raise CheckError(f"unparsed netlist text near: {text[position:position + 60]!r}")


def read_netlist(path, top):
    stream = list(tokens(Path(path).read_text()))
    if "endmodule" not in stream[-1:]:
        raise CheckError(f"{path} does not end with endmodule")
    modules = {}
    index = 0
    while index < len(stream):
        if stream[index] != "module":
            raise CheckError(f"unexpected token {stream[index]!r} outside a module")
        name = stream[index + 1]
        index = stream.index(";", index) + 1
        cells = []
        while stream[index] != "endmodule":
            index, cell = read_statement(stream, index)
            if cell:
                cells.append(cell)
        modules[name] = cells
        index += 1
    if top not in modules:
        raise CheckError(f"module {top} not in {path}")
    return modules


DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
                "parameter", "localparam", "defparam"}


def read_statement(stream, index):
    end = index
    depth = 0
    while True:
        token = stream[end]
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif token == ";" and depth == 0:
            break
        end += 1
    statement = stream[index:end]
    if statement[0] in DECLARATIONS:
        return end + 1, None

    cell_type = statement[0]
    position = 1
    if statement[position] == "#":
        position = skip_group(statement, position + 1)
    instance = statement[position]
    if statement[position + 1] != "(" or statement[-1] != ")":
        raise CheckError(f"unparsed statement: {' '.join(statement[:12])}")
    pins = {}
    body = statement[position + 2:-1]
    cursor = 0
    while cursor < len(body):
        if body[cursor] == ",":
            cursor += 1
            continue
        if body[cursor] != "." or body[cursor + 2] != "(":
            raise CheckError(f"positional or unparsed connection on {instance}")
        pin = body[cursor + 1]
        close = skip_group(body, cursor + 2)
        pins[pin] = "".join(body[cursor + 3:close - 1])
        cursor = close
    return end + 1, (cell_type, instance, pins)


def skip_group(statement, position):
    if statement[position] != "(":
        raise CheckError(f"expected ( in {' '.join(statement[:12])}")
    depth = 0
    while True:
        if statement[position] == "(":
            depth += 1
        elif statement[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1


# COUNT
def count(level, netlist):
    registers = rtl_registers(level)
    modules = read_netlist(netlist, level)
    hardened = set(LEVELS[level]["blackboxes"])
    problems = []

    for cell_type, instance, _ in modules[level]:
        if cell_type in modules and cell_type not in hardened:
            raise CheckError(f"hierarchical netlist: {instance} is a {cell_type}, which is defined here")

    net_uses = defaultdict(int)
    found = defaultdict(list)
    for cell_type, instance, pins in modules[level]:
        for net in pins.values():
            if net:
                net_uses[net] += 1
        name = instance.replace("\\", "")
        match = COPY_NAME.match(name)
        if match:
            bit = int(match.group("bit")) if match.group("bit") else None
            found[(match.group("path"), bit)].append((match.group("copy"), cell_type, name, pins))

    expected = set()
    for path, width in registers.items():
        for bit in range(width):
            key = (path, bit)
            if width == 1 and (path, None) in found:
                key = (path, None)
            expected.add(key)
            copies = {copy: [] for copy in COPIES}
            for copy, cell_type, name, pins in found.get(key, []):
                copies[copy].append((cell_type, name, pins))
            label = f"{path}[{bit}]"
            q_nets = []
            for copy in COPIES:
                flops = copies[copy]
                if len(flops) != 1:
                    problems.append(f"{label}: copy_{copy} has {len(flops)} flops")
                    continue
                cell_type, name, pins = flops[0]
                if not FLOP_CELL.match(cell_type):
                    problems.append(f"{label}: {name} is a {cell_type}, not a flop")
                    continue
                q_net = pins.get("Q") or pins.get("Q_N")
                if not q_net:
                    problems.append(f"{label}: {name} has no output net")
                    continue
                if net_uses[q_net] < 2:
                    problems.append(f"{label}: output {q_net} of {name} is read by nothing")
                q_nets.append(q_net)
            if len(set(q_nets)) != len(q_nets):
                problems.append(f"{label}: copies share an output net ({', '.join(q_nets)})")

    for key in sorted(set(found) - expected, key=str):
        names = ", ".join(name for _, _, name, _ in found[key])
        problems.append(f"copy flops with no voted register in the RTL: {names}")
    return registers, problems


# GROUPS
def group_checks(level, registers):
    groups = defaultdict(lambda: [0, 0])
    for path, width in registers.items():
        if level == "tile":
            if path == "u_reset_register":
                group = "tile reset"
            elif path == "u_config_port.u_run_register":
                group = "run bits"
            elif re.fullmatch(r"g_cluster\[\d+\]\.u_cluster\.g_element\[\d+\]\.u_element\.u_register", path):
                group = "logic element registers"
            else:
                group = "other"
        else:
            if ".u_scrubber." in path:
                group = "scrubber state"
            elif ".u_golden_scrub." in path:
                group = "golden scrub state"
            elif re.search(r"run", path.rsplit(".", 1)[-1]):
                group = "run bits"
            else:
                group = "other"
        groups[group][0] += 1
        groups[group][1] += width

    problems = []
    if level == "tile":
        elements = 8 * tile_clusters()
        wanted = {"tile reset": (1, 1), "run bits": (1, 2), "logic element registers": (elements, elements)}
        for group, (instances, bits) in wanted.items():
            if tuple(groups.get(group, (0, 0))) != (instances, bits):
                problems.append(f"{group}: {groups.get(group, [0, 0])[1]} bits, expected {bits}")
    else:
        for group in ("scrubber state", "golden scrub state", "run bits"):
            if group not in groups:
                problems.append(f"{group}: no voted register")
        run_control = registers.get("u_control.u_ahb_slave.u_run")
        if run_control != 4:
            problems.append(f"CTRL.RUN: voted width {run_control}, expected 4")
        pointers = [path for path in registers if re.search(r"\.g_pointer\[\d\]\.u_pointer$", path)]
        if len(pointers) != 4:
            problems.append(f"golden scrub pointers: {len(pointers)}, expected one per tile")
    return groups, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        if not Path(arguments.netlist).is_file():
            raise CheckError(f"missing netlist {arguments.netlist}")
        registers, problems = count(arguments.level, arguments.netlist)
        groups, group_problems = group_checks(arguments.level, registers)
    except (CheckError, OSError, IndexError, ValueError) as error:
        print(f"count_triplicated: {error}")
        print(f"FAIL three-copy count {arguments.level}: the check could not run")
        return 1

    bits = sum(registers.values())
    print(f"three-copy count, {arguments.level}, netlist {arguments.netlist}")
    print(f"voted registers in the RTL: {len(registers)}, bits: {bits}, flops expected: {3 * bits}")
    for group in sorted(groups):
        instances, group_bits = groups[group]
        print(f"  {group:26s} {instances:4d} registers {group_bits:5d} bits {3 * group_bits:5d} flops")
    problems = group_problems + problems
    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  ... {len(problems) - 40} more")
    if problems:
        print(f"FAIL three-copy count {arguments.level}: {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        return 1
    print(f"PASS three-copy count {arguments.level}: {bits} bits, {3 * bits} distinct flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
