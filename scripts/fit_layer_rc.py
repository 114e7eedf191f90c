#!/usr/bin/env python3
"""Fit each routing layer's resistance and capacitance per micron to the sign-off extraction of a routed layout."""

import argparse
import re
import sys
from pathlib import Path


LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]


def def_unescape(name):
    return name.replace("\\", "")


def read_def_routes(path):
    """Per-net wire length on each layer (um) and cut count of each via layer."""
    nets = {}
    units = 1000.0
    in_nets = False
    name = None
    layer = None
    last = None
    via_pattern = re.compile(r"VIA(\d)(\d)")
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "-":
                name = def_unescape(tokens[1])
                nets[name] = [[0.0] * len(LAYERS), [0.0] * len(VIAS)]
                layer = None
                continue
            if name is None:
                continue
            position = 0
            while position < len(tokens):
                token = tokens[position]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[position + 1]
                    last = None
                    position += 2
                    continue
                if token == "(" and layer is None:
                    position = tokens.index(")", position) + 1
                    continue
                if token == "(":
                    x_text, y_text = tokens[position + 1], tokens[position + 2]
                    x = last[0] if x_text == "*" else float(x_text)
                    y = last[1] if y_text == "*" else float(y_text)
                    end = tokens.index(")", position)
                    if last is not None and layer in LAYERS:
                        length = abs(x - last[0]) + abs(y - last[1])
                        nets[name][0][LAYERS.index(layer)] += length / units
                    last = (x, y)
                    position = end + 1
                    continue
                if token == "RECT":
                    position = tokens.index(")", position) + 1
                    continue
                match = via_pattern.search(token)
                if match and layer is not None:
                    lower = int(match.group(1))
                    if 1 <= lower <= len(VIAS):
                        nets[name][1][lower - 1] += 1
                position += 1
            if tokens[-1] == ";":
                name = None
    return nets


def read_spef_totals(path):
    """Per-net total wire capacitance (fF) and summed resistance (kohm)."""
    names = {}
    totals = {}
    c_scale = 1.0
    r_scale = 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = float(line.split()[1]), line.split()[2]
                c_scale = value * {"PF": 1e3, "FF": 1.0}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = float(line.split()[1]), line.split()[2]
                r_scale = value * {"OHM": 1e-3, "KOHM": 1.0}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                tokens = line.split()
                net = names.get(tokens[1], tokens[1])
                totals[net] = [float(tokens[2]) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "map" and line.startswith("*"):
                tokens = line.split()
                if len(tokens) == 2:
                    names[tokens[0]] = def_unescape(tokens[1])
            elif section == "res" and net is not None:
                tokens = line.split()
                if len(tokens) == 4:
                    totals[net][1] += float(tokens[3]) * r_scale
    return totals


def solve(matrix, vector):
    """Gaussian elimination with partial pivoting."""
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda i: abs(rows[i][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for i in range(size):
            if i != column and rows[column][column] != 0.0:
                factor = rows[i][column] / rows[column][column]
                rows[i] = [a - factor * b for a, b in zip(rows[i], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def fit(rows, targets):
    """Least squares on relative error, with every coefficient kept positive."""
    width = len(rows[0])
    active = list(range(width))
    while True:
        normal = [[0.0] * len(active) for _ in active]
        right = [0.0] * len(active)
        for row, target in zip(rows, targets):
            scaled = [row[j] / target for j in active]
            for a in range(len(active)):
                right[a] += scaled[a]
                for b in range(len(active)):
                    normal[a][b] += scaled[a] * scaled[b]
        solution = solve(normal, right)
        if all(value > 0 for value in solution) or len(active) == 1:
            result = [0.0] * width
            for j, value in zip(active, solution):
                result[j] = value
            return result
        del active[min(range(len(solution)), key=lambda i: solution[i])]


def dot(row, coefficients):
    return sum(a * b for a, b in zip(row, coefficients))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--gr-lengths", type=Path, required=True,
                        help="folder of length_LAYER_slow.spef, global-route lengths as unit-capacitance estimates")
    parser.add_argument("--base", type=Path, default=Path("flow/layer_rc.csv"))
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--source", default="", help="run named in the output's header")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    routes = read_def_routes(arguments.def_file)
    totals = read_spef_totals(arguments.spef)
    common = [n for n in routes if n in totals and sum(routes[n][0]) >= arguments.min_length and totals[n][0] > 0]
    if len(common) < 1000:
        sys.exit(f"fit_layer_rc: only {len(common)} nets over {arguments.min_length} um in both files")

    gr_totals = {}
    for i, layer in enumerate(LAYERS):
        for net, (value, _) in read_spef_totals(arguments.gr_lengths / f"length_{layer}_slow.spef").items():
            gr_totals.setdefault(net, [0.0] * len(LAYERS))[i] = value
    missing = [n for n in common if n not in gr_totals]
    if missing:
        sys.exit(f"fit_layer_rc: {len(missing)} of {len(common)} nets over {arguments.min_length:g} um have no "
                 f"global-route length, {missing[0]} among them")
    gr_lengths = [[gr_totals[n][i] for i in range(len(LAYERS))] for n in common]
    lengths = [routes[n][0] for n in common]
    cuts = [routes[n][1] for n in common]
    capacitance = [totals[n][0] for n in common]
    resistance = [totals[n][1] for n in common]

    base = {}
    for line in arguments.base.read_text().splitlines():
        if line.startswith("#") or line.startswith("kind,"):
            continue
        kind, name, r_value, c_value = line.split(",")
        base[(kind, name)] = (r_value, c_value)

    signal_length = [sum(row[i] for row in lengths) for i in range(len(LAYERS))]
    used = [i for i in range(len(LAYERS)) if signal_length[i] > 1000.0]

    # Capacitance against the global-route lengths that the estimate multiplies. The relative fit runs
    # low on long nets, so the whole set is then scaled to the extracted total.
    c_fit = [0.0] * len(LAYERS)
    for i, value in zip(used, fit([[row[i] for i in used] for row in gr_lengths], capacitance)):
        c_fit[i] = value
    scale = sum(capacitance) / sum(dot(row, c_fit) for row in gr_lengths)
    c_fit = [value * scale for value in c_fit]

    # Resistance against the routed lengths and cuts, since extraction sums the routed wire
    with_r = [k for k in range(len(common)) if resistance[k] > 0]
    via_cuts = [sum(cuts[k][i] for k in with_r) for i in range(len(VIAS))]
    via_used = [i for i in range(len(VIAS)) if via_cuts[i] > 1000]
    r_rows = [[lengths[k][i] for i in used] + [cuts[k][i] for i in via_used] for k in with_r]
    r_all = fit(r_rows, [resistance[k] for k in with_r])
    r_fit = [0.0] * len(LAYERS)
    for i, value in zip(used, r_all):
        r_fit[i] = value
    via_fit = [0.0] * len(VIAS)
    for i, value in zip(via_used, r_all[len(used):]):
        via_fit[i] = value

    estimate = [dot(row, c_fit) for row in gr_lengths]
    within = 100.0 * sum(1 for e, c in zip(estimate, capacitance) if abs(e / c - 1.0) <= 0.15) / len(common)
    total = (sum(estimate) / sum(capacitance) - 1.0) * 100.0

    signal_c = sum(a * b for a, b in zip(signal_length, c_fit)) / sum(signal_length)
    signal_r = sum(a * b for a, b in zip(signal_length, r_fit)) / sum(signal_length)

    lines = [
        "# Resistance (kohm/um, vias kohm a cut) and capacitance (fF/um) for the parasitic estimates before extraction.",
        f"# Generated by scripts/fit_layer_rc.py from the sign-off extraction of {arguments.source or arguments.spef};",
        f"# {len(common)} routed nets over {arguments.min_length:g} um, least squares on relative error scaled to the total, layers with little wire",
        "# and the clock wire keep the platform's figures. Copied here from make fit-layer-rc; do not edit.",
        "kind,name,resistance,capacitance",
    ]
    for i, layer in enumerate(LAYERS):
        r_value, c_value = base[("layer", layer)]
        if i in used and c_fit[i] > 0:
            c_value = f"{c_fit[i]:.5E}"
        if i in used and r_fit[i] > 0:
            r_value = f"{r_fit[i]:.5E}"
        lines.append(f"layer,{layer},{r_value},{c_value}")
    lines.append(f"wire,signal,{signal_r:.5E},{signal_c:.5E}")
    lines.append("wire,clock,{},{}".format(*base[("wire", "clock")]))
    for i, via in enumerate(VIAS):
        r_value = base[("via", via)][0]
        if via_cuts[i] > 1000 and via_fit[i] > 0:
            r_value = f"{via_fit[i]:.4E}"
        lines.append(f"via,{via},{r_value},")
    arguments.out.write_text("\n".join(lines) + "\n")

    print(f"fit_layer_rc: {len(common)} nets; fitted total capacitance {total:+.2f}%, {within:.1f}% of nets within 15%")
    for i in used:
        print(f"  {LAYERS[i]}: {signal_length[i]:.0f} um, C {c_fit[i]:.4f} fF/um, R {r_fit[i]:.5f} kohm/um")


if __name__ == "__main__":
    main()
