Sign-off part run on the 2.9 um grid trial
==========================================

The trial layout with 2.9 um M9 straps (RTL of c53bcbe, straps of commit
e9ed2c6, see ``ir_grid.rst``) was judged by one ``signoff run`` with
``--only`` and every check but lock, design, bench, coverage, mutants,
gatesim, drc and the project checks, at three jobs, beside the CI dry run
and other layout runs. The configuration was that of commit 5836a03, whose
RTL has the packed arrays of the RTL check record, so rtl compared the
packed RTL with a netlist of the unpacked one.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and notes
   * - size, structure, placement, grid, crossings, lvs, macros, power,
       electrical, parasitics, corners, routing
     - pass
     - every item
   * - equiv
     - pass, 6 of 6
     - 1,072 s
   * - rtl
     - open
     - the run of this configuration stopped on 14 memories left unmapped
       (``$mem_v2``); a second run with every such array packed passed 6 of
       6 items in 451 s (``rtl_check_5836a03.rst``)
   * - slack
     - pass, 36 of 36
     - only the pending row for setup func/SS failed, because nothing fails
       under it any more
   * - ir
     - open, 1 of 2
     - VDD passes; VSS 3.38% (23.6 mV at rebuffer4482, x = 7.5, y = 259.7
       um) against 3%
   * - antenna
     - N/A
     - the kit has no antenna rules

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 3344 s
           fail drop/VSS: 3.3766 % (at most 3), 23.6 mV at rebuffer4482 (7.506, 259.74)
   FAIL  slack        36 of 37 items passed, 3409 s
           fail pending/setup/func/SS: nothing fails under the pending row tumbes_txs:slack:setup/func/SS: remove the row

The VSS spot lies in the north-west corner. The VSS bumps form a 9 by 7
array offset by 20 um from the VDD array, so no VSS bump lies within 28 um
of the west edge, and the nearest feed points to the spot are those of the
bump at (28, 266). The drop fell from 17.67% in the whole run of ee3c44f,
whose feed points were made for an older die and whose straps were 1.6 um.

This layout is not the one that the landed commit builds: any change of the
netlist moves placement, and the layout of the landed commit is recorded in
its own CI record. Clocks, sdc, constrained and exceptions had not reported
when this record was written.
