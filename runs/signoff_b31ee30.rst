Sign-off run on the layout of commit b31ee30
============================================

This layout carries four scheduler mends (commit b31ee30). The list engine
keeps the link of a parked-list walk when a counter read or an urgent carry
takes it between two pops. A refill or entry-builder read counts as late
only for its own slot's landing, not for any landing on its way. The
calendar's prefetch offers the entry in the lowest bucket rather than the
oldest, and counts every pop still being built. The active-flow table
counts a winner granted without a known second command as room in that
update. The flow ran at four threads from synthesis to GDS. The bench run
list of commit 0aa6d8d, in which ``parked_walk`` and ``walk_yield`` share
a run, changes no netlist, and the flow rebuilt the same final DEF with it.
The CI dry run of 65884dd in a fresh clone with an empty home passed 15 of
15 steps in 31 minutes (beside the audit below) and wrote the same routed
and final DEF, byte for byte.

A first whole run with 13 bench runs failed the design check ("13 runs (at
most 12)") and was stopped after 12 minutes; 0aa6d8d put the two walk
tests into one run.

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
     - -3.0 (TNS -3.9 ps)
     -
     - -44.6 ps in the flow of 0764972
   * - placement, after setup repair
     - +56.2
     -
     - +44.5 ps in the flow of 0764972
   * - clock tree
     - +9.8
     - +10.0
     -
   * - global route, before repair
     - -70.0
     - +1.4
     - 6,284 gcell edges over adjusted capacity, all with free tracks
   * - detailed route
     - +34.5
     - +0.9
     - no router DRC marker (-1.1 ps in the flow of 0764972)
   * - ECO, three rounds
     - +25.1, +20.9, +19.4
     - +1.0, +6.4, +6.2
     - 2,655, 950 and 360 cells new or changed
   * - final
     - +19.1
     - +6.2
     - shift +450.1 ps

The worst final path ends at the queue state's ``ev_queue_q[1][9]``. The
calendar's new paths (the lowest prefetched bucket and the lowest pop under
way) are not among the worst; the pops' lowest bucket is registered for
that reason, since synthesis first put a path from V through the calendar's
bucket compares at 12 ps from its estimate of the clock.

``make targets`` on the final layout: 154,895 standard cells, utilization
64.5%, SLVT 12.2%, clock-pin slew 55.6 ps with no pin over 60 ps, and the
port registers within 28.8 ps (``sched_clk``, slow; 43.5 ps allowed) and
13.6 ps (``fab_clk``) of their clock's mean arrival.

Sign-off run
------------

The GDS was merged by ``make gds``. The run took every check but the
constraint and clock audit's four checks, which ran apart (below), and
mutants, at eight cores, and took 56 minutes:

.. code-block:: text

   signoff run signoff/tumbes_txs.toml --record -j 8 --only lock,design,bench,coverage,gatesim,size,
     equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,
     corners,parasitics,slack,electrical,rebuilt,levels,goals,faults,record

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict
     - Note
   * - lock, size, design, structure, placement, grid, crossings, equiv, lvs, parasitics, corners, macros, power, routing
     - pass
     - design 14 of 14 with 12 bench runs, equiv 6 of 6, lvs 7 of 7
   * - rtl
     - pass, 7 of 7
     - 32 of 123,091 compare points (``roomy_q``, ``wait_cal_q[0]`` and ``ls_entry_q[86]`` of the table among them) rest on 20,000 random cycles, not a proof
   * - slack
     - pass, 36 of 36
     - func/SS setup +26.6 ps, FF hold +4.1 ps
   * - electrical
     - pass, 13 of 13
     -
   * - ir
     - pass on both nets
     - VDD 2.07% (14.5 mV) at ``sram_clock_buffer_22``, VSS 2.07% (14.5 mV) at ``sram_clock_buffer_0``, at 386 mW
   * - drc
     - pass, 3 of 3
     - 219 of 1,092 windows; 154,772 markers in 16 rules that stock blocks break too, not judged
   * - bench, coverage, gatesim, goals
     - open
     - only the listed runs (calendar, order_count, blocked_connections) and workload figures (946 beats, 473 grants); walk_yield, untracked_order and bucket_order pass on the RTL and both netlists
   * - clocks, sdc, constrained, exceptions
     - run apart
     - see the last section
   * - mutants
     - not run
     - needs every bench run to pass

Slack, worst of each scene (ns):

.. code-block:: text

   func/SS   setup 0.0266  hold 0.0282
   func/TT   setup 0.1445  hold 0.0120
   func/FF   setup 0.2065  hold 0.0041
   shift/SS  setup 0.4509  hold 0.0282
   shift/FF  setup 0.4738  hold 0.0041

Verdict line:

.. code-block:: text

   SIGNOFF PARTIAL tumbes_txs (not signed off): 19 passed; open: bench, coverage, gatesim, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record; not run: mutants, clocks, sdc, constrained, exceptions

The FF hold margin fell from +7.4 ps (layout of 0764972) to +4.1 ps, where
the router read +6.2 ps; the ECO rounds keep 6 ps. The bench runs took 63 s
in all, over the 40 s after which the command warns that gatesim and
mutants are slow; ``walk_yield`` takes about 9 s of them.

Bench figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (layout of 0764972)
     - After
   * - calendar run, grants per 1,000 cycles
     - 183
     - 224
   * - workload, beats and grants per 1,000 cycles
     - 946, 473
     - 946, 473
   * - single_queue, 200 queues of one small command each (seed 1)
     - 260 grants, 521 beats (bench of fbd071c)
     - 263 grants, 527 beats
   * - single_queue seeds 1 to 60 under 500 grants
     - 31, 32, 33, 40, 59
     - 31, 32, 33, 40, 59 (495 or 496)
   * - walk_yield, cases failed of 61
     - 43 (RTL of b617722)
     - 0
   * - untracked_order, seeds failed of 6
     - 6 (RTL of b617722)
     - 0 (and seeds 7 to 30)
   * - bucket_order prefetch phase, cases failed of 7
     - 5 on the one-bucket rule (RTL of b617722)
     - 0

The calendar, single_queue and untracked_order figures after the change
come from this run and from Verilator runs of the same bench and RTL; the
before figures of the new tests come from the simulator runs of the RTL of
b617722 made when the tests were written. ``ORDER_COUNT`` still reads 13
where the order_count run counts 14, and ``tx_`` still idles in the
blocked_connections run.

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim``
     - SCAN PASS, 16 chains, 39,130 flops, 2,974 shifts
   * - ``make reset-x``
     - RESET-X PASS on the RTL and on the final netlist
   * - ``make targets``
     - every figure met but the cell count (listed)
   * - ``make correlation``
     - WNS within 7.5 ps (func/SS: +19.1 ps flow, +26.6 ps sign-off), no endpoint met in the flow fails sign-off; capacitance -0.71% in total, 74.6% of 24,362 nets within 15% (listed)
   * - ``make early-final``
     - sdc 21 of 21, constrained 19 of 19 and exceptions 3 of 3 items pass, in 8.5 minutes beside the audit and the CI dry run
   * - ``make bench-assert``
     - 12 of 12 runs with every assertion holding, on this RTL (in the CI dry run of 65884dd)
   * - ``make route-gate``
     - PASS, routed stage +34.5 ps, no router DRC marker

Not run or not judged: mutants and coverage (they need every bench run to
pass), the DRC deck on the 873 windows that the run did not draw, and the
80-entry build, on which the issue's cases were also seen.

Constraint and clock audit
--------------------------

The audit behind sdc, constrained, exceptions and clocks ran on the same
layout in a run of its own, at four cores, from the end of the whole run:

.. code-block:: text

   signoff run signoff/tumbes_txs.toml --only sdc,constrained,exceptions,clocks -j 4

A first run was stopped at the landing of 7672646 with no verdict, after
2 h 12 min in which it had judged 633 of the 2,443 ports in the
functional mode and 442 in the shift mode, while the CI dry run, the own
checks and the early run shared the machine. The run was made again from
the start on the same layout, from 7672646, and ended after 3 h 5 min
(11,094 s), with the exact order count's trial flows, a bench run and a CI
dry run beside it for most of that time. All four checks passed:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 11088 s
   PASS  clocks       16 of 16 items passed, 11091 s
   PASS  constrained  19 of 19 items passed, 11092 s
           note: timed by set_max_delay alone, with no port budget: fab_rst_n, sched_rst_n
   PASS  sdc          21 of 21 items passed, 11094 s
   figures: timed_endpoints=2.0991e+05 exceptions=5 excepted_endpoints=8 max_delays_ns=4.305

The clock check read a clock-pin slew of 40.9 ps at TT against 60, with no
pin over, and port registers within 27.3 ps of the mean arrival for
``sched_clk`` (SS, against 43.5) and 14.7 ps for ``fab_clk`` (against 40).
