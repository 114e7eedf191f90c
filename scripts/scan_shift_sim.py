#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a layout netlist and check it at each flop and scan_out."""

import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import write_cell_models, write_netlist  # noqa: E402
from pending import settle  # noqa: E402

CLOCKS = ("sched_clk", "fab_clk")
SNAPSHOTS = 12


def read_chains(path):
    chains = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, order, name = line.split(maxsplit=2)
        chains.setdefault(int(chain), []).append((int(order), name))
    for chain, entries in chains.items():
        if [order for order, _ in entries] != list(range(len(entries))):
            sys.exit(f"scan_shift_sim: chain {chain} of {path} is not numbered 0 to {len(entries) - 1}")
    return {chain: [name for _, name in entries] for chain, entries in sorted(chains.items())}


def write_bench(path, ports, chains, flops, cycles, patterns, snapshots):
    widths = {name: width for _, name, width in ports}
    scan_width = widths.get("scan_in", 0)
    if scan_width < len(chains) or widths.get("scan_out", 0) < len(chains) or "scan_en" not in widths:
        sys.exit(f"scan_shift_sim: the netlist has {scan_width} scan inputs for {len(chains)} chains, or no scan_en")

    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        f"  localparam int CYCLES = {cycles};",
        "  logic sched_clk = 1'b0;",
        "  logic fab_clk = 1'b0;",
        f"  logic [{scan_width - 1}:0] scan_in = '0;",
        f"  wire [{scan_width - 1}:0] scan_out;",
        "  int failures = 0;",
        "  int cycle;",
    ]
    for chain in chains:
        lines.append(f"  localparam bit [CYCLES-1:0] PATTERN_{chain} = {cycles}'h{patterns[chain]:x};")

    # Inputs other than the clocks and scan stay at 0, resets released.
    connections = []
    for direction, name, width in ports:
        if name in CLOCKS or name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name == "scan_en" or name.endswith("_rst_n"):
            connections.append(f".{name}(1'b1)")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append("  tumbes_txs dut (" + ", ".join(connections) + ");")

    # Expected value of flop k after t edges: pattern bit t-1-k through k inverting links, seen at QN.
    lines += [
        "  function automatic logic expected(input bit [CYCLES-1:0] pattern, input int t, input int k);",
        "    return pattern[t - 1 - k] ^ k[0] ^ 1'b1;",
        "  endfunction",
        "",
        "  task automatic check_flop(input int chain, input int k, input logic value, input logic want,",
        "                            input string name);",
        "    if (value !== want) begin",
        "      failures++;",
        "      if (failures <= 20)",
        "        $display(\"SCAN FAIL chain %0d position %0d (%s) holds %b after %0d shifts, expected %b\",",
        "                 chain, k, name, value, cycle + 1, want);",
        "    end",
        "  endtask",
        "",
    ]
    lines.append("  task automatic snapshot(input int at);")
    for chain, names in chains.items():
        for k, name in enumerate(names):
            if name not in flops:
                continue
            lines.append(f"    check_flop({chain}, {k}, dut.\\{name} .QN, expected(PATTERN_{chain}, at, {k}), \"{name}\");")
    lines.append("  endtask")

    lines += [
        "",
        "  initial begin",
        "    for (cycle = 0; cycle < CYCLES; cycle++) begin",
    ]
    for chain in chains:
        lines.append(f"      scan_in[{chain}] = PATTERN_{chain}[cycle];")
    lines += [
        "      #5;",
        "      sched_clk = 1'b1;",
        "      fab_clk = 1'b1;",
        "      #1;",
    ]
    # After cycle + 1 edges, scan_out gives back the bit shifted in length edges ago, inverted once a flop.
    for chain, names in chains.items():
        length = len(names)
        lines += [
            f"      if (cycle + 1 >= {length} && scan_out[{chain}] !== (PATTERN_{chain}[cycle + 1 - {length}] ^ 1'b{length & 1})) begin",
            "        failures++;",
            "        if (failures <= 20)",
            f"          $display(\"SCAN FAIL chain {chain} scan_out is %b after %0d shifts, expected %b\", scan_out[{chain}],",
            f"                   cycle + 1, PATTERN_{chain}[cycle + 1 - {length}] ^ 1'b{length & 1});",
            "      end",
        ]
    lines.append(f"      if (cycle + 1 inside {{{', '.join(str(at) for at in snapshots)}}}) snapshot(cycle + 1);")
    lines += [
        "      #4;",
        "      sched_clk = 1'b0;",
        "      fab_clk = 1'b0;",
        "    end",
        "    if (failures == 0)",
        f"      $display(\"SCAN PASS {len(chains)} chains, {sum(len(n) for n in chains.values())} flops, %0d shifts\", CYCLES);",
        "    else",
        "      $display(\"SCAN FAIL %0d mismatches\", failures);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="flat netlist of the stitched layout")
    parser.add_argument("--chains", type=Path, required=True, help="chain list: chain order instance")
    parser.add_argument("--platform", type=Path, required=True, help="the kit's platform folder")
    parser.add_argument("--models", type=Path, nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--out", type=Path, required=True, help="work folder")
    parser.add_argument("--simulator", required=True,
                        help="command that takes the file list's path as its last word and runs scan_shift_tb")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=256, help="shifts beyond the longest chain")
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.chains, *arguments.models]:
        if not path.is_file():
            sys.exit(f"scan_shift_sim: {path} is missing")
    arguments.out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)
    if not chains:
        sys.exit(f"scan_shift_sim: no chains in {arguments.chains}")

    netlist = arguments.out / "netlist.v"
    ports, vts, flops = write_netlist(arguments.netlist, netlist)
    misses = []
    missing = [name for names in chains.values() for name in names if name not in flops]
    if missing:
        misses.append(f"{len(missing)} listed flops are not scan flops of the netlist, first {missing[:3]}")
    cells = arguments.out / "cells.v"
    write_cell_models(arguments.platform, vts, cells)

    # Snapshots are spread over the shifts after the longest chain has filled.
    longest = max(len(names) for names in chains.values())
    cycles = longest + arguments.extra
    draw = random.Random(arguments.seed)
    patterns = {chain: draw.getrandbits(cycles) for chain in chains}
    snapshots = sorted(draw.sample(range(longest + 1, cycles + 1), min(SNAPSHOTS, arguments.extra)))
    bench = arguments.out / "scan_shift_tb.sv"
    write_bench(bench, ports, chains, flops, cycles, patterns, snapshots)

    file_list = arguments.out / "files.f"
    file_list.write_text("\n".join(str(path.resolve()) for path in [cells, *arguments.models, netlist, bench]) + "\n")

    print(f"scan_shift_sim: {len(chains)} chains of {min(len(n) for n in chains.values())} to {longest} flops, "
          f"{cycles} shifts, snapshots after {snapshots}")
    start = time.time()
    log = arguments.out / "sim.log"
    with log.open("w") as out:
        status = subprocess.run(arguments.simulator.split() + [str(file_list)], stdout=out, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    print("".join(line + "\n" for line in text.splitlines() if line.startswith("SCAN")), end="")
    print(f"scan_shift_sim: simulator exit {status} after {time.time() - start:.0f} s, log in {log}")

    if status != 0:
        misses.append(f"the simulator exited with {status}")
    if not re.search(r"^SCAN PASS", text, re.MULTILINE):
        misses.append("no SCAN PASS line")
    if re.search(r"^SCAN FAIL", text, re.MULTILINE):
        misses.append("mismatches on the chains")
    for miss in misses:
        print(f"FAIL scan_shift: {miss}")
    sys.exit(settle("scan_shift", misses))


if __name__ == "__main__":
    main()
