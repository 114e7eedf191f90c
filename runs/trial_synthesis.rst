Trial synthesis and the table size
==================================

The first synthesis of the whole RTL, with the active-flow table at its
planned 64 entries, gave 238,120 instances and 52,841 flops, almost three
times the planned 82,000 instances and over the 110,000 cells that one
sign-off run fits on this machine. The cell count script reported it by
unit:

.. code-block:: text

   unit                            cells    flops
   u_active_flow_table             84753    14939
   u_staging                       44477    13669
   u_credit                        42925     8029
   u_queue_state                   23858     5009
   u_transmit                      14831     5967

The table grows with the square of its entries through the order matrix,
so ``AFT_ENTRIES`` went to 16, the bottom of its accepted range, which gave
176,987 instances (commit 9c52567). The rest came from logic replicated for
each of 256 connections or 2,048 slots: a comparator and adder for every
connection's balance in the credit unit, per-slot set and clear logic for
the staged flags, and a FIFO of free staging units. Rewriting these with
shared read and write lanes (commits fb80b0c to ff0b99c) brought the
design to 128,587 instances at 16 entries:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
   * - u_credit
     - 42,995
     - 26,380
   * - u_staging
     - 45,008
     - 25,252
   * - u_transmit
     - 14,770
     - 8,701
   * - u_context_store
     - 9,825
     - 8,284

This is still 157% of the planned size and over the machine's limit for
one sign-off run. It stands in ``signoff/pending`` under ``cell_count``.
The queue state (23,009 cells) and the table (19,767) are the next
candidates.
