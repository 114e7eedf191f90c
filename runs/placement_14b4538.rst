Placed timing: layer RC, RTL paths and placement repair
========================================================

The aim is a slow-corner setup WNS on ``sched_clk`` no worse than -43 ps
(5% of the 869.5 ps period) at placement, with scan flops, clock gates, 5%
OCV and the 26 ps uncertainty in, and ideal clocks. The CI flow of 5e3f9ab
placed at -303.4 ps (TNS -47.8 ns, 480 endpoints worse than -43 ps) after
repair_design and before any timing repair. Three changes brought it in.

Layer RC. The estimates still used the platform's layer RC, which reads
8.04% more global-route capacitance than the sign-off extraction and up to
55% more resistance on M2 (``layer_rc_fit.rst``). With the table fitted to
this block's extraction (commit 2ebcd7e) and the RTL unchanged, the CI flow
of 09e6e0e placed at -144.9 ps, TNS -0.8 ns, and only 14 endpoints, all from
the context store's read data into the transmit unit's landing registers,
were worse than -43 ps. The same flow met timing at every later stage (tree
+2.7 ps, route +4.3 ps and hold +6.7 ps, final +6.5 ps and +4.9 ps).

RTL. Four units were reworked side by side, each against the placement of
5e3f9ab with the platform's RC, each keeping its ports, their cycles and the
bench's figures.

.. list-table::
   :header-rows: 1

   * - Unit and commit
     - Change
     - Worst placed path of the unit, before and after (ps)
   * - queue state, 60e9dfe
     - staged-flag query slot and leave-queue head from registers, P2's
       age and pending lookups in P1, unit slot from its own register
     - -303.4 to -0.7 (start in the unit)
   * - context store and calendar, a8b5023
     - requests decoded to their bank before the macro select, write-back
       and retry registered a cycle ahead, calendar asks from flops
     - -169.7 to -58.5 (into the macros), -118.0 to -19.9 (from the
       calendar)
   * - transmit, b158a1d
     - no logic on the context word in its landing cycle, one-hot load
       pointers, read request through one gate
     - -229.4 to +31.7
   * - active-flow table and credit
     - late finish-tag write, free-count sums, one-hot balance reads
     - -79.5 to -19.3; not taken, because with the fitted RC these paths
       were at -21 ps already and the free-count rewrite rests on three
       invariants of which only one is asserted

Every change ran the bench with the same figures (calendar 177, workload
947 and 474). The placer's result moved by 60 to 100 ps between netlists
that differ only in names, so the figures of single placements are samples.
With the fitted RC, the queue-state change alone placed at -279.6 ps (the
transmit landing path), with the context store and calendar at -81.5 ps,
and with all three at -100.0 ps. Of the last placement's 385 failing
endpoints the worst start at flops of drive x1 that drive 7 to 13 loads
with slews of 170 to 230 ps (for example ``hold_slot_q`` into bank 7's
address, 288 ps in its first two cells). Synthesis sized them on its own
estimates, and repair_design fixes only slew and capacitance limits.

Placement repair. The place stage now runs repair_timing for setup with
ideal clocks after detailed placement (commit 14b4538), as a placement
optimization does, and keeps the timing before it in
``place_unrepaired_timing.rpt``. In 33 s it resized 10,571 cells and added
2,682 buffers, and the placed WNS went from -100.0 to +61.9 ps.

.. list-table:: CI dry runs in fresh clones, four threads (ps; TNS in ns)
   :header-rows: 1

   * - Commit
     - Placed before repair
     - Placed
     - Tree
     - Route setup / hold
     - Final setup / hold
     - Cells after synthesis
   * - 5e3f9ab (platform RC)
     - -303.4 / -47.8
     - (no repair)
     - -155.2
     - +15.0 / -11.6
     - +15.4 / +9.8
     - 113,294
   * - 09e6e0e (fitted RC)
     - -144.9 / -0.8
     - (no repair)
     - +2.7
     - +4.3 / +6.7
     - +6.5 / +4.9
     - 113,294
   * - 14b4538 (RTL and placement repair)
     - -100.0 / -10.7
     - +61.9 / 0
     - +1.2
     - +24.8 / +5.5
     - +24.7 / +9.2
     - 114,512
   * - 4b21bbc (15-entry link buffer)
     - -77.4 / -6.8
     - +56.5 / 0
     - +10.1
     - -5.1 / -15.0
     - see below
     - 115,249

The CI run of 14b4538 passed all 15 steps in 36.7 minutes. The trial of
4b21bbc gave the queue state's link buffer 15 entries in place of 11. The
single_queue run then reached 500 grants per 1,000 cycles at 59 of 60 bench
seeds (55 with 11 entries), but that flow routed with a setup and a hold
miss, and the change was taken back (ce666a1) so that the landed flow is
the one of 14b4538.

What is still open. Before placement repair the design does not hold the
-43 ps aim: the round's RTL placed at -100.0 ps, and at -77.4 ps with the
link-buffer trial, with the transmit landing registers, the context store's
bank addresses and the table's leave tags in turn as the worst group. After
placement repair the aim is met with +56 to +62 ps to spare.

The CI flow of 14b4538
----------------------

All 15 CI steps passed in a fresh clone in 36.7 minutes at four threads,
with the sign-off bench open only on the listed calendar run and the new
assertion run holding every assertion in 12 of 12 bench runs. The final
stage reads (router estimates, fitted RC):

.. code-block:: text

   final timing, ps
   scene       setup slack      setup TNS   hold slack       hold TNS
   slow               24.7            0.0         28.5            0.0
   fast              218.8            0.0          9.2            0.0
   shift_slow        420.6            0.0         28.5            0.0
   shift_fast        459.5            0.0          9.2            0.0

``fab_clk`` setup is +105.3 ps. Detailed routing left 0 router DRC markers,
global routing 7,509 gcell edges over adjusted capacity, all with free
tracks, and the final utilization is 64%. The two ECO rounds had nothing to
repair, since the route stage met setup and hold. The trial of 4b21bbc
ended its final stage at +5.7 ps and +9.2 ps, with its route gate failed.
