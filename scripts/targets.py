#!/usr/bin/env python3
"""Hold the final layout to the targets that sign-off does not judge (utilization, SLVT share, size and clock trees),
and to the clock-pin slew and port-register arrivals that its clock audit cannot reach in a whole run."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pending import settle  # noqa: E402

PLANNED_INSTANCES = 82000
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")


class CannotRun(Exception):
    pass


def read(path):
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    return path.read_text()


def drive(master):
    """Drive strength from a cell name: BUFx12f is 12, INVxp67 is 0.67."""
    match = re.match(r"^[A-Z]+x(p?)(\d+)", master)
    if not match:
        return None
    return float("0." + match[2]) if match[1] else float(match[2])


def clock_figures(text, kind):
    """Per clock: the setup skew between registers that share a path, or the earliest and latest
    arrival of the rising edge at the register clock pins, in ps."""
    figures = {}
    for block in re.split(r"^Clock ", text, flags=re.MULTILINE)[1:]:
        clock = block.split()[0]
        if kind == "skew":
            match = re.search(r"^\s*(-?[\d.]+) setup skew$", block, re.MULTILINE)
            if match:
                figures[clock] = float(match[1])
        else:
            match = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", block, re.MULTILINE)
            if match:
                figures[clock] = (float(match[1]), float(match[2]))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="folder that the targets report wrote")
    parser.add_argument("--out", type=Path, required=True, help="table to write")
    parser.add_argument("--utilization-band", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    parser.add_argument("--max-cells", type=int, required=True, help="standard cells that one sign-off run fits")
    parser.add_argument("--min-clock-drive", type=float, default=4.0)
    parser.add_argument("--max-clock-slew", type=float, required=True, help="ps at any register clock pin")
    parser.add_argument("--port-register-share", type=float, required=True,
                        help="share of the period by which a port register may stand from its clock's mean arrival")
    parser.add_argument("--port-register-floor", type=float, required=True, help="ps allowed where the share gives less")
    arguments = parser.parse_args()

    rows = []
    misses = []

    def row(target, measured, limit, missed, key=None):
        rows.append((target, measured, limit, "MISSED" if missed else ("met" if limit != "none" else "")))
        if missed:
            misses.append((key, f"{target}: {measured} against {limit}"))

    try:
        # Areas and counts by master
        core = None
        cells = {}
        for line in read(arguments.dir / "cells.txt").splitlines():
            words = line.split()
            if words[0] == "core":
                core = float(words[1])
            elif words[0] == "cell":
                cells[words[1]] = (int(words[2]), float(words[3]), words[4])
        if not core or not cells:
            raise CannotRun("cells.txt has no core area or no cells")
        used = sum(count * area for name, (count, area, _) in cells.items() if not NOT_COUNTED.match(name))
        macros = {name: value for name, value in cells.items() if value[2] == "BLOCK"}
        standard = {name: value for name, value in cells.items()
                    if name not in macros and not PHYSICAL.match(name)}
        unknown = [name for name in standard if not re.search(r"_ASAP7_75t_(L|SL)$", name)]
        if unknown:
            raise CannotRun(f"cells of no known Vt: {unknown[:5]}")
        count = sum(value[0] for value in standard.values())
        slvt = sum(value[0] for name, value in standard.items() if name.endswith("_SL"))
        utilization = 100.0 * used / core
        low, high = (100.0 * value for value in arguments.utilization_band)
        row("utilization (cells, taps and macros over the core)", f"{utilization:.1f}%", f"{low:g} to {high:g}%",
            not low <= utilization <= high, "targets_utilization")
        row("SLVT share of standard cells", f"{100.0 * slvt / count:.1f}%", f"at most {arguments.max_slvt_pct:g}%",
            100.0 * slvt / count > arguments.max_slvt_pct, "targets_slvt")
        row("standard cells", f"{count} ({100.0 * (count + sum(v[0] for v in macros.values())) / PLANNED_INSTANCES:.0f}%"
            f" of the planned {PLANNED_INSTANCES} instances)", f"at most {arguments.max_cells}", count > arguments.max_cells,
            "targets_cells")

        # Buffers and inverters of the clock trees
        weak = {}
        tree_cells = 0
        for line in read(arguments.dir / "clock_cells.txt").splitlines():
            _, _, master = line.split()
            if master.startswith("ICG"):
                continue
            tree_cells += 1
            strength = drive(master)
            if strength is None or strength < arguments.min_clock_drive:
                weak[master] = weak.get(master, 0) + 1
        if not tree_cells:
            raise CannotRun("no buffer found on any clock tree")
        row("clock tree buffers and inverters below x4", f"{sum(weak.values())} of {tree_cells}"
            + (f" ({', '.join(sorted(weak))})" if weak else ""), "0", bool(weak), "targets_clock_buffers")

        # Skew and insertion delay, reported without a limit
        for corner in ("slow", "fast"):
            skews = clock_figures(read(arguments.dir / f"skew_{corner}.rpt"), "skew")
            latencies = clock_figures(read(arguments.dir / f"latency_{corner}.rpt"), "latency")
            for clock in ("sched_clk", "fab_clk"):
                if clock not in skews or clock not in latencies:
                    raise CannotRun(f"no skew or latency of {clock} at the {corner} corner")
                early, late = latencies[clock]
                row(f"{clock} insertion delay, {corner}", f"{early:.1f} to {late:.1f} ps", "none", False)
                row(f"{clock} arrival spread at registers, {corner}", f"{late - early:.1f} ps", "none", False)
                row(f"{clock} setup skew, uncertainty in, {corner}", f"{skews[clock]:.1f} ps", "none", False)

        # Clock-pin slew, the largest over the loaded corners
        slews = {}
        for line in read(arguments.dir / "clock_slews.txt").splitlines():
            pin, value = line.split()
            slews[pin] = float(value)
        if not slews:
            raise CannotRun("clock_slews.txt lists no clock pin")
        worst = max(slews, key=slews.get)
        over = sum(value > arguments.max_clock_slew for value in slews.values())
        row("clock-pin slew, largest over the corners", f"{slews[worst]:.1f} ps at {worst} ({over} of {len(slews)} pins over)",
            f"at most {arguments.max_clock_slew:g} ps", over > 0, "targets_clock_slew")

        # Clock arrival of the registers at the ports against each clock's mean arrival
        periods = {}
        means = {}
        offsets = {}
        for line in read(arguments.dir / "port_registers.txt").splitlines():
            words = line.split()
            if words[0] == "period":
                periods[words[1]] = float(words[2])
            elif words[0] == "mean":
                means[(words[1], words[2])] = float(words[3])
            elif words[0] == "register":
                corner, clock, _, pin, arrival = words[1:]
                if (corner, clock) not in means:
                    raise CannotRun(f"port_registers.txt gives no mean arrival of {clock} at the {corner} corner")
                offset = abs(float(arrival) - means[(corner, clock)])
                if offset >= offsets.get((corner, clock), (-1.0, ""))[0]:
                    offsets[(corner, clock)] = (offset, pin)
            else:
                raise CannotRun(f"port_registers.txt: unread line {line!r}")
        for corner in ("slow", "fast"):
            for clock in ("sched_clk", "fab_clk"):
                if (corner, clock) not in offsets or clock not in periods:
                    raise CannotRun(f"no port register of {clock} at the {corner} corner")
                offset, pin = offsets[(corner, clock)]
                bar = max(arguments.port_register_share * periods[clock], arguments.port_register_floor)
                row(f"{clock} port registers from the mean arrival, {corner}", f"{offset:.1f} ps at {pin}",
                    f"at most {bar:.1f} ps", offset > bar, "targets_port_registers")
    except CannotRun as error:
        print(f"FAIL targets: cannot run, {error}")
        sys.exit(1)

    widths = [max(len(str(r[column])) for r in rows + [("Target", "Measured", "Limit", "")]) for column in range(4)]
    lines = [f"Targets of {arguments.dir}", ""]
    for r in [("Target", "Measured", "Limit", "")] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(r, widths)).rstrip())
    lines += [""] + [f"MISSED {key}: {message}" for key, message in misses] + ([] if misses else ["PASS"])
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(settle("targets", misses))


if __name__ == "__main__":
    main()
