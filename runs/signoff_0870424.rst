Layout and sign-off run of commit 0870424
=========================================

This layout carries two changes. The active-flow table now holds its
entries against every backlogged queue outside its entries that has
joined the grant order: the queue in its load register when it comes from
the calendar or resumes after a leave (556bc64, 506204d), the queues on
their way to the calendar at or above their bucket while the table has
room, and the queues that left with a known successor. And the block
announces fetch credit to the data mover as status words of kind 4, out
of the credit that it holds above 289 beats (37ce647, 24d208e), so that
connections without credit can no longer hold the staging buffer and stop
the port. Synthesis gives 132,058 standard cells, 12,264 more than
c9372fc, nearly all of them the fetch credit rows and their announcer.
The flow ran at four threads from synthesis to GDS.

Flow
----

Router estimates, slow corner SS with 5% OCV for setup and FF for hold
(``runs/margins.rst`` has every stage):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``sched_clk`` setup (ps)
     - Hold, fast (ps)
     - Note
   * - placement, before timing repair
     - -198.5 (TNS -12.7 ns)
     -
     - -109.6 ps in the flow of c9372fc
   * - placement, after setup repair
     - +43.6
     -
     - 65.1% of the core, over the 65% of the floorplan check (listed)
   * - clock tree
     - +4.9
     - +10.0
     -
   * - global route, before repair
     - -44.1
     - -3.4
     - 2,276 gcell edges over adjusted capacity, all with free tracks
   * - detailed route
     - +16.1
     - +8.8
     - no router DRC marker
   * - ECO, three rounds
     - +8.9, +5.2, +4.9
     - +0.9, +8.9, +8.9
     - 3,834, 1,261 and 86 cells new or changed
   * - final
     - +4.9
     - +8.9
     - ``fab_clk`` +89.2 ps, shift +458.6 ps

Two earlier layouts of the change did not go this way. The first form of
the fetch credit (a release always won the announcer's lane) routed and
ended at +1.7 ps, but a trial sign-off run of it failed the electrical
check on one port: the ECO rounds' repair had left ``pay_tvalid`` driving
gates directly. 8238faa buffers bare inputs after the routed stages'
repairs too. Its RTL also starved announcements under steady releases,
which the bench caught. The second form, which held a losing result for a
cycle, placed the same way but went through global routing at -247.9 ps
(TNS -355.7 ns) and was still at -150.3 ps after the route stage's
repair, with the pass-through paths detouring through a crowded north end
of the scheduler core, so that run was stopped. A routability-driven
placement changed nothing there (the placer left the same placement).
With the lane queue of 24d208e and the table-hold change of 506204d, the
layout above routed at +16.1 ps. A trial with the fetch credit rows as
enable flops in place of gated ones was stopped after its tree stage once
this layout had routed, and was not judged.

``make targets`` on the final layout: 177,270 standard cells, 68.2% of the
core (59% to 65% is the band, listed), SLVT 13.1%, clock-pin slew 55.0 ps
with no pin over 60 ps, and the port registers within 22.0 ps
(``sched_clk``, slow; 43.5 ps allowed) and 11.6 ps (``fab_clk``) of their
clock's mean arrival. ``make route-gate`` passes.

Bench
-----

The bench with the RTL's assertions live (``tools/bench_assert.py``,
two-state from a random start) held every assertion in all 12 runs, and
every run passes but calendar (194 grants per 1,000 cycles, listed).
``bucket_order`` passes on the 80-entry build too. Its held rounds fail on
the RTL of 267ce9b at both sizes (kinds c and a) and, with the directed
kinds d and e, at 16 entries. The workload gives 920 beats and 460 grants
per 1,000 cycles, against 946 and 473 before: the first table-hold mend
took it to 842 with a data mover that sends at acceptance, because the
wait while the table has room held against every queue resuming after a
leave, and 506204d took those queues out of that wait. The first fetch
credit forms gave 744 and 801 with the rule kept. In
``blocked_connections`` connections 0 to 2 send 971 beats per 1,000
cycles with connections 7 and 9 blocked and 1,000 with 7, 9, 11 and 13
blocked, and the run fails at bench seeds 2 and 4 on the bench's own
500-cycle bound for a word of fetch credit (listed in the testbench
notes).

Sign-off run
------------

The GDS was merged by ``make gds``. The run took every check but the
constraint and clock audit's four checks and mutants, at ten cores:

.. code-block:: text

   signoff run signoff/tumbes_txs.toml --record -j 10 --only lock,design,bench,coverage,gatesim,size,
     equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,
     corners,parasitics,slack,electrical,rebuilt,levels,goals,faults,record

It took 50 minutes (19.6 GB at its largest process) and ended SIGNOFF
PARTIAL, with 19 checks passed, bench, coverage, gatesim and goals open on
listed rows and nothing failed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1692 s
   PASS  electrical   13 of 13 items passed, 1681 s
   PASS  lvs          7 of 7 items passed, 828 s
   PASS  rtl          7 of 7 items passed, 1130 s
           note: not a full proof: 17 of 137530 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 2284 s
   PASS  drc          3 of 3 items passed, 2606 s
           note: 160797 markers lie in 16 rules that stock blocks break too, and are not judged
   OPEN  bench        15 of 16 items passed, 136 s
   OPEN  gatesim      22 of 24 items passed, 2146 s
   figures: bench_tx_beats_per_kcycle=920 bench_grants_per_kcycle=460 synth_cells=1.3206e+05
     cell_area_um2=30539 wire_length_um=2.1648e+06 power_mw=390.75

Static drop: VDD 2.09% (14.6 mV, at a hold buffer) and VSS 2.33%
(16.3 mV, at the first staging macro's clock buffer), 391 mW on the
workload run at TT. The calendar run fails on the RTL and both netlists
with the same figure (listed), and every other run passes on all three.
blocked_connections, which failed in every earlier sign-off run, passes.

Slack, worst of each group (ns), from the run's timing reports:

.. code-block:: text

   func SS setup   sched_clk 0.0149   fab_clk 0.0858   reset bound 0.4585
   func SS hold    sched_clk 0.0266   fab_clk 0.0305
   func FF hold    sched_clk 0.0099   fab_clk 0.0087
   shift SS setup  sched_clk 4.9794   fab_clk 5.2870

A trial run of the first fetch credit layout, without bench and the audit,
had failed electrical on the bare ``pay_tvalid``; this run passes it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim``
     - SCAN PASS, 16 chains, 43,943 flops, 3,317 shifts
   * - ``make reset-x``
     - RESET-X PASS on the RTL and on the final netlist
   * - ``make targets``
     - all met but the cell count and the utilization (listed)
   * - ``make check-floorplan``
     - all rules pass but the placed utilization, 0.651 against 0.65 (listed)
   * - ``make route-gate``
     - PASS, routed stage +16.1 ps, no router DRC marker
   * - ``make equiv``
     - the second step (synthesized against final netlist, strict) is
       EQUIVALENT; the first step (RTL against synthesized netlist) ends
       INCONCLUSIVE, exit 2, at its 600 s budget (listed)
   * - ``make correlation``
     - WNS within 10.0 ps in every scene (func/SS +4.9 ps flow, +14.9 ps
       sign-off), no endpoint met in the flow fails sign-off; capacitance
       -1.50% in total, 75.4% of 26,485 nets within 15% (listed)
   * - ``make early-final``
     - sdc 21 of 21, constrained 19 of 19 and exceptions 3 of 3 items pass, in
       eight minutes beside the sign-off run
   * - ``make early`` on the placed DEF (the CI step)
     - sdc, constrained and exceptions pass

Constraint and clock audit
--------------------------

The audit behind sdc, constrained, exceptions and clocks was started on
this layout in a run of its own at 19:22, beside the end of the whole run:

.. code-block:: text

   signoff run signoff/tumbes_txs.toml -j 8 --only sdc,constrained,exceptions,clocks

A first start beside the whole run's RTL and slack checks was stopped
after six minutes, when the machine's free memory fell to 3 GB. Its two
searches, one for each mode at SS, run one thread each whatever ``-j``
says. At 20:22, 42 minutes into the searches, it had judged 417 of the
2,443 ports in the functional mode and 380 in the shift mode, about ten a
minute, so it would have needed about three and a half more hours. It had
not finished when this record was written and gives no verdict here. Its stand-ins on this layout pass: ``make
early-final`` (sdc, constrained, exceptions) and ``make targets`` (the
clock check's bars for clock-pin slew and port registers).

The CI dry run of 383078a in a fresh clone with an empty home passed 15 of
15 steps in 2,137 s, and its final DEF is byte for byte the one that the
layout picture and this sign-off run were made from. Its equivalence step
stood open on the listed first step of the proof.

Not run or not judged: mutants and coverage (they need every bench run to
pass), the DRC deck on the 873 windows that the run did not draw, and the
audit's verdict (above). No script or patch of an earlier ECO or metal
change is left outside the flow: the three ECO rounds are stages of the
flow and ran on this layout.
