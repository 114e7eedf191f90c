# Tumbes-TXS

Tumbes-TXS is the read-data transmit scheduler of an NVMe-over-Fabrics target
controller, one instance for each 400GbE port. It takes parsed read commands,
stages each command's payload from the back-end data mover in a 64 KB buffer,
picks the next command by start-time fair queuing over 1,024 submission
queues, and sends the command's data PDUs and response capsule to the
transport engine. It also carries the neighbouring receive block's 544-bit
host-write bus across the die in two `fab_clk` register stages. The block is
one flat level on ASAP7 at 1.15 GHz with 47 SRAM macros.

![layout](runs/layout.png)

**Status: not signed off.** The RTL, testbench, constraints and the flow to
GDS run from one make command, and the design routes with no router DRC
marker and a slow-corner WNS of -44.3 ps by the router's estimate. The
scheduler still misses its grant rate in two bench runs and in the workload's
figures, the design is larger than planned, and the static drop is over its
limit. The routed netlist is proved equal to the RTL in two chained steps.
Every known miss is listed in `signoff/pending` with its figure.

## Targets and results

The bench figures come from `signoff run --only lock,design,bench` and the
layout figures from the CI flow's final database, both on commit ee3c44f in
a fresh clone (router estimates at SS 0.63 V 100 C and FF with 5% OCV). The
sign-off figures come from the whole run on that layout (configuration of
commit 6112b48) and two runs with `--only` (configuration of commit
d2dcd81). The records are in [runs/](runs/).

| Target | Specification | Measured | Met |
|---|---|---|---|
| `sched_clk` setup, slow corner | 869.5 ps, 26 ps uncertainty | WNS -44.3 ps, TNS -0.04 ns (final); placed -200.6 ps | no |
| `fab_clk` setup, slow corner | 800 ps, 24 ps uncertainty | WNS +139.5 ps (final) | yes, estimate |
| Scan shift, both clocks | 10 ns | setup +455.5 ps (final) | yes, estimate |
| Hold, both corners | 8 ps uncertainty | +5.7 ps slow, +3.4 ps fast (final), 17,819 hold buffers | yes, estimate |
| Transmit beats per 1,000 cycles | at least 1000 | 931 (workload run) | no |
| Grants per 1,000 cycles | at least 500 | 465 (workload run), 492 (one queue), 109 (more queues than table entries) | no |
| Grant to first beat | at most 8 cycles | 4 cycles idle by the pipeline's count; the bench sees only payload to first beat, at most 24 cycles | yes |
| Size | about 82,000 instances, 47 macros | 110,372 instances after synthesis, 150,137 placed with taps and fill left out, 47 macros, `AFT_ENTRIES` = 16 | no |
| SLVT share | at most 28% of cells | 6.6% after synthesis | yes |
| Utilization | 62% at RTL freeze | 61.2% after placement, 64% final, outline not frozen | open |
| Routing layers | M1 to M7 signal, M8 and M9 power | M2 to M7 signal, M8 and M9 straps | yes |
| Router DRC | none | 0 markers | yes |
| Static IR drop | at most 3% per rail | VDD 5.82%, VSS 17.67% (sign-off, layout of ee3c44f, feed points of an older die); with feed points made for this die, VDD 3.08% and VSS 4.75% by the router's analysis with sign-off's powers, not a sign-off figure | no |
| DRC and LVS of the GDS | no error beyond a stock block's | LVS 7 of 7 items pass; DRC not judged yet (16 of 213 windows in 65 minutes in the last run) | open |
| Equivalence, RTL to routed netlist | proved | proved in two steps, RTL to synthesized (77 s) and synthesized to routed (24 s), `scan_en` at 0 (routed netlist of ee3c44f) | yes |
| Correlation, routed against sign-off | 5% and 15% capacitance, 25 ps WNS | WNS -44.3 ps (router) against -33.6 ps (sign-off), 10.7 ps apart; capacitance not measured on this layout | open |
| Sign-off setup and hold | slack at least 0 in both modes and corners | setup -33.6 ps on one endpoint (func, SS), hold met; 35 of 36 items pass | no |

Bench runs: workload, exact_order, stale_tags, split_reads, credit,
max_pdu, registers, resets (two seeds) and mixed pass; single_queue and
calendar fail on the scheduler's grant rate and are listed in
`signoff/pending`. Flat timing across levels has nothing to add, because
the block is one flat level.

Sign-off on the layout of ee3c44f: lock, size, design, structure,
placement, equiv, crossings, lvs, grid, electrical, parasitics, corners,
power and macros pass; slack and ir fail; bench is open; rtl, coverage and
mutants stop with errors (the RTL check ran out of memory, and coverage and
mutants need a passing bench); drc, gatesim, clocks, routing, sdc,
constrained, exceptions and goals have no recorded verdict from a whole
run yet (the early run of CI passes sdc, constrained and exceptions on the
placed design, and the goals miss by the workload's figures). The records
are `runs/ci_ee3c44f.rst` and `runs/signoff_parts_d2dcd81.rst`.

## Building

Everything is rebuilt from the committed files with make; results go to
`build/`, which may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make test` | the CI test command: script self-tests, `signoff run --only lock,design,bench`, synthesis, and the layout stages through detailed routing |
| `make synth` | technology setup and synthesis, with the cell count |
| `make floorplan place cts route eco final gds picture` | the layout stages, each saving its database and DEF in `build/layout/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make checks` | the own checks: scan shift simulation, four-state reset simulation, equivalence, correlation and targets |
| `make ir` | the flow's own static drop analysis of the final layout, and the bump feed points |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, netlist, SPEF, SDC of both modes and each corner's Liberty |
| `make model` | the Murphi protocol models (needs the `rumur` package; not run in CI) |
| `make signoff` | a clean clone of the committed HEAD built to GDS with the ECO, the whole sign-off run and the own checks; it fails unless all pass (never in CI) |

Stages rerun only when the content of their inputs changes. Thread counts are
pinned by `THREADS` (4 by default) so that runs repeat exactly.

## Tools

The installed sign-off command `signoff` is a tool that the project needs and is the project's sign-off; only SIGNOFF PASS signs the design off. Misses that may land stand in `signoff/pending`, and rows of the project's own checks have keys without a colon. The configuration is
`signoff/tumbes_txs.toml`, which includes the locked limits
`signoff/tumbes_txs.limits.toml`. Synthesis, layout, simulation and
equivalence use the installed tools named in [tools/README.rst](tools/README.rst).
OpenROAD and OpenSTA, KLayout, Verilator and Python 3 (standard library only)
do the rest. The ASAP7 platform is used as installed from
`$FLOW_HOME/platforms/asap7`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with units, pipelines, memories, floorplan, sizes and margins.
- [doc/interface.rst](doc/interface.rst): ports, packets, registers, scheduling rules and resets, as seen at the ports.
- [doc/integration.rst](doc/integration.rst): what chip integration needs.
- [doc/design_review.rst](doc/design_review.rst): the review findings with their fixes and tests.
- [runs/](runs/): the run table and the records of the runs that decided something.
