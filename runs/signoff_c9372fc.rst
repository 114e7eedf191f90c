Sign-off run on the layout of commit c9372fc
============================================

This layout makes ``ORDER_COUNT`` exact for every queue (commit c9372fc).
A queue that gets an unstaged command while the 16-entry pending table is
full is judged for order in P2 of the queue-word pipeline, with a mark on
its first unstaged command in bit 125 of the context word and three flags
in bits 59 to 61 of its queue word. The mark is set through the link port.
A landing without a pending entry waits while an op of its queue is in P1
or P2, and an append waits while the landing FIFO holds a landing of its
queue. Synthesis gives 119,794 standard cells, 448 more than b31ee30. The
first form of the change kept that state in flops, added 21,966 cells and
did not route (``runs/order_count_cbea5c7.rst``). The flow ran at four
threads from synthesis to GDS.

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
     - -109.6 (TNS -335.5 ps)
     -
     - -3.0 ps in the flow of b31ee30, worst at the queue state's ``query_slot_q``
   * - placement, after setup repair
     - +14.2
     -
     - +56.2 ps in the flow of b31ee30
   * - clock tree
     - +2.7
     - +10.0
     -
   * - global route, before repair
     - -42.9
     - -5.0
     - 3,810 gcell edges over adjusted capacity, all with free tracks (6,284 in the flow of b31ee30)
   * - detailed route
     - +17.6
     - +7.0
     - no router DRC marker
   * - ECO, three rounds
     - +5.1, +3.9, +5.3
     - +4.4, +5.9, +5.6
     - 2,395, 1,088 and 335 cells new or changed
   * - final
     - +4.1
     - +5.6
     - ``fab_clk`` +90.1 ps, shift +376.7 ps

The worst final paths end at the context macros' address inputs, from the
refill's read requests. The landing logic's new query path led the placed
timing before repair and was mended by the placement's repair.

``make targets`` on the final layout: 159,092 standard cells, utilization
64.8%, SLVT 12.7%, clock-pin slew 55.5 ps with no pin over 60 ps, and the
port registers within 23.7 ps (``sched_clk``, slow; 43.5 ps allowed) and
10.5 ps (``fab_clk``) of their clock's mean arrival. ``make route-gate``
passes.

Bench
-----

The bench with the RTL's assertions live (``tools/bench_assert.py``,
two-state from a random start) held every assertion in all 12 runs.
``order_count``, with the random phase of 107b965, passes, and 75 more
seeded runs of ``order_count``, ``untracked_order``, ``split_reads``,
``bucket_order`` and ``resets`` with ``mixed`` pass (the 30 seeds of
``order_count`` counted 10,791 breaches, all matching the bench). The
calendar run fell from 224 to 196 grants per 1,000 cycles: landings of
untracked queues now wait for their queue's ops in the pipeline, and
appends for their queue's landings, and variants without either wait still
gave 173 to 209. In ``untracked_order`` the longest time a landed head was
passed over rose to 92 cycles (seed 28, 53 before, within the bench's bound
of 144). The workload gives 946 beats and 473 grants per 1,000 cycles, as
before.

Sign-off run
------------

The GDS was merged by ``make gds``. The run took every check but the
constraint and clock audit's four checks and mutants, at eight cores:

.. code-block:: text

   signoff run signoff/tumbes_txs.toml --record -j 8 --only lock,design,bench,coverage,gatesim,size,
     equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,
     corners,parasitics,slack,electrical,rebuilt,levels,goals,faults,record

The run took 61 minutes and ended SIGNOFF FAIL (19 passed; failed: bench,
gatesim; open: coverage, goals):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1820 s
   PASS  electrical   13 of 13 items passed, 1805 s
   PASS  lvs          7 of 7 items passed, 1072 s
   PASS  rtl          7 of 7 items passed, 3119 s
           note: not a full proof: 22 of 123268 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 3443 s
   PASS  drc          3 of 3 items passed, 3645 s
           note: the deck ran on 219 of the die's 1092 windows; --seed draws others
           note: 154508 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  bench        14 of 17 items passed, 163 s
           fail pending/run/test=order_count: nothing fails under the pending row
             tumbes_txs:bench:run/test=order_count: remove the row
   FAIL  gatesim      20 of 26 items passed, 2414 s
   figures: bench_tx_beats_per_kcycle=946 bench_grants_per_kcycle=473 synth_cells=1.1979e+05
     cell_area_um2=27140 wire_length_um=2.0503e+06 power_mw=385.75

Static drop: VDD 2.10% (14.7 mV) and VSS 2.46% (17.2 mV), both at the
clock buffer ``clkbuf_1_0_0_sched_clk``, 386 mW on the workload run at TT.
The calendar and blocked_connections runs fail on the RTL and both
netlists with the same figures (listed), and order_count passes on all
three.

Slack, worst of each group (ns), from the run's timing reports:

.. code-block:: text

   func SS setup   sched_clk 0.0200   fab_clk 0.0999   reset bound 0.3749
   func SS hold    sched_clk 0.0280   fab_clk 0.0339
   func FF hold    sched_clk 0.0094   fab_clk 0.0024
   shift SS setup  sched_clk 5.7108   fab_clk 5.6335

The bench row of ``order_count`` failed the run as "nothing fails under the
pending row ... remove the row", and e38d809 removed it with the gatesim
and own rows of that run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim``
     - SCAN PASS, 16 chains of 545 to 2,722 flops, 39,189 flops, 2,978 shifts
   * - ``make reset-x``
     - RESET-X PASS on the RTL and on the final netlist
   * - ``make targets``
     - all met but the cell count (listed)
   * - ``make route-gate``
     - PASS, routed stage +17.6 ps, no router DRC marker

Not run or not judged: mutants and coverage (they need every bench run to
pass), the constraint and clock audit, ``make correlation`` and ``make
early-final`` on this layout (the constraints are those of b31ee30, whose
audit passed all four checks after 3 h 5 min, and the session's time ran
out), and the 80-entry build. The CI dry run of e8436a0 in a fresh clone
passed its steps up to placement and was stopped by mistake. Its flow was
resumed there from the clock tree and repeated the routed stage's figures
(+17.6 ps, hold +19.6 and +7.0 ps) and the final ones given above, and
its final DEF is byte for byte the one from which the layout picture was
drawn.
