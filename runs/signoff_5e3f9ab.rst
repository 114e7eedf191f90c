Sign-off run on the layout of commit 5e3f9ab
============================================

The layout is the final database of the CI dry run of 5e3f9ab
(``runs/ci_5e3f9ab.rst``), its GDS merged by the flow's own merge script.
The run took every check but the four timing audits and mutants, at six
cores beside other work:

.. code-block:: text

   signoff run signoff/tumbes_txs.toml --record -j 6 --only lock,design,bench,coverage,gatesim,size,
     equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,
     corners,parasitics,slack,electrical,rebuilt,levels,goals,faults,record

Its pending list still held the rows for the static drop and M8.S.5, which
this layout no longer fails; both rows are gone since. A run of the same
checks on the layout of eb73b79 (short M8 pieces removed, no row straps)
read VDD 2.69% and VSS 2.95% with the new feed points, and drew no M8.S.5
marker either.

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict
     - Note
   * - lock, size, design, structure, placement, grid, crossings, equiv, lvs, rtl, macros, power, parasitics, corners, routing
     - pass
     - equiv 6 of 6, rtl 7 of 7 (4,255 s), lvs 7 of 7
   * - slack
     - pass, 36 of 36
     - func/SS setup +6.7 ps, FF hold +8.7 ps
   * - electrical
     - pass, 13 of 13
     -
   * - ir
     - pass on both nets
     - VDD 1.80%, VSS 2.16%; failed only on the stale pending row
   * - drc
     - no judged marker
     - failed only on the stale M8.S.5 row; 161,199 markers in 16 rules that stock blocks break too (146,050 on eb73b79), the rise being M8.S.6 beside the new straps
   * - bench, coverage, gatesim, goals
     - open
     - only the listed calendar run and workload figures
   * - clocks, sdc, constrained, exceptions, mutants
     - not run here
     - see below

Slack, worst of each scene (ns):

.. code-block:: text

   func/SS   setup 0.0067  hold 0.0268
   func/TT   setup 0.1365  hold 0.0154
   func/FF   setup 0.2038  hold 0.0087
   shift/SS  setup 0.4599  hold 0.0268
   shift/FF  setup 0.4767  hold 0.0087

The router's final estimate was +15.4 ps against sign-off's +6.7 ps, 8.7 ps
apart, and no endpoint met in the flow fails sign-off (``make correlation``
on this layout). The global-route capacitance estimate is 8.04% over the
extraction in total and only 62.6% of the nets over 20 um lie within 15%,
which misses the specification's 5% and 90%; it stands in
``signoff/pending``.

Static drop. With the M8 straps over the rows the rails no longer carry the
current between the M9 straps, and the drop fell from 3.12% (VSS, part run
of 235b3a7, one feed point a strap) to 2.16%. Part of that is the feed
model: each strap under a bump pad is now fed along the pad, and the bump
array keeps its pads on the die.

Audits. The clocks, sdc, constrained and exceptions checks share one audit
for each mode at the slow corner. Run alone on the layout of 235b3a7 (same
constraints and netlist but for the grid), the func audit had checked
931 of its 2,443 ports after the exceptions when it had run 3 h 23 min,
about ten ports a minute, and the shift audit 257 after 2 h 15 min. Neither
could end before this record was written, so the four checks are not
judged. Mutants were not run,
because the calendar run still fails.

Verdict line (before the two stale rows were taken out):

.. code-block:: text

   SIGNOFF FAIL tumbes_txs (not signed off): 17 passed; failed: ir, drc; open: bench, coverage, gatesim, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record; not run: mutants, clocks, sdc, constrained, exceptions

The run wrote its main figures to ``runs/signoff.csv`` (``--record``),
which is committed with this record.
