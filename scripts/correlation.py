#!/usr/bin/env python3
"""Hold the flow's estimates to sign-off: wire capacitance, worst slack per mode and corner, and endpoint by endpoint."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pending import settle  # noqa: E402

# The flow's scenes and the sign-off modes and corners they stand for
SCENES = {"slow": ("func", "SS"), "fast": ("func", "FF"), "shift_slow": ("shift", "SS"), "shift_fast": ("shift", "FF")}
SPEF_UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6}
ENDPOINT = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)\s*$")


class CannotRun(Exception):
    pass


def bare(name):
    return name.replace("\\", "")


def spef_capacitance(path):
    """Total capacitance of each net in fF."""
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    names = {}
    totals = {}
    scale = None
    with path.open() as text:
        for line in text:
            if not line.startswith("*"):
                continue
            if line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                totals[bare(names.get(net, net))] = float(total) * scale
            elif line.startswith("*C_UNIT"):
                _, value, unit = line.split()[:3]
                scale = float(value) * SPEF_UNITS[unit.upper()]
            elif re.match(r"^\*\d+\s", line):
                key, name = line.split()[:2]
                names[key] = name
    if scale is None or not totals:
        raise CannotRun(f"{path} has no C_UNIT or no D_NET")
    return totals


def capacitance(arguments, out):
    estimate = spef_capacitance(arguments.estimate)
    reference = spef_capacitance(arguments.reference)
    if not arguments.lengths.is_file():
        raise CannotRun(f"{arguments.lengths} is missing")
    lengths = {}
    for line in arguments.lengths.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            net, length = line.split()
            lengths[bare(net)] = float(length)

    nets = sorted(net for net, length in lengths.items()
                  if length > arguments.min_length and net in estimate and net in reference and reference[net] > 0)
    long_nets = sum(1 for length in lengths.values() if length > arguments.min_length)
    if not nets:
        raise CannotRun(f"no routed net over {arguments.min_length:g} um is in both SPEF files")
    total_estimate = sum(estimate[net] for net in nets)
    total_reference = sum(reference[net] for net in nets)
    total_error = 100.0 * (total_estimate - total_reference) / total_reference
    errors = {net: 100.0 * (estimate[net] - reference[net]) / reference[net] for net in nets}
    within = sum(1 for error in errors.values() if abs(error) <= arguments.net_pct)
    share = 100.0 * within / len(nets)

    out(f"estimate  {arguments.estimate}")
    out(f"reference {arguments.reference}")
    out(f"{len(nets)} routed nets over {arguments.min_length:g} um in both files, of {long_nets} over that length")
    out(f"total capacitance {total_estimate:.1f} fF estimated against {total_reference:.1f} fF extracted, "
        f"{total_error:+.2f}% (limit {arguments.total_pct:g}%)")
    out(f"{share:.1f}% of the nets within {arguments.net_pct:g}% (at least {arguments.share:g}% needed)")
    ordered = sorted(errors.values())
    for point in (10, 50, 90):
        out(f"error at percentile {point}: {ordered[min(len(ordered) - 1, len(ordered) * point // 100)]:+.1f}%")
    out("largest errors:")
    for net in sorted(nets, key=lambda net: -abs(errors[net]))[:5]:
        out(f"  {net} {lengths[net]:.1f} um {estimate[net]:.2f} fF against {reference[net]:.2f} fF ({errors[net]:+.1f}%)")

    misses = []
    if abs(total_error) > arguments.total_pct:
        misses.append(("correlation_capacitance_total",
                       f"total capacitance is {total_error:+.2f}% off, over {arguments.total_pct:g}%"))
    if share < arguments.share:
        misses.append(("correlation_capacitance_nets", f"only {share:.1f}% of the nets are within {arguments.net_pct:g}%"))
    return misses


def signoff_facts(timing_dir, mode, corner):
    path = timing_dir / mode / corner / "sta.tsv"
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    return path


def signoff_worst(timing_dir, mode, corner):
    for line in signoff_facts(timing_dir, mode, corner).open():
        words = line.rstrip("\n").split("\t")
        if words[0] == "worst" and words[1] == "max":
            return 1000.0 * float(words[2])
    raise CannotRun(f"no worst setup slack in {signoff_facts(timing_dir, mode, corner)}")


def stage_worst(path):
    """Worst setup slack of each scene from the table that heads a stage's timing report, in ps."""
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    worst = {}
    for line in path.read_text().splitlines()[2:]:
        words = line.split()
        if len(words) != 5 or words[0] not in SCENES:
            break
        worst[words[0]] = float(words[1])
    if not worst:
        raise CannotRun(f"{path} has no table of scenes")
    return worst


def wns(arguments, out):
    misses = []
    worst = stage_worst(arguments.stage_report)
    out(f"{'scene':<12}{'mode':<7}{'corner':<8}{'flow ps':>10}{'sign-off ps':>13}{'apart ps':>10}")
    for scene in arguments.scenes:
        if scene not in worst:
            raise CannotRun(f"{arguments.stage_report} has no row for {scene}")
        flow = worst[scene]
        mode, corner = SCENES[scene]
        signoff = signoff_worst(arguments.signoff, mode, corner)
        apart = flow - signoff
        out(f"{scene:<12}{mode:<7}{corner:<8}{flow:>10.1f}{signoff:>13.1f}{apart:>+10.1f}")
        if abs(apart) > arguments.limit_ps:
            misses.append(f"{scene}: flow WNS {flow:.1f} ps is {apart:+.1f} ps from sign-off {signoff:.1f} ps, "
                          f"over {arguments.limit_ps:g} ps")
    return misses


def stage_endpoints(path):
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    slacks = {}
    for line in path.read_text().splitlines():
        match = ENDPOINT.match(line)
        if match:
            name = bare(match[1])
            slacks[name] = min(float(match[4]), slacks.get(name, float("inf")))
    return slacks


def signoff_endpoints(timing_dir, mode, corner, side):
    slacks = {}
    for line in signoff_facts(timing_dir, mode, corner).open():
        words = line.rstrip("\n").split("\t")
        if words[0] == "slack" and words[1] == side:
            name = bare(words[5])
            slacks[name] = min(1000.0 * float(words[4]), slacks.get(name, float("inf")))
    return slacks


def endpoints(arguments, out):
    misses = []
    for scene in arguments.scenes:
        mode, corner = SCENES[scene]
        for side, check in (("max", "setup"), ("min", "hold")):
            flow = stage_endpoints(arguments.stage_endpoints / f"endpoints_{scene}_{side}.rpt")
            signoff = signoff_endpoints(arguments.signoff, mode, corner, side)
            if not flow or not signoff:
                raise CannotRun(f"{scene} {check}: {len(flow)} endpoints from the flow, {len(signoff)} from sign-off")
            broken = sorted((name for name, slack in flow.items() if slack >= 0 and signoff.get(name, 0.0) < 0),
                            key=lambda name: signoff[name])
            unseen = [name for name in signoff if name not in flow]
            out(f"{scene} {check}: {len(flow)} endpoints from the flow, {len(signoff)} from sign-off, "
                f"{sum(1 for slack in flow.values() if slack >= 0)} met in the flow, {len(broken)} of them fail sign-off, "
                f"{len(unseen)} timed by sign-off alone")
            for name in broken[:5]:
                out(f"  {name}: {flow[name]:+.1f} ps in the flow, {signoff[name]:+.1f} ps at sign-off")
            if broken:
                misses.append(f"{scene} {check}: {len(broken)} endpoints met in the flow fail sign-off")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--report", type=Path, help="also write the lines here")

    wire = commands.add_parser("capacitance", parents=[common], help="global-route estimate against extracted capacitance")
    wire.add_argument("--estimate", type=Path, required=True, help="SPEF of the global-route estimate")
    wire.add_argument("--reference", type=Path, required=True, help="SPEF of the extraction")
    wire.add_argument("--lengths", type=Path, required=True, help="routed length of each net: net um")
    wire.add_argument("--min-length", type=float, default=20.0)
    wire.add_argument("--total-pct", type=float, default=5.0)
    wire.add_argument("--net-pct", type=float, default=15.0)
    wire.add_argument("--share", type=float, default=90.0, help="percent of nets that must be within --net-pct")

    worst = commands.add_parser("wns", parents=[common], help="worst setup slack of the flow against sign-off")
    worst.add_argument("--stage-report", type=Path, required=True, help="a layout stage's timing report")
    worst.add_argument("--signoff", type=Path, required=True, help="the timing folder of a sign-off run")
    worst.add_argument("--limit-ps", type=float, default=25.0)
    worst.add_argument("--scenes", nargs="+", choices=SCENES, default=list(SCENES))

    ends = commands.add_parser("endpoints", parents=[common], help="endpoints met in the flow that fail sign-off")
    ends.add_argument("--stage-endpoints", type=Path, required=True, help="folder of endpoints_SCENE_SIDE.rpt")
    ends.add_argument("--signoff", type=Path, required=True, help="the timing folder of a sign-off run")
    ends.add_argument("--scenes", nargs="+", choices=SCENES, default=list(SCENES))
    arguments = parser.parse_args()

    lines = []

    def out(text):
        print(text)
        lines.append(text)

    check = f"correlation_{arguments.command}"
    try:
        misses = {"capacitance": capacitance, "wns": wns, "endpoints": endpoints}[arguments.command](arguments, out)
    except CannotRun as error:
        out(f"FAIL {check}: cannot run, {error}")
        status = 1
    else:
        status = settle(check, misses, out)
        if not misses:
            out(f"PASS {check}")
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("\n".join(lines) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
