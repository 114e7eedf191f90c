#!/usr/bin/env python3
"""Hold a placed tumbes_txs DEF to the floorplan and scan targets.

Exit status 0 when every rule holds, 1 when a rule fails, 2 when the check
cannot run (a missing file, section or setting, or a line it cannot read).
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pending import own_rows  # noqa: E402


class CannotRun(Exception):
    pass


ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

# Port groups: expected edge, and the region whose x span holds them
PIN_RULES = [
    (r"^pt_in\[", "west", None),
    (r"^(fab_clk|fab_rst_n)$", "west", None),
    (r"^pt_out\[", "east", None),
    (r"^(cmd_|sts_|scan_)", "south", "west_half"),
    (r"^sched_rst_n$", "south", "west_half"),
    (r"^sched_clk$", "south", None),
    (r"^pay_", "south", "staging"),
    (r"^tx_", "north", "staging"),
    (r"^crd_", "north", "credit"),
]

MACRO_REGIONS = [
    (r"^u_staging\.g_bank\[\d\]\.g_slice\[\d\]\.u_ram\.u_macro$", "staging_array"),
    (r"^u_context_store\.g_bank\[\d\]\.u_ram\.u_macro$", "context_array"),
    (r"^u_queue_state\.g_bank\[\d\]\.u_ram\.u_macro$", "queue_state_row"),
    (r"^u_calendar\.g_bank\[\d\]\.u_ram\.u_macro$", "queue_state_row"),
    (r"^u_credit\.u_ram\.u_macro$", "credit_corner"),
]

CLOCK_THROUGH = {"ICG": "CLK", "BUF": "A", "INV": "A", "CKINV": "A", "HB": "A"}


def bare(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"settings: {error}")
    for line in text.splitlines():
        line = line.strip()
        if not line.startswith("set "):
            continue
        match = re.match(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if not match:
            raise CannotRun(f"settings: cannot read '{line}'")
        value = match.group(2)
        if value.startswith("{"):
            settings[match.group(1)] = value[1:-1].split()
        else:
            settings[match.group(1)] = value
    return settings


def setting(settings, name, kind=float):
    if name not in settings:
        raise CannotRun(f"settings: {name} is missing")
    value = settings[name]
    if kind is list:
        return value if isinstance(value, list) else [value]
    return kind(value)


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CannotRun(f"lef: {error}")
        name = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and line.startswith("MACRO") and len(words) == 2:
                name = words[1]
                macros[name] = {"size": None, "class": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise CannotRun(f"lef: {name} has no SIZE")
    return macros


def statements(lines, start, end_keyword):
    """Yield the ';'-terminated statements of a DEF section."""
    buffer = []
    index = start
    while index < len(lines):
        line = lines[index].strip()
        if line.startswith("END " + end_keyword):
            if buffer:
                raise CannotRun(f"def: unterminated statement in {end_keyword}")
            return
        if line:
            buffer.append(line)
            if line.endswith(";"):
                yield " ".join(buffer)
                buffer = []
        index += 1
    raise CannotRun(f"def: no END {end_keyword}")


def read_def(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"def: {error}")
    design = {"units": None, "die": None, "rows": [], "regions": {}, "components": {},
              "pins": {}, "nets": {}, "special": defaultdict(list)}
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[0] in ("REGIONS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "GROUPS"):
            sections[words[0]] = index + 1
    for required in ("COMPONENTS", "PINS", "NETS", "REGIONS"):
        if required not in sections:
            raise CannotRun(f"def: no {required} section")
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise CannotRun("def: no UNITS, DIEAREA or ROW")

    for text in statements(lines, sections["REGIONS"], "REGIONS"):
        match = re.match(r"- (\S+) (.*);", text)
        if not match:
            raise CannotRun(f"def: cannot read region '{text[:80]}'")
        numbers = [int(value) for value in re.findall(r"-?\d+", match.group(2).split("+")[0])]
        boxes = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers), 4)]
        design["regions"][match.group(1)] = boxes

    for text in statements(lines, sections["COMPONENTS"], "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*);", text)
        if not match:
            raise CannotRun(f"def: cannot read component '{text[:80]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"][bare(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }

    for text in statements(lines, sections["PINS"], "PINS"):
        match = re.match(r"- (\S+) (.*);", text)
        if not match:
            raise CannotRun(f"def: cannot read pin '{text[:80]}'")
        layers = re.findall(r"\+ LAYER (\S+)", match.group(2))
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match.group(2))
        use = re.search(r"\+ USE (\S+)", match.group(2))
        direction = re.search(r"\+ DIRECTION (\S+)", match.group(2))
        design["pins"][bare(match.group(1))] = {
            "layers": layers,
            "direction": direction.group(1) if direction else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    for text in statements(lines, sections["NETS"], "NETS"):
        match = re.match(r"- (\S+)(.*);", text)
        if not match:
            raise CannotRun(f"def: cannot read net '{text[:80]}'")
        body = match.group(2).split(" + ")[0]
        design["nets"][bare(match.group(1))] = [(bare(inst), pin) for inst, pin
                                                 in re.findall(r"\( (\S+) (\S+) \)", body)]

    if "SPECIALNETS" in sections:
        for text in statements(lines, sections["SPECIALNETS"], "SPECIALNETS"):
            name = text.split()[1]
            for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ ((?:\( [-\d* ]+ \) ?)+)",
                                                   text):
                coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
                design["special"][name].append((layer, int(width), coordinates))
    return design


class Report:
    def __init__(self):
        self.failures = 0
        self.listed = own_rows()

    def fail(self, rule, message):
        key = f"floorplan_{rule}"
        if key in self.listed:
            print(f"OPEN {rule}: {message} (listed in signoff/pending as {key})")
            return
        self.failures += 1
        print(f"FAIL {rule}: {message}")

    def passed(self, rule, message):
        print(f"PASS {rule}: {message}")


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def check(design, macros, settings, chains_path, report):
    dbu = design["units"]
    die = design["die"]
    margin = round(setting(settings, "core_margin") * dbu)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    halo = round(setting(settings, "macro_halo") * dbu)
    row_height = round(setting(settings, "row_height") * dbu)
    allowed = setting(settings, "macro_orientations", list)

    # Components with their boxes
    boxes = {}
    blocks = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise CannotRun(f"lef: no master {component['master']} for {name}")
        if component["x"] is None:
            report.fail("placement", f"{name} is not placed")
            continue
        width, height = (round(value * dbu) for value in master["size"])
        if ORIENTATIONS.get(component["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if master["class"] == "BLOCK":
            blocks.append(name)

    # Utilization
    cell_area = sum(overlap(box, box) for box in boxes.values())
    utilization = cell_area / core_area
    low, high = (float(value) for value in setting(settings, "utilization_band", list))
    if low <= utilization <= high:
        report.passed("utilization", f"{utilization:.3f} within {low} to {high}")
    else:
        report.fail("utilization", f"{utilization:.3f} outside {low} to {high}")

    # Macros: count, orientation, grids, overlaps, halos, channels, regions
    if len(blocks) != 47:
        report.fail("macros", f"{len(blocks)} macros, expected 47")
    mfg_grid = dbu // 1000 if dbu >= 1000 else 1
    channel = round(setting(settings, "macro_channel") * dbu)
    macro_faults = 0
    for name in sorted(blocks):
        component = design["components"][name]
        box = boxes[name]
        orientation = ORIENTATIONS.get(component["orient"], component["orient"])
        if orientation not in allowed:
            report.fail("macros", f"macro {name} has orientation {orientation}, allowed {' '.join(allowed)}")
            macro_faults += 1
        if (box[1] - core[1]) % row_height or box[0] % mfg_grid or box[1] % mfg_grid:
            report.fail("macros", f"macro {name} at ({box[0] / dbu}, {box[1] / dbu}) is off the row or manufacturing grid")
            macro_faults += 1
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            report.fail("macros", f"macro {name} lies outside the core")
            macro_faults += 1
        for other in blocks:
            if other > name and overlap(box, boxes[other]) > 0:
                report.fail("macros", f"macros {name} and {other} overlap")
                macro_faults += 1
        pin_east = orientation == "MY"
        for other in blocks:
            other_box = boxes[other]
            if other == name or min(box[3], other_box[3]) <= max(box[1], other_box[1]):
                continue
            gap = other_box[0] - box[2] if pin_east else box[0] - other_box[2]
            if 0 <= gap < channel - mfg_grid:
                report.fail("macros", f"macro {name} faces {other} across {gap / dbu:.2f} um, "
                                      f"less than the {channel / dbu} um channel")
                macro_faults += 1
        region = next((region for pattern, region in MACRO_REGIONS if re.match(pattern, name)), None)
        if region is None:
            report.fail("macros", f"macro {name} belongs to no array")
            macro_faults += 1
        elif region not in design["regions"]:
            report.fail("regions", f"region {region} is missing")
            macro_faults += 1
        elif not any(box[0] >= r[0] and box[1] >= r[1] and box[2] <= r[2] and box[3] <= r[3]
                     for r in design["regions"][region]):
            report.fail("macros", f"macro {name} does not fit in region {region}")
            macro_faults += 1
    if macro_faults == 0:
        report.passed("macros", f"{len(blocks)} macros in {' '.join(allowed)}, on grid, in their regions, "
                                f"pins facing channels of {channel / dbu} um")

    # Halos: no standard cell within the halo of a macro
    halo_boxes = [(boxes[name][0] - halo, boxes[name][1] - halo, boxes[name][2] + halo, boxes[name][3] + halo, name)
                  for name in blocks]
    cells = [name for name in boxes if name not in blocks]
    bucket = defaultdict(list)
    step = 20 * dbu
    for x1, y1, x2, y2, name in halo_boxes:
        for bx in range(x1 // step, x2 // step + 1):
            for by in range(y1 // step, y2 // step + 1):
                bucket[(bx, by)].append((x1, y1, x2, y2, name))
    intruders = []
    for name in cells:
        box = boxes[name]
        near = {(x // step, y // step) for x in (box[0], box[2]) for y in (box[1], box[3])}
        hit = next((macro for key in near for x1, y1, x2, y2, macro in bucket.get(key, [])
                    if overlap(box, (x1, y1, x2, y2)) > 0), None)
        if hit:
            intruders.append((name, hit))
    if intruders:
        for name, macro in intruders[:10]:
            report.fail("halos", f"cell {name} lies in the halo of {macro}")
        report.fail("halos", f"{len(intruders)} cells in macro halos")
    else:
        report.passed("halos", f"no cell within {halo / dbu} um of a macro")

    # Local density of each region, over its rows
    rows = [(x, y, x + count * stepx, y + row_height) for x, y, count, stepx in design["rows"]]
    density_max = setting(settings, "region_density_max")
    for region, region_boxes in sorted(design["regions"].items()):
        free = sum(overlap(row, box) for row in rows for box in region_boxes)
        used = 0
        for name in cells:
            box = boxes[name]
            cx, cy = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
            if any(r[0] <= cx < r[2] and r[1] <= cy < r[3] for r in region_boxes):
                used += overlap(box, box)
        if free == 0:
            if used:
                report.fail("density", f"region {region} holds cells but no rows")
            continue
        density = used / free
        if density > density_max:
            report.fail("density", f"region {region} at {density:.3f}, above {density_max}")
        else:
            report.passed("density", f"region {region} at {density:.3f}")

    # Taps: every cell within the limit of a tap in its own row or the row sharing each well
    tap_limit = setting(settings, "tap_limit") * dbu
    taps = defaultdict(list)
    for name in cells:
        if macros[design["components"][name]["master"]]["class"] == "CORE" and \
                design["components"][name]["master"].startswith("TAPCELL"):
            box = boxes[name]
            taps[box[1]].append((box[0] + box[2]) / 2)
    for row in taps:
        taps[row].sort()
    far = []
    for name in cells:
        box = boxes[name]
        if design["components"][name]["master"].startswith("TAPCELL"):
            continue
        center = (box[0] + box[2]) / 2
        for neighbour in (box[1] - row_height, box[1] + row_height):
            distances = [abs(center - x) for y in (box[1], neighbour) for x in taps.get(y, [])]
            if not distances or min(distances) > tap_limit:
                far.append(name)
                break
    if far:
        for name in far[:10]:
            report.fail("taps", f"cell {name} is more than {tap_limit / dbu} um from a tap along a well")
        report.fail("taps", f"{len(far)} cells beyond the tap distance")
    else:
        report.passed("taps", f"every cell within {tap_limit / dbu} um of a tap along both wells")

    # Pins: edge, layer and span
    vertical_edge_layers = setting(settings, "pin_layers_vertical_edges", list)
    horizontal_edge_layers = setting(settings, "pin_layers_horizontal_edges", list)
    spans = {}
    if "staging_array" in design["regions"]:
        staging = design["regions"]["staging_array"][0]
        spans["staging"] = (staging[0], die[2])
        spans["west_half"] = (die[0], staging[0])
    if "credit_corner" in design["regions"]:
        credit = design["regions"]["credit_corner"][0]
        spans["credit"] = (credit[0], credit[2])
    pin_faults = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            report.fail("pins", f"pin {name} is not placed")
            pin_faults += 1
            continue
        sides = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(sides, key=sides.get)
        rule = next(((edge, span) for pattern, edge, span in PIN_RULES if re.match(pattern, name)), None)
        if rule is None:
            report.fail("pins", f"pin {name} has no rule")
            pin_faults += 1
            continue
        edge, span = rule
        if side != edge:
            report.fail("pins", f"pin {name} on the {side} edge, expected {edge}")
            pin_faults += 1
        layers = vertical_edge_layers if side in ("west", "east") else horizontal_edge_layers
        if not pin["layers"] or any(layer not in layers for layer in pin["layers"]):
            report.fail("pins", f"pin {name} on {' '.join(pin['layers'])}, expected one of {' '.join(layers)}")
            pin_faults += 1
        if span is not None:
            if span not in spans:
                raise CannotRun(f"def: no region to judge the {span} span of pins")
            low_x, high_x = spans[span]
            if not low_x <= pin["x"] <= high_x:
                report.fail("pins", f"pin {name} at x {pin['x'] / dbu} outside the {span.replace('_', ' ')}")
                pin_faults += 1
    if pin_faults == 0:
        report.passed("pins", f"{len(design['pins'])} pins on their edges and layers")

    # Layers: signals M2 to M7 in the settings, supply straps on M8 and M9 only
    if setting(settings, "min_routing_layer", str) != "M2" or setting(settings, "max_routing_layer", str) != "M7":
        report.fail("layers", "signal routing layers in the settings are not M2 to M7")
    else:
        report.passed("layers", "signal routing layers M2 to M7")
    strap_layers = defaultdict(int)
    long_straps = []
    for net in ("VDD", "VSS"):
        if not design["special"].get(net):
            report.fail("supply", f"net {net} has no special wiring")
            continue
        for layer, width, points in design["special"][net]:
            if len(points) < 2:
                continue
            length = max(abs(int(points[0][0]) - int(points[1][0])) if points[1][0] != "*" else 0,
                         abs(int(points[0][1]) - int(points[1][1])) if points[1][1] != "*" else 0)
            if length > 2 * dbu:
                strap_layers[layer] += 1
                if layer in ("M3", "M4", "M5", "M6", "M7"):
                    long_straps.append((net, layer, length / dbu))
    if long_straps:
        for net, layer, length in long_straps[:10]:
            report.fail("supply", f"{net} has a {length:.1f} um strap on {layer}")
    if strap_layers.get("M8", 0) == 0 or strap_layers.get("M9", 0) == 0:
        report.fail("supply", f"no straps on M8 or M9 ({dict(strap_layers)})")
    if not long_straps and strap_layers.get("M8", 0) and strap_layers.get("M9", 0):
        report.passed("supply", f"straps on {' '.join(sorted(strap_layers))}, none on M3 to M7")

    check_chains(design, macros, settings, chains_path, report)


def net_index(design):
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    return pin_net


def driver(design, macros, net):
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            if design["pins"].get(pin, {}).get("direction") == "INPUT":
                return ("PIN", pin)
            continue
        master = macros[design["components"][inst]["master"]]
        if master["pins"].get(pin) == "OUTPUT":
            return (inst, pin)
    return None


def upstream(design, macros, pin_net, net):
    """Nets that reach this one through buffers and inverter pairs, with their inversion count."""
    reached = {}
    inversions = 0
    while net is not None and net not in reached:
        reached[net] = inversions
        source = driver(design, macros, net)
        if source is None or source[0] == "PIN":
            break
        master = design["components"][source[0]]["master"]
        if master.startswith(("BUF", "HB")):
            net = pin_net.get((source[0], "A"))
        elif master.startswith(("INV", "CKINV")):
            net = pin_net.get((source[0], "A"))
            inversions += 1
        else:
            break
    return reached


def reaches(design, macros, pin_net, net, source_net):
    reached = upstream(design, macros, pin_net, net)
    return source_net is not None and reached.get(source_net, 1) % 2 == 0


def check_chains(design, macros, settings, chains_path, report):
    chain_count = setting(settings, "scan_chain_count", int)
    sched_chains = setting(settings, "scan_sched_chains", int)
    balance = setting(settings, "scan_balance")
    sync_pattern = setting(settings, "sync_instance_pattern", str)
    sync_regex = re.compile("^" + re.escape(sync_pattern).replace(r"\*", ".*") + "$")
    try:
        lines = open(chains_path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"chains: {error}")
    chains = defaultdict(list)
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3:
            raise CannotRun(f"chains: cannot read '{line}'")
        chains[int(words[0])].append((int(words[1]), words[2]))
    for chain in chains:
        chains[chain] = [name for _, name in sorted(chains[chain])]

    if sorted(chains) != list(range(chain_count)):
        report.fail("chains", f"chains {sorted(chains)}, expected 0 to {chain_count - 1}")
        return

    pin_net = net_index(design)
    clock_of = {}

    def clock(net):
        seen = 0
        while net is not None and seen < 64:
            if net in clock_of:
                return clock_of[net]
            source = driver(design, macros, net)
            if source is None:
                return None
            if source[0] == "PIN":
                clock_of[net] = source[1]
                return source[1]
            master = design["components"][source[0]]["master"]
            through = next((pin for prefix, pin in CLOCK_THROUGH.items() if master.startswith(prefix)), None)
            if through is None:
                return None
            net = pin_net.get((source[0], through))
            seen += 1
        return None

    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    listed = [name for chain in range(chain_count) for name in chains[chain]]
    faults = 0
    if len(listed) != len(set(listed)):
        report.fail("chains", "a flop is listed twice")
        faults += 1
    missing = scan_flops - set(listed)
    if missing:
        report.fail("chains", f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
        faults += 1
    unknown = set(listed) - scan_flops
    if unknown:
        report.fail("chains", f"{len(unknown)} listed instances are not scan flops, such as {sorted(unknown)[0]}")
        faults += 1

    expected_clock = {chain: "sched_clk" if chain < sched_chains else "fab_clk" for chain in range(chain_count)}
    for chain in range(chain_count):
        names = chains[chain]
        clocks = {clock(pin_net.get((name, "CLK"))) for name in names if name in scan_flops}
        if clocks != {expected_clock[chain]}:
            report.fail("chains", f"chain {chain} holds clocks {sorted(map(str, clocks))}, expected {expected_clock[chain]}")
            faults += 1
        if names and sync_regex.match(names[-1]):
            report.fail("chains", f"chain {chain} ends on synchronizer flop {names[-1]}")
            faults += 1

        # The netlist follows the list: scan_in, QN to SI, last QN to scan_out
        previous = f"scan_in[{chain}]"
        previous_net = pin_net.get(("PIN", previous))
        for name in names:
            if name not in scan_flops:
                break
            if not reaches(design, macros, pin_net, pin_net.get((name, "SI")), previous_net):
                report.fail("chains", f"chain {chain}: SI of {name} is not driven by {previous}")
                faults += 1
                break
            previous = name
            previous_net = pin_net.get((name, "QN"))
        else:
            out_net = pin_net.get(("PIN", f"scan_out[{chain}]"))
            if not reaches(design, macros, pin_net, out_net, previous_net):
                report.fail("chains", f"chain {chain}: scan_out[{chain}] is not driven by {previous}")
                faults += 1

    sizes = [len(chains[chain]) for chain in range(sched_chains)]
    spread = (max(sizes) - min(sizes)) / max(sizes) if max(sizes) else 1.0
    if spread > balance:
        report.fail("chains", f"chains 0 to {sched_chains - 1} range from {min(sizes)} to {max(sizes)} flops, "
                              f"{spread:.1%} apart, above {balance:.0%}")
        faults += 1
    passthrough = {name for name in scan_flops if name.startswith("u_passthrough.")}
    fab_listed = {name for chain in range(sched_chains, chain_count) for name in chains[chain]}
    if not passthrough <= fab_listed or len(passthrough) != 1088:
        report.fail("chains", f"{len(passthrough & fab_listed)} of {len(passthrough)} pass-through flops on "
                              f"chains {sched_chains} to {chain_count - 1}, expected all 1088")
        faults += 1

    # Scan enable reaches every scan flop through buffers and inverter pairs only
    scan_en_net = pin_net.get(("PIN", "scan_en"))
    unreached = sum(1 for name in scan_flops
                    if not reaches(design, macros, pin_net, pin_net.get((name, "SE")), scan_en_net))
    if unreached:
        report.fail("chains", f"{unreached} scan flops whose SE is not driven from scan_en through buffers")
        faults += 1

    if faults == 0:
        report.passed("chains", f"{chain_count} chains, sched_clk chains of {min(sizes)} to {max(sizes)} flops "
                                f"({spread:.1%} apart), fab_clk chains of "
                                f"{' and '.join(str(len(chains[c])) for c in range(sched_chains, chain_count))}, "
                                f"one clock each, none ending on a synchronizer")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()
    report = Report()
    try:
        settings = read_settings(args.settings)
        macros = read_lefs(args.lef)
        design = read_def(args.def_path)
        check(design, macros, settings, args.chains, report)
    except CannotRun as error:
        print(f"ERROR {error}")
        print("check_floorplan: cannot run")
        return 2
    print(f"check_floorplan: {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
