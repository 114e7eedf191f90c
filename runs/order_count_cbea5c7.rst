Exact order count in flops (cbea5c7, taken back)
================================================

``ORDER_COUNT`` is exact only while at most 16 queues have unstaged
commands, because a queue that finds the pending table full is judged
against its head alone. Commit cbea5c7 made the count exact for every
queue. Each slot got a mark for the first unstaged command of an untracked
queue, and each queue a flag for unstaged commands and one for an early
landing, all in flops in clock-gated words of 16. The breach is decided
when the pending table takes the event, the marked command's landing
passes the mark to its successor, and after an early landing the pending
table's walk finds the next unstaged command.

Bench
-----

On that RTL, with the random phase of the order_count run (107b965), the
bench with assertions live (``tools/bench_assert.py``, all 12 runs) held
every assertion. ``order_count`` passed, ``calendar`` and
``blocked_connections`` gave the same figures as before (224 grants per
1,000 cycles, the port idle for 2,000 cycles), and the other nine passed
with the same cycle counts. Seeds 2 to 30 of ``order_count`` and
``untracked_order`` and a few seeds of four other runs also passed (70
runs). On the RTL of b31ee30 the new phase is short by 41 to 52 breaches
at seeds 1 to 3.

Synthesis and layout
--------------------

The state took 4,159 flops and 192 clock gates, and with its write logic
and its 2,048-way and 1,024-way read selects it added 21,800 cells to the
queue state (21,966 standard cells in all).

.. list-table::
   :header-rows: 1

   * - Figure
     - b31ee30
     - cbea5c7
     - cbea5c7, arrays held in the context array
   * - standard cells after synthesis
     - 119,346
     - 141,312
     - 141,312
   * - queue state cells, flops
     - 24,143, 6,264
     - 45,939, 10,423
     - 45,939, 10,423
   * - placed WNS before repair, after (ps)
     - -3.0, +56.2
     - -66.7, +60.0
     - -208.5, +27.1
   * - after the tree (ps)
     - +9.8
     - +1.6
     - +0.6
   * - global route (ps)
     - -70.0
     - -143.3
     - overflow, stopped (GRT-0116)
   * - detailed route (ps)
     - +34.5
     - -163.7
     - not run
   * - first ECO round
     - +25.1
     - 2,548 router violations left, extraction stopped
     - not run

In the frozen outline the queue state's cells outgrew the queue-state row
(7,400 um2 of cells for 2,704 um2 free). The placer put the new arrays in
the south band east of the row, and the calendar, the active-flow table
and the credit logic moved north (the calendar's centre went from
(149, 32) to (41, 84) um). The routed misses were on the credit unit's
paths from the ``crd_`` registers, spread 180 um along the north edge, and
on three pass-through bits whose buffers ran round the north of the die.
The first ECO round's repair could not be routed clean.

Holding the arrays in the context array's channels, north of the
queue-state row, made it worse. Global routing overflowed on 11% of the
die, up to 476% near (79.8, 237.1) um, with 9,650 nets crossing the strip
west of x = 92 um.

The change was taken back in aff9c2a, and the order_count run stayed a
listed miss until c9372fc, which keeps the same rules with the state in
bits that the context and queue words had free, written through the
context store's link port and the queue-word pipeline. It added 448 cells
and routed (``runs/signoff_c9372fc.rst``).
