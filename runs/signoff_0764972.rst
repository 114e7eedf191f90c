Sign-off run on the layout of commit 0764972
============================================

This layout carries the parked-list walk of two cycles a queue (commit
4c0d24d: the queue state answers a parked-list pop from the second stage of
its queue-word pipeline, and the entry builder has four slots), and a
clock-tree and ECO change (commit 0764972) that the sign-off run of the
layout before it asked for. The flow ran at four threads from synthesis to
GDS. The CI dry run of 0764972 in a fresh clone wrote the same final DEF,
byte for byte, and failed one step of 15, the routed-stage gate, on the
routed stage's -1.1 ps, which the first ECO round mends; with that miss
listed (``route_setup``), the CI dry run of b7238cc passed 15 of 15 steps
in 23 minutes and again wrote the same final DEF.

Two layouts were made. The first, of 4c0d24d, passed every judged check of
its whole run but the static drop: VDD read 3.28% (23 mV, over the 3%
limit) at ``clkbuf_leaf_17_sched_clk``, a BUFx24 leaf buffer in the channel
between staging macros at (291, 152), beside ``sram_clock_buffer_12`` and
``_13``. Each staging macro had its own clock buffer, a copy of its leaf's
master (BUFx24), placed at that leaf, so two or three x24 buffers stood
side by side on short rows between macros. That run also read hold at FF
+1.8 ps on pass-through input paths where the router read +6.4 ps. Commit
0764972 makes each staging macro's clock buffer a BUFx6f, which drives one
clock pin, and lets the routing ECO rounds keep 6 ps of hold in place of
3 ps.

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
     - -44.6 (TNS -2.2 ns)
     -
     - -116.0 ps in the flow of 866308c
   * - placement, after setup repair
     - +44.5
     -
     - +41.4 ps in the flow of 866308c
   * - clock tree
     - +4.9
     - +10.0
     -
   * - global route, before repair
     - -65.0
     - -4.9
     - 4,998 gcell edges over adjusted capacity, all with free tracks
   * - detailed route
     - -1.1 (TNS -1.1 ps)
     - +0.8
     - no router DRC marker; the one path below zero runs into the
       active-flow table's ``ls_entry_q[112]`` through six buffers of the
       routing stage's hold repair (listed as ``route_setup``)
   * - ECO, three rounds
     - +1.6, +6.4, +6.8
     - +5.4, +8.1, +8.1
     - 2,126, 314 and 165 cells new or changed; no far-register clock buffer was needed
   * - final
     - +6.6
     - +8.2
     - shift +453.4 ps

The worst final path runs in the active-flow table, from ``valid_q[3]`` to
``ls_entry_q[60]``. On the layout of 4c0d24d it ran from the entry builder's
slot states to a context-store address pin (+4.5 ps), since the builder's
four slots lengthen the choice of the next context read.

``make targets`` on the final layout: 157,371 standard cells, utilization
64.6%, SLVT 11.5%, no clock buffer below x4, clock-pin slew 51.4 ps with no
pin over 60 ps, and the port registers within 26.6 ps (``sched_clk``, slow;
43.5 ps allowed) and 11.0 ps (``fab_clk``) of their clock's mean arrival.

Sign-off run
------------

The GDS was merged by ``make gds``. The run took every check but the
constraint and clock audit's four checks, which ran apart (below), and
mutants, at eight cores, and took 43 minutes:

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
     - 17 of 123,016 compare points (``roomy_q`` and ``wait_cal_q`` of the table among them) rest on 20,000 random cycles, not a proof
   * - slack
     - pass, 36 of 36
     - func/SS setup +19.3 ps, FF hold +7.4 ps
   * - electrical
     - pass, 13 of 13
     -
   * - ir
     - pass on both nets
     - VDD 2.60% (18.2 mV) at the same leaf buffer, VSS 2.21% (15.4 mV), at 384 mW
   * - drc
     - pass, 3 of 3
     - 219 of 1,092 windows; 160,920 markers in 16 rules that stock blocks break too, not judged
   * - bench, coverage, gatesim, goals
     - open
     - only the listed runs (calendar, order_count, blocked_connections) and workload figures (946 beats, 473 grants); parked_walk passes on the RTL and both netlists
   * - clocks, sdc, constrained, exceptions
     - run apart
     - see the last section
   * - mutants
     - not run
     - needs every bench run to pass

Slack, worst of each scene (ns):

.. code-block:: text

   func/SS   setup 0.0193  hold 0.0270
   func/TT   setup 0.1743  hold 0.0162
   func/FF   setup 0.2339  hold 0.0074
   shift/SS  setup 0.4536  hold 0.0270
   shift/FF  setup 0.4728  hold 0.0074

Verdict line:

.. code-block:: text

   SIGNOFF PARTIAL tumbes_txs (not signed off): 19 passed; open: bench, coverage, gatesim, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record; not run: mutants, clocks, sdc, constrained, exceptions

The whole run of the layout of 4c0d24d, for comparison: SIGNOFF FAIL, 18
passed, failed ir (VDD 3.28%, VSS 1.94%), slack +10.6 ps func/SS and
+1.8 ps FF hold.

The calendar run now gives 183 grants per 1,000 cycles (198 on the layout of
866308c). Over bench seeds 1 to 4 the two-slot and four-slot builders gave
198, 187, 181, 190 and 183, 183, 191, 184, and the workload run 473, 471,
472, 482 and 473, 469, 472, 483 grants, in RTL simulations of the two
builds; both stay listed.

Parked-list walk
----------------

The parked_walk run passes on the RTL and on both netlists. Its printed
figure ("eligible in the answer 57 cycles after the return" for 14 queues)
counts to the arrival of the answer of the first ``BALANCE`` read that
shows bit 16; reads are taken about every 12 cycles, and the run judges
that a read taken one cycle after its limit of 2n + 16 shows the bit. An
instrumented copy of the RTL (a print added to the credit unit, not
committed) gave the cycles from the credit return at the credit unit to
the connection's eligibility: 15, 17, 21, 29 and 41 for 1, 2, 4, 8 and 14
parked queues, or 13 + 2n; with two builder slots 15, 17, 22, 32 and 47.
A copy with 80 table entries and 60 parked queues gave 133 cycles (limit
136), 162 with two builder slots, and the issue's figure before any change
was 442.

Static drop against the mesh's sizing
-------------------------------------

The specification sizes the mesh for 18.9 mV, 3% of the slow corner's
0.63 V, and sign-off judges 3% of 0.7 V (21 mV). VDD reads 18.2 mV, 0.7 mV
inside the sizing, at the leaf buffer that was worst before the change
(now beside two BUFx6f in place of two BUFx24). VSS reads 15.4 mV at (196, 151), beside
``sram_clock_buffer_8``. The flow's own analysis (``make
ir``) of the layout of 4c0d24d read 3.71% on VDD and 3.38% on VSS at the
same place; it was not rerun on this layout.

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim``
     - SCAN PASS, 16 chains, 39,105 flops, 2,972 shifts; the self-test's swapped list failed, as it must
   * - ``make reset-x``
     - RESET-X PASS on the RTL and on the final netlist
   * - ``make targets``
     - every figure met but the cell count (listed)
   * - ``make correlation``
     - WNS within 12.7 ps (func/SS: +6.6 ps flow, +19.3 ps sign-off), no endpoint met in the flow fails sign-off; capacitance -0.99% in total, 75.6% of 24,978 nets within 15% (listed)
   * - ``make early-final``
     - sdc 21 of 21, constrained 19 of 19 and exceptions 3 of 3 items pass, in 6 minutes
   * - ``make bench-assert``
     - 11 of 11 runs with every assertion holding, on the RTL of 4c0d24d, which this layout keeps
   * - ``make route-gate``
     - open on the listed routed-stage setup miss (-1.1 ps), no router DRC marker

Not run or not judged: mutants and coverage (they need every bench run to
pass), and the DRC deck on the 873 windows that the run did not draw.

Constraint and clock audit
--------------------------

The audit behind sdc, constrained, exceptions and clocks ran on the same
layout in a run of its own, at four cores:

.. code-block:: text

   signoff run signoff/tumbes_txs.toml --only sdc,constrained,exceptions,clocks -j 4

Both modes ran side by side and the run ended after 1 h 56 min (6,960 s).
Every item passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Items
     - Note
   * - sdc
     - 21 of 21
     - both modes at three corners
   * - constrained
     - 19 of 19
     - no unconstrained endpoint, input or output; ``fab_rst_n`` and ``sched_rst_n`` timed by ``set_max_delay`` alone
   * - exceptions
     - 3 of 3
     - 5 exceptions, matching 8 endpoints
   * - clocks
     - 16 of 16
     - clock-pin slew 39.9 ps at TT (60 allowed); ``sched_clk`` port registers within 27.6 ps of the mean at SS (43.5 allowed), ``fab_clk`` within 13.2 ps (40 allowed)

Verdict line:

.. code-block:: text

   SIGNOFF PARTIAL tumbes_txs (not signed off): 4 passed; not run: (every other check)

With the whole run above, every check of the sign-off command but mutants
has run on this layout, and only bench, coverage, gatesim and goals stand
open, on listed rows.
