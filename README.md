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
GDS run from one make command. The flow of commit 0870424 places at
+43.6 ps after its placement repair, routes with no router DRC marker at
+16.1 ps, and ends at +4.9 ps setup and +8.9 ps hold by the router's
estimate after three ECO rounds on the routed database, with every register
clock pin under 60 ps of slew. A sign-off run of that layout without
mutants passed slack in every mode and corner (+14.9 ps func/SS setup,
+8.7 ps FF hold), electrical, equivalence, RTL check, LVS, crossings,
routing and static drop (2.09% VDD, 2.33% VSS), and DRC with no judged marker. Its constraint and clock audit, which runs apart, was started on this layout and had not finished when this was written (below).
The scan shift simulation and the four-state reset simulation pass on its
final netlist.

This layout carries the active-flow table's holds against every
backlogged queue outside its entries that has joined the grant order, and
fetch credit: the block announces to the data mover, on `sts_`, the
transport credit that it holds above 289 beats, and the data mover starts
a payload only within it, so connections without credit no longer fill
the staging buffer and stop the port (the blocked_connections run passes
with two and with four such connections). Open, and listed in
`signoff/pending` with their figures: the scheduler's grant rate in the
calendar run and the workload, the exact order against a queue that
resumes after a leave while the backlog fits the table, the own
equivalence proof's first step (inconclusive), the size (132,058 cells
after synthesis, 177,270 in the final layout, 68.2% of the frozen core),
and the capacitance correlation (75.4% of routed nets within 15%, against
90%).

## Targets and results

The layout figures come from the flow of commit 0870424 at four threads
(router estimates at SS 0.63 V 100 C and FF with 5% OCV). The sign-off
figures come from the run of `signoff run` on that layout, the own checks'
figures from `make scan-sim reset-x targets route-gate correlation` on the
same layout, all recorded in `runs/signoff_0870424.rst`.

| Target | Specification | Measured | Met |
|---|---|---|---|
| `sched_clk` setup, slow corner | 869.5 ps, 26 ps uncertainty | sign-off WNS +14.9 ps (func, SS); router +4.9 ps final, +16.1 ps after detailed route, +4.9 ps after the tree | yes |
| Placed `sched_clk` setup, slow corner, ideal clocks | no worse than -43 ps (5% of the period) | +43.6 ps after the placement's setup repair; -198.5 ps before any timing repair | yes |
| `fab_clk` setup, slow corner | 800 ps, 24 ps uncertainty | sign-off +85.8 ps; router +89.2 ps final | yes |
| Scan shift, both clocks | 10 ns | sign-off setup +458.5 ps (shift, SS, the reset bound); router +458.6 ps; shift simulation through all 16 chains passes (`make scan-sim`) | yes |
| Hold, both corners | 8 ps uncertainty | sign-off +8.7 ps at FF (`fab_clk`; `sched_clk` +9.9 ps), +26.6 ps at SS | yes |
| Clock and data slew, capacitance, fanout | Liberty limits | sign-off electrical 13 of 13 items | yes |
| Clock-pin slew | 60 ps (sign-off's clock bar on this kit, at the typical corner) | 55.0 ps, the largest over the corners, 0 of 43,990 register clock pins over (`make targets`) | yes |
| Port registers against their clock's mean arrival | 5% of the period, 30 ps at least | `sched_clk` 22.0 ps (slow) and 16.4 ps (fast) against 43.5 ps, `fab_clk` 11.6 ps against 40 ps (`make targets`) | yes |
| Transmit beats per 1,000 cycles | at least 1000 | 920 (workload run, with the data mover keeping the fetch credit rule) | no |
| Grants per 1,000 cycles | at least 500 | 460 (workload run), 500 in the single-queue run at its seed, 194 with more queues than table entries (calendar run); with 200 queues that each hold one command of 1 to 40 bytes, 261 grants and 522 beats (single_queue run, bench with assertions live, seed 1) | no |
| Grant to first beat | at most 8 cycles | 4 cycles idle by the pipeline's count; the bench sees only payload to first beat, at most 24 cycles | yes |
| Size | about 82,000 instances, 47 macros | 132,058 standard cells after synthesis, 177,270 in the final layout, 47 macros, `AFT_ENTRIES` = 16 | no |
| SLVT share | at most 28% of cells | 13.1% in the final layout (the flow caps it at 28% after every repair) | yes |
| Utilization | 62% at RTL freeze | outline frozen at 61.6% with growth allowance, core 376.11 x 268.65 um; 65.1% placed and 68.2% final, over the band of 59% to 65% that the floorplan check and `make targets` apply (listed) | no |
| Routing layers | M1 to M7 signal, M8 and M9 power | M2 to M7 signal, M8 and M9 straps; sign-off routing items pass | yes |
| Router DRC | none | 0 markers | yes |
| Static IR drop | at most 3% per rail | VDD 2.09% (14.6 mV), VSS 2.33% (16.3 mV) (sign-off, feed points under the 16 um bump pads, 391 mW), both under the 18.9 mV for which the specification sizes the mesh | yes |
| DRC and LVS of the GDS | no error beyond a stock block's | DRC: no judged marker in the 219 windows drawn of 1,092 (160,797 markers in 16 rules that stock blocks break too); LVS 7 of 7 items | yes |
| Equivalence, RTL to routed netlist | proved | sign-off equiv 6 of 6 and rtl 7 of 7 items (the rtl check's points on random cycles are not a proof); the own chained proof's second step (synthesized to final netlist) is EQUIVALENT, and its first step (RTL to synthesized netlist) ends inconclusive at its 600 s budget (listed) | no |
| RTL assertions | hold in every bench run | 12 of 12 runs, two-state from a random start (`make bench-assert`, in CI); the four-state reset simulation passes on the RTL and the final netlist (`make reset-x`) | yes |
| Correlation, routed against sign-off | 25 ps WNS; 5% and 15% capacitance | WNS within 10.0 ps in every scene, no endpoint met at route fails sign-off; capacitance -1.50% in total, 75.4% of 26,485 nets within 15% (listed) | no |
| Sign-off setup and hold | slack at least 0 in both modes and corners | 36 of 36 items pass | yes |

Bench runs (each sign-off run may hold several tests): workload,
single_queue with max_pdu and registers, exact_order with stale_tags and
fair_order, split_reads with split_flags and order_breach, credit, resets
(two seeds) with mixed, parked_walk with walk_yield, order_count,
blocked_connections, bucket_order and untracked_order pass. One fails and
is listed in `signoff/pending`: calendar (194 grants per 1,000 cycles
against 490). The bench's data mover keeps the fetch credit rule in every
run but the five that need parked queues. Flat timing across levels has
nothing to add, because the block is one flat level.

Sign-off: the run on the layout of 0870424 (`runs/signoff_0870424.rst`,
all but the audit and mutants, 50 minutes at ten cores) passed lock, size,
design, structure, placement, grid, crossings, equiv, rtl, lvs, slack,
corners, macros, power, parasitics, routing, electrical, ir and drc, and
left bench, gatesim, coverage and goals open on the listed calendar run and
workload figures. Mutants and coverage need a passing bench and were not
judged. The constraint and clock audit runs in a run of its own
(`--only sdc,constrained,exceptions,clocks`), because it searches from each
of the 2,443 ports alone. On this layout it was started beside the end of the whole run and had not finished when this was written: its two searches (functional and shift mode at SS) run one thread each, and on the layout of b31ee30 the four checks took 3 h 5 min and passed (sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3, clocks 16 of 16). The command's early run on the
final DEF (`make early-final`) passes sdc, constrained and exceptions in
eight minutes on this layout, and `make targets` measures the clock-pin
slew and the port registers against the clock check's bars in minutes.
`runs/signoff.csv` holds the run's recorded figures.

## RTL freeze

The RTL is frozen at commit db6e63a. From here an RTL change needs a reason
from a report, a review or a failing test. Six have gone in since: the
transmit unit's lane copies for its placed path (ef2b736), the queue
state's link order, a hazard found by reasoning and then by a bench seed
(6a72199), the registers that left the own equivalence proof undecided
(76206c6), and for the placed paths of the CI flow of 5e3f9ab the queue
state's registered query and leave head (60e9dfe), the context store's and
calendar's bank decode (a8b5023) and the transmit unit's landing a cycle
later (b158a1d). Failing bench runs then brought nine more: the parked-list
walk (cb29765, two cycles a queue in 4c0d24d, and its link kept across a
counter read in b31ee30), LAST_PDU only on the last part of a split read
(cb8bc58), the queue state's leave against a walk and against a landing
still on its way (81844d6, 8bd95b4), the table room after a reservation
(72d7a67), the bucket order against the calendar (c429704, af3a147), and
in b31ee30 the staged answer of a refill, the calendar's prefetch order
and the table room at the grant that makes the backlog fit, in c9372fc
the exact `ORDER_COUNT`, and in 556bc64 and 506204d the table's holds
against every backlogged queue outside its entries. None changes a port
or its cycle, but LAST_PDU now follows the response flag. One change of
the protocol at the ports followed a design review of its own: the fetch
credit of 37ce647 and 24d208e, a fourth kind of status word on the
existing `sts_` pins and a rule for the data mover, which mends a port
that stopped while connections without credit held the staging buffer. The outline is frozen
from that commit's netlist after the scan swap (37,921 um2 of macros,
22,064 um2 of cells): the floorplan script's width for 62% utilization with
10% growth, widened until the scheduler core holds its units at 65%
density, gives a core of 376.11 x 268.65 um (995 rows of 6,965 sites,
1.40:1) and a die of 380.43 x 272.97 um, or 103,846 um2, the figure for a
goal on `die_area_um2`. `flow/settings.tcl` holds the rows and sites from
the freeze on.

## Building

Everything is rebuilt from the committed files with make; results go to
`build/`, which may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make test` | the CI test command: script self-tests, `signoff run --only lock,design,bench`, the assertion run, synthesis, and the layout stages through detailed routing |
| `make synth` | technology setup and synthesis, with the cell count |
| `make floorplan place cts route eco eco2 eco3 final gds picture` | the layout stages, each saving its database and DEF in `build/layout/` (three ECO rounds on the routed database) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make checks` | the own checks: scan shift simulation, four-state reset simulation, equivalence, correlation and targets (utilization, SLVT share, size, clock buffers, clock-pin slew and port registers) |
| `make early-final` | the sign-off command's early run on the final DEF, which judges sdc, constrained and exceptions in minutes where a whole run's audit takes about two hours |
| `make bench-assert` | every bench run on the simulator with the RTL's assertions live, two-state from a random start (in CI) |
| `make fit-layer-rc` | the layer RC table fitted to the sign-off extraction of the final layout, to be copied into `flow/layer_rc.csv` |
| `make ir` | the flow's own static drop analysis of the final layout, and the bump feed points |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, netlist, SPEF, SDC of both modes and each corner's Liberty |
| `make model` | the Murphi protocol models (needs the `rumur` package; not run in CI) |
| `make rate-counters` | where the scheduler's cycles go in the workload and calendar runs, over eight bench seeds (a study, not a check; not run in CI) |
| `make signoff` | a clean clone of the committed HEAD built to GDS with the ECO, the whole sign-off run, the early run on the final DEF and the own checks; it fails unless all pass (never in CI) |

Stages rerun only when the content of their inputs changes. Thread counts are
pinned by `THREADS` (4 by default) so that runs repeat exactly.

## Tools

The installed sign-off command `signoff` is a tool that the project needs and is the project's sign-off; only SIGNOFF PASS signs the design off. Misses that may land stand in `signoff/pending`, and rows of the project's own checks have keys without a colon. No row is a fault of the command. Its constraint and clock audit (the sdc, constrained, exceptions and clocks checks) searches from each port alone and takes about two hours on this design, so it runs on its own beside the rest of a whole run. The configuration is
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
