import argparse
import re
import sys
from pathlib import Path

# Facing groups of two sectors: the output of one and the input of its neighbour across the die channel.
FACING = (("trk_n_o", "trk_s_i"), ("trk_s_o", "trk_n_i"), ("trk_e_o", "trk_w_i"), ("trk_w_o", "trk_e_i"),
          ("fb_out_data", "fb_in_data"), ("fb_out_addr", "fb_in_addr"), ("fb_out_valid", "fb_in_valid"))
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


class CheckError(Exception):
    pass


def interpolate(index, values, load):
    if len(index) != len(values):
        raise CheckError("a table is not one-dimensional")
    if load <= index[0]:
        return values[0]
    for low, high, low_value, high_value in zip(index, index[1:], values, values[1:]):
        if load <= high:
            return low_value + (high_value - low_value) * (load - low) / (high - low)
    return values[-1]


def read_arcs(path, load):
    """Per pin: setup and hold constraints and clock-to-output delays, each against clk."""
    arcs = {}
    pin = None
    related = kind = table = None
    index = []
    for line in path.read_text().splitlines():
        text = line.strip()
        if match := re.match(r'pin\("([^"]+)"\)', text):
            pin = match.group(1)
        elif text.startswith("timing()"):
            related = kind = None
        elif match := re.match(r'related_pin\s*:\s*"([^"]+)"', text):
            related = match.group(1)
        elif match := re.match(r"timing_type\s*:\s*(\w+)", text):
            kind = match.group(1)
        elif match := re.match(r"(\w+)\((?:\w+)\)\s*\{", text):
            table = match.group(1) if match.group(1) in TABLES else None
            index = []
        elif table and (match := re.match(r'index_1\("([^"]+)"\)', text)):
            index = [float(value) for value in match.group(1).split(",")]
        elif table and (match := re.match(r'values\("([^"]+)"\)', text)):
            values = [float(value) for value in match.group(1).split(",")]
            figure = values[0] if len(values) == 1 else interpolate(index, values, load)
            if pin and related == "clk" and kind in ("setup_rising", "hold_rising", "rising_edge"):
                arcs.setdefault(pin, {}).setdefault(kind, []).append(figure)
            table = None
    if not arcs:
        raise CheckError(f"no arc against clk in {path}")
    return arcs


def group_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def worst(arcs, group, kind, pick):
    figures = [figure for pin, kinds in arcs.items() if group_of(pin) == group for figure in kinds.get(kind, [])]
    if not figures:
        raise CheckError(f"no {kind} arc on {group}")
    return pick(figures)


def clock_of(path):
    """Period and uncertainties of clk, as write_sdc gives them."""
    text = path.read_text()
    period = re.search(r"create_clock -name clk -period ([0-9.]+)", text)
    setup = re.search(r"set_clock_uncertainty -setup ([0-9.]+) clk", text)
    hold = re.search(r"set_clock_uncertainty -hold ([0-9.]+) clk", text)
    if not (period and setup and hold):
        raise CheckError(f"no period or uncertainty of clk in {path}")
    return float(period.group(1)), float(setup.group(1)), float(hold.group(1))


def main():
    parser = argparse.ArgumentParser(description="Sector pin budgets from the sector's Liberty views")
    parser.add_argument("slow", type=Path, help="the sector's slow-corner view")
    parser.add_argument("fast", type=Path, help="the sector's fast-corner view")
    parser.add_argument("sdc", type=Path, help="the functional mode's constraints as written by the timer")
    parser.add_argument("report", type=Path)
    parser.add_argument("--load", type=float, default=0.010, help="pF on each output")
    arguments = parser.parse_args()

    try:
        for path in (arguments.slow, arguments.fast, arguments.sdc):
            if not path.is_file():
                raise CheckError(f"missing {path}")
        arguments.period, arguments.setup_uncertainty, arguments.hold_uncertainty = clock_of(arguments.sdc)
        slow = read_arcs(arguments.slow, arguments.load)
        fast = read_arcs(arguments.fast, arguments.load)
        rows = []
        for output, input_group in FACING:
            out_late = worst(slow, output, "rising_edge", max)
            in_setup = worst(slow, input_group, "setup_rising", max)
            out_early = worst(fast, output, "rising_edge", min)
            in_hold = worst(fast, input_group, "hold_rising", max)
            rows.append((output, input_group, out_late, in_setup,
                         arguments.period - arguments.setup_uncertainty - out_late - in_setup,
                         out_early, in_hold, out_early - in_hold - arguments.hold_uncertainty))
    except Exception as error:
        print(f"sector_budgets: {error}")
        print("FAIL sector budgets: the script could not run")
        return 1

    lines = [
        "Sector to sector budgets from the sector's timing views",
        "",
        f"Slow view: {arguments.slow}",
        f"Fast view: {arguments.fast}",
        f"Period {arguments.period} ns, uncertainty {arguments.setup_uncertainty} ns setup and "
        f"{arguments.hold_uncertainty} ns hold, {arguments.load * 1000:.0f} fF on each output.",
        "Output is the latest clock-to-output arc of the group at the slow corner, Setup the largest setup",
        "constraint of the facing group, both from the sector's clk pin. Left is what remains of the period",
        "for the die wire and the clock skew between the two sectors. At the fast corner, Early is the",
        "shortest clock-to-output arc and Hold the largest hold constraint; their margin must cover the",
        "skew the other way. A view has one delay table for each arc, taken from the latest path, so",
        "the hold margin is an upper bound until flat timing confirms it.",
        "",
        f"{'Output':<14}{'Input':<13}{'Output':>9}{'Setup':>9}{'Left':>9}{'Early':>9}{'Hold':>9}{'Margin':>9}",
    ]
    for row in rows:
        lines.append(f"{row[0]:<14}{row[1]:<13}" + "".join(f"{value:>9.3f}" for value in row[2:]))
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
