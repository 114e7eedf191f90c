Sign-off run on the layout of commit a757901
============================================

Commit f3d1aa2 refitted the layer RC with the clock nets in (record: layer
RC fitted to the block's extraction). Its CI dry run passed all 15 steps,
but the sign-off run on its layout failed one electrical item: ``pt_in[194]``
met an AND gate with no buffer between. The placement's setup repair had
taken that port's buffer out, among 992 buffers it removed, and the FF hold
slack of that port's path was +0.1 ps. Commit a757901 therefore puts a
buffer on every input that meets logic after the placement's and the tree's
repairs (``flow/port_buffers.tcl``). In its flow that added one at placement
(``pt_in[194]``) and two at the tree (``scan_in[5]``, ``scan_in[12]``). The
sign-off run of f3d1aa2 was stopped after the slack check, and its layout
is not used further.

CI flow of a757901
------------------

The CI dry run of a757901 in a fresh clone at four threads passed all 15
steps in 45 minutes. Synthesis gave 114,546 standard cells (114,593
instances). Router estimates, slow corner SS with 5% OCV for setup and FF
for hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``sched_clk`` setup (ps)
     - Hold, fast (ps)
     - Note
   * - placement, before timing repair
     - -53.8 (TNS -1.07 ns)
     -
     - -100.0 ps in the flow of 14b4538
   * - placement, after setup repair
     - +46.3
     -
     - +61.9 ps in the flow of 14b4538
   * - clock tree
     - +4.3
     - +10.0
     -
   * - detailed route
     - +18.6
     - +2.8
     - no router DRC marker
   * - final
     - +18.2
     - +9.5
     - ``fab_clk`` +84.9 ps, shift +450.6 ps

``make targets`` on the final layout: 155,412 standard cells (148,850 in
the flow of 14b4538), utilization 64.2%, SLVT 11.0%.

Sign-off run
------------

The GDS was merged by ``make gds`` in the same clone. The run took every
check but the four timing audits and mutants, at eight cores:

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
     - equiv 6 of 6, rtl 6 of 6 (848 s), lvs 7 of 7
   * - slack
     - pass, 36 of 36
     - func/SS setup +30.9 ps, FF hold +7.1 ps
   * - electrical
     - pass, 13 of 13
     - every port meets a buffer
   * - ir
     - pass on both nets
     - VDD 2.37%, VSS 2.34% at 387 mW
   * - drc
     - pass, 3 of 3
     - 219 of 1,092 windows; 160,113 markers in 15 rules that stock blocks break too, not judged
   * - bench, coverage, gatesim, goals
     - open
     - only the listed calendar run and workload figures (947 beats, 474 grants)
   * - clocks, sdc, constrained, exceptions, mutants
     - not run here
     - as in the run on the layout of 14b4538

Slack, worst of each scene (ns):

.. code-block:: text

   func/SS   setup 0.0309  hold 0.0228
   func/TT   setup 0.1469  hold 0.0166
   func/FF   setup 0.2081  hold 0.0071
   shift/SS  setup 0.4513  hold 0.0228
   shift/FF  setup 0.4728  hold 0.0071

``fab_clk`` setup is +101.3 ps at SS. The FF hold minimum is a ``fab_clk``
path from ``pt_in`` into the first pass-through stage (+7.1 ps), and
``sched_clk`` hold at FF is +9.2 ps.

Own checks on this layout (``make correlation`` and ``make targets`` in the
same clone): the router's final estimate of +18.2 ps lies 12.7 ps under
sign-off's +30.9 ps, inside the 25 ps allowed, and no endpoint met in the
flow fails sign-off in any scene. The global-route capacitance is 0.36%
under the extraction in total (limit 5%), and 76.2% of the 25,174 nets over
20 um lie within 15% (at least 90%), which stays in ``signoff/pending``.

Verdict line:

.. code-block:: text

   SIGNOFF PARTIAL tumbes_txs (not signed off): 19 passed; open: bench, coverage, gatesim, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record; not run: mutants, clocks, sdc, constrained, exceptions

The run wrote its main figures to ``runs/signoff.csv`` (``--record``),
which is committed with this record, and the layout picture is
``runs/layout.png``.
