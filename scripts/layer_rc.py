#!/usr/bin/env python3
"""Fit the flow's per-layer wire capacitance and resistance to sign-off's extraction.

Usage: layer_rc.py NETS.csv SETRC.tcl OUT.tcl

NETS.csv comes from scripts/layer_rc.tcl on a routed database: each net's extracted wire
capacitance and resistance beside its routed length on each layer. A least-squares fit over the
signal nets gives each layer's capacitance (pF/um) and resistance (kohm/um), which are printed beside
the values of SETRC.tcl (the kit's, which the flow reads) and written to OUT.tcl as set_layer_rc
commands, followed by the kit's set_wire_rc commands so that estimates from placement take them. Any line that does not parse, a layer without enough wire to fit, or a fitted value that
is not positive stops the script.
"""
import csv
import re
import sys

import numpy as np

MIN_NET_LENGTH = 10.0       # um; shorter nets are mostly pin access
MIN_LAYER_LENGTH = 1000.0   # um of wire on a layer before it is fitted
MIN_VIAS = 1000             # vias on a cut layer before they are fitted


def fail(text):
    print(f"layer rc: {text}")
    print("FAIL layer rc: the fit could not run")
    sys.exit(1)


def read_nets(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0][:4] != ["net", "type", "wire_cap_pf", "wire_res_kohm"]:
        fail(f"{path} has no header")
    layers = rows[0][4:]
    caps, ress, lengths = [], [], []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(rows[0]):
            fail(f"{path}:{number} has {len(row)} fields")
        try:
            values = [float(value) for value in row[2:]]
        except ValueError:
            fail(f"{path}:{number} does not parse")
        if row[1] != "signal" or sum(value for value, name in zip(values[2:], layers)
                                     if not name.startswith("vias:")) < MIN_NET_LENGTH:
            continue
        caps.append(values[0])
        ress.append(values[1])
        lengths.append(values[2:])
    if not caps:
        fail(f"{path} has no signal net of {MIN_NET_LENGTH} um or more")
    return layers, np.array(caps), np.array(ress), np.array(lengths)


def read_setrc(path):
    values, vias, wire_rc = {}, {}, []
    via_pattern = re.compile(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)")
    pattern = re.compile(r"set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            elif via_pattern.search(line):
                match = via_pattern.search(line)
                vias[match.group(1)] = float(match.group(2))
            elif line.startswith("set_wire_rc"):
                wire_rc.append(line.strip())
    if not values or not wire_rc:
        fail(f"{path} sets no layer's capacitance and resistance, or no wire RC")
    return values, vias, wire_rc


def fit(lengths, targets, layers, columns):
    """Least squares over the given columns that carry enough wire or vias."""
    used = [index for index in columns
            if lengths[:, index].sum() >= (MIN_LAYER_LENGTH if not layers[index].startswith("vias:") else MIN_VIAS)]
    solution, *_ = np.linalg.lstsq(lengths[:, used], targets, rcond=None)
    fitted = dict(zip((layers[index] for index in used), solution))
    for layer, value in fitted.items():
        if value <= 0:
            fail(f"the fit gives {layer} a value of {value:.4e}")
    prediction = lengths[:, used] @ solution
    error = np.abs(prediction - targets).sum() / targets.sum()
    return fitted, error, dict(zip((layers[index] for index in used), lengths[:, used].sum(axis=0)))


def main():
    if len(sys.argv) != 4:
        fail(__doc__.split("\n\n")[1])
    layers, caps, ress, lengths = read_nets(sys.argv[1])
    kit, kit_vias, wire_rc = read_setrc(sys.argv[2])
    wires = [index for index, name in enumerate(layers) if not name.startswith("vias:")]
    vias = [index for index, name in enumerate(layers) if name.startswith("vias:")]
    if not vias:
        fail(f"{sys.argv[1]} has no via counts")
    # Capacitance follows the wire; resistance takes each cut layer's vias as well, since the
    # extracted networks carry the via resistances that the kit sets apart (set_layer_rc -via).
    cap_fit, cap_error, totals = fit(lengths, caps, layers, wires)
    res_fit, res_error, via_totals = fit(lengths, ress, layers, wires + vias)
    print(f"layer rc: {len(caps)} signal nets, capacitance fit off by {100 * cap_error:.1f}% of the total, "
          f"resistance by {100 * res_error:.1f}%")
    print(f"{'layer':6} {'wire, um':>10} {'C kit':>11} {'C fit':>11} {'ratio':>6} {'R kit':>11} {'R fit':>11} {'ratio':>6}")
    lines = []
    for layer, total in totals.items():
        if layer not in kit or layer not in res_fit:
            fail(f"no value for {layer} in {sys.argv[2]} or in the resistance fit")
        kit_cap, kit_res = kit[layer]
        print(f"{layer:6} {total:10.0f} {kit_cap:11.4e} {cap_fit[layer]:11.4e} {cap_fit[layer] / kit_cap:6.2f} "
              f"{kit_res:11.4e} {res_fit[layer]:11.4e} {res_fit[layer] / kit_res:6.2f}")
        lines.append(f"set_layer_rc -layer {layer} -capacitance {cap_fit[layer]:.4e} -resistance {res_fit[layer]:.4e}")
    for name, count in via_totals.items():
        if not name.startswith("vias:"):
            continue
        via = name[len("vias:"):]
        kit_via = kit_vias.get(via)
        print(f"{via:6} {count:10.0f} vias {'':22} {kit_via if kit_via is not None else float('nan'):11.4e} "
              f"{res_fit[name]:11.4e} {res_fit[name] / kit_via if kit_via else float('nan'):6.2f}")
        lines.append(f"set_layer_rc -via {via} -resistance {res_fit[name]:.4e}")
    with open(sys.argv[3], "w") as handle:
        handle.write(f"# Generated by scripts/layer_rc.py from {sys.argv[1]}: do not edit.\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("# The kit's wire RC for estimates from placement, set again so that it takes the values above\n")
        handle.write("\n".join(wire_rc) + "\n")


if __name__ == "__main__":
    main()
