Sign-off run on the layout of commit 866308c
============================================

This layout carries the scheduler and queue-state fixes for the grant
order, the bucket order, payload-order breaches, the parked-list walk, the
split-read flags and the order count, and a third routing ECO round. The
flow ran at four threads from synthesis to GDS. The CI dry run of the
commit in a fresh clone passed all 15 steps in 20 minutes and wrote the same
final DEF, byte for byte.

We made three layouts on the way. The first, of the RTL before the bucket
order fix (commit 5eefa4a), passed slack at +24.4 ps and +5.1 ps hold, but
its whole run failed gatesim on gate-level rows of the new bench runs that
were not yet in ``signoff/pending``. The second, with the bucket order fix
(commit bcb7a79), passed every judged check in its whole run, but
``make targets`` then found 13 register clock pins over the 60 ps clock
bar, all on one 13-register leaf of a staging input entry that spanned
90 um (77.5 ps at its far pins). A third ECO round, commit 866308c, gives
such far registers a clock buffer of their own. Once the first two rounds
have routed the detours again, it buffers registers more than 30 um from
the driver of any leaf net that still has a register clock pin over 58 ps.
On this layout it added four buffers.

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
     - -116.0 (TNS -10.0 ns)
     -
     - -128.3 ps in the flow of 2712a1d
   * - placement, after setup repair
     - +41.4
     -
     - +60.5 ps in the flow of 2712a1d
   * - clock tree
     - +2.2
     - +10.0
     -
   * - global route, before repair
     - -38.1
     - +0.3
     - 3,128 edges over adjusted capacity
   * - detailed route
     - +23.0
     - +3.4
     - no router DRC marker
   * - ECO, three rounds
     - +23.0, +23.0, +21.3
     - +7.2, +8.4, +9.4
     - 1,645, 1,052 and 95 cells new or changed; four far-register clock buffers in the third
   * - final
     - +20.8
     - +9.4
     - shift +455.0 ps

``make targets`` on the final layout: 155,882 standard cells, utilization
64.4%, SLVT 12.7%, no clock buffer below x4, clock-pin slew 55.5 ps at the
slow corner with no pin over 60 ps (77.5 ps and 13 pins over without the
third round), and the port registers within 38.9 ps (``sched_clk``, slow;
43.5 ps allowed) and 13.6 ps (``fab_clk``) of their clock's mean arrival.

Sign-off run
------------

The GDS was merged by ``make gds``. The run took every check but the
constraint and clock audit's four checks, which ran apart (below), and
mutants, at eight cores, and took 38 minutes:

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
     - equiv 6 of 6, lvs 7 of 7, routing with no router violation
   * - rtl
     - pass, 7 of 7
     - 17 of 121,963 compare points (the table's new ``roomy_q`` and ``wait_cal_q`` flops among them) rest on 20,000 random cycles, not a proof
   * - slack
     - pass, 36 of 36
     - func/SS setup +32.2 ps, FF hold +8.2 ps
   * - electrical
     - pass, 13 of 13
     -
   * - ir
     - pass on both nets
     - VDD 2.35% (16.4 mV) at a clock buffer, VSS 2.90% (20.3 mV) at an SRAM clock buffer, at 387 mW
   * - drc
     - pass, 3 of 3
     - 219 of 1,092 windows; 159,975 markers in 16 rules that stock blocks break too, not judged
   * - bench, coverage, gatesim, goals
     - open
     - only the listed runs (calendar, parked_walk, order_count, blocked_connections) and workload figures (946 beats, 473 grants)
   * - clocks, sdc, constrained, exceptions
     - run apart, pass
     - see the next section
   * - mutants
     - not run
     - needs every bench run to pass

Slack, worst of each scene (ns):

.. code-block:: text

   func/SS   setup 0.0322  hold 0.0209
   func/TT   setup 0.1436  hold 0.0152
   func/FF   setup 0.1993  hold 0.0082
   shift/SS  setup 0.4553  hold 0.0209
   shift/FF  setup 0.4754  hold 0.0082

The worst setup path now runs in the calendar (``flight_read_q`` to
``sent_low_bucket_q``), one of the registers that the bucket order fix
added. Verdict line:

.. code-block:: text

   SIGNOFF PARTIAL tumbes_txs (not signed off): 19 passed; open: bench, coverage, gatesim, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record; not run: mutants, clocks, sdc, constrained, exceptions

Static drop against the mesh's sizing
-------------------------------------

The specification sizes the mesh for 18.9 mV, 3% of the slow corner's
0.63 V, and sign-off judges 3% of 0.7 V (21 mV). VDD reads 16.4 mV, 2.5 mV
inside the sizing. VSS reads 20.3 mV at ``sram_clock_buffer_0``, among the
staging macros, 1.4 mV over the sizing and 0.7 mV inside sign-off's limit.
The layout of 2712a1d read 19.4 mV on VDD and 16.9 mV on VSS. The worst
point moves between the clock buffers of the staging array from layout to
layout, and no grid change was made for it.

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim``
     - SCAN PASS, 16 chains of 545 to 2,691 flops (38,754), 2,947 shifts; the self-test's swapped list failed, as it must
   * - ``make reset-x``
     - RESET-X PASS on the RTL and on the final netlist
   * - ``make targets``
     - every figure met but the cell count (listed)
   * - ``make correlation``
     - WNS within 11.4 ps (func/SS: +20.8 ps flow, +32.2 ps sign-off), no endpoint met in the flow fails sign-off; capacitance -0.82% in total, 75.4% of 25,224 nets within 15% (listed)
   * - ``make early-final``
     - sdc 21 of 21, constrained 19 of 19 and exceptions 3 of 3 items pass, in 5 minutes
   * - ``make bench-assert``
     - 11 of 11 runs with every assertion holding, in the CI dry run of 866308c

The four-state reset simulation had no earlier recorded run, and the scan
shift simulation had last run on the layout of 68a5110. Both now pass on
the final netlist of this layout.

Not run or not judged: mutants and coverage (they need every bench run to
pass), and the DRC deck on the 873 windows that the run did not draw.

Constraint and clock audit
--------------------------

The audit behind sdc, constrained, exceptions and clocks ran on the same
layout in a run of its own, with patience = 12, at four cores:

.. code-block:: text

   signoff run signoff/tumbes_txs.toml --only sdc,constrained,exceptions,clocks -j 4

It searched from each of the 2,443 ports in two passes for each mode, both
modes side by side, and ended after 1 h 44 min (6,256 s). The first pass
of func took 48 minutes, at about 34 ports a minute at first and faster
towards its end. Earlier records gave it about eight hours a mode from 416
ports in 43 minutes on the layout of 5e3f9ab, and a run on the layout of
5eefa4a in this round was stopped after 42 minutes to free memory. Every
item passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Items
     - Note
   * - sdc
     - 21 of 21
     - both modes at three corners; the periods meet the design's targets
   * - constrained
     - 19 of 19
     - no unconstrained endpoint, input or output; ``fab_rst_n`` and ``sched_rst_n`` timed by ``set_max_delay`` alone
   * - exceptions
     - 3 of 3
     - 5 exceptions, each with a reason, each matching a path
   * - clocks
     - 16 of 16
     - clock-pin slew 42.3 ps at TT (60 allowed); ``sched_clk`` port registers within 36.9 ps of the mean at SS (43.5 allowed), ``fab_clk`` within 15.5 ps (40 allowed)

The run's verdict was SIGNOFF FAIL only on the four pending rows of these
checks, under which nothing failed, and the rows were removed.
