Sign-off run on the layout of commit 14b4538
============================================

The layout is the final database of the CI dry run of 14b4538
(``runs/placement_14b4538.rst``), with its GDS merged by ``make gds`` in the
same clone. The run took every check but the four timing audits and
mutants, at eight cores:

.. code-block:: text

   signoff run signoff/tumbes_txs.toml --record -j 8 --only lock,design,bench,coverage,gatesim,size,
     equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,
     corners,parasitics,slack,electrical,rebuilt,levels,goals,faults,record

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict
     - Note
   * - lock, size, design, structure, placement, grid, crossings, equiv, rtl, lvs, parasitics, corners, macros, power, routing
     - pass
     - equiv 6 of 6, rtl 6 of 6 (1,542 s), lvs 7 of 7
   * - slack
     - pass, 36 of 36
     - func/SS setup +29.5 ps, FF hold +9.2 ps
   * - electrical
     - pass, 13 of 13
     -
   * - ir
     - pass on both nets
     - VDD 2.66%, VSS 2.29% at 385 mW
   * - drc
     - pass, 3 of 3
     - 219 of 1,092 windows; 160,963 markers in 16 rules that stock blocks break too, not judged
   * - bench, coverage, gatesim, goals
     - open
     - only the listed calendar run and workload figures (947 beats, 474 grants)
   * - clocks, sdc, constrained, exceptions, mutants
     - not run here
     - see below

Slack, worst of each scene (ns):

.. code-block:: text

   func/SS   setup 0.0295  hold 0.0279
   func/TT   setup 0.1546  hold 0.0157
   func/FF   setup 0.2145  hold 0.0092
   shift/SS  setup 0.4223  hold 0.0279
   shift/FF  setup 0.4603  hold 0.0092

``fab_clk`` setup is +107.2 ps at SS. The router's final estimate was
+24.7 ps against sign-off's +29.5 ps, 4.8 ps apart, and no endpoint met in
the flow fails sign-off (``make correlation`` on this layout). With the
layer RC fitted to the extraction of 5e3f9ab, the global-route capacitance
is 0.36% over this layout's extraction in total (limit 5%), and 76.6% of
the 25,697 nets over 20 um lie within 15% (at least 90%), which stands in
``signoff/pending``.

Static drop. VDD rose from 1.80% on the 5e3f9ab layout to 2.66%, under the
3% limit, with the same grid and feed points; the placement and the power
(385 mW) differ, and the worst point was not traced further.

Audits. The clocks, sdc, constrained and exceptions checks share one audit
for each mode at the slow corner. Run before this sign-off run on the
layout of 5e3f9ab, one run with both modes and one with shift alone, the
first census had passed 416 of the 2,443 ports of func after 43 minutes and
551 of shift after 57, about ten ports a minute, with a second census still
to come. Both runs were stopped to free the machine for this run, so the
four checks are not judged. Mutants were not run, because the calendar run
still fails.

Verdict line:

.. code-block:: text

   SIGNOFF PARTIAL tumbes_txs (not signed off): 19 passed; open: bench, coverage, gatesim, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record; not run: mutants, clocks, sdc, constrained, exceptions

The run wrote its main figures to ``runs/signoff.csv`` (``--record``),
which is committed with this record.
