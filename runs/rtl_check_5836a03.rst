RTL check, commit 5836a03
=========================

The sign-off RTL check failed on every run before this one. It reads the
RTL into a generic gate netlist, and for this design that took 34 minutes and
gave a 6.3 GB netlist, whose loading was then stopped by the out-of-memory
killer at 30.5 GB (part run of commit d2dcd81).

Cause
-----

Almost all of that netlist came from two register arrays declared unpacked
and written element by element in loops, which the reader takes as memories
with one port for each loop pass:

.. list-table::
   :header-rows: 1

   * - Array
     - Unit
     - Ports as read
     - Generic cells
   * - ``age_q``, 1,024 x 2 bits
     - queue state
     - 2,048 write, 3,073 read
     - about 11 million (extrapolated from 128, 256 and 512 queues)
   * - ``tri_q``, 16 x 16 bits
     - active-flow table
     - 240 write, 240 read
     - 122,762 of the unit's 163,468

The other 14 unpacked arrays that are written through a clock gate (the
table's entry fields and every scheduling FIFO's store) stayed as abstract
memories after mapping, because their write clocks differ, and the check then
stops on a cell that no Liberty file defines.

Fix
---

Commits 6397e52 and 5836a03 declare these arrays packed. Indexing is
unchanged, and synthesis gives the same netlist line for line apart from the
flop names (checked on the age and triangle arrays). A read of the whole RTL
with the same reader now takes 9.5 s and 240 MB, with no memory left
unmapped. Every bench run gives the figures it gave before.

Result
------

``signoff run signoff/tumbes_txs.toml --only rtl`` with the RTL of 5836a03,
on the final netlist of a layout of commit c53bcbe's RTL (build folder of the
M9 trial in ``ir_grid.rst``):

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 451 s
           fail pending/*: nothing fails under the pending row tumbes_txs:rtl: remove the row
           note: compared only with scan_en = 0

The six items of the check pass, and the pending row was then removed. The
layout that the check read was made from the unpacked RTL, so the check also
matched the renamed flops.
