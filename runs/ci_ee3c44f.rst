CI flow and whole sign-off run, commit ee3c44f
==============================================

The CI flow (``.ci/run`` in a fresh clone, an empty HOME, four threads) took
commit ee3c44f from RTL to the final database in 46.5 minutes at 10.2 GB
peak. Every step passed except the floorplan check, which found the credit
corner at 74% local density against 65%; that miss is now listed under
``floorplan_density``, and the check reads it as open. The equivalence proof
of the final netlist was again inconclusive (exit 2 after 966 s, listed
under ``equiv``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS (ps)
     - Slow TNS (ns)
     - Fast hold (ps)
     - Notes
   * - synthesis
     -
     -
     -
     - 110,372 instances, 37,302 flops, 6.6% SLVT
   * - placement (ideal clocks)
     - -200.6
     - -12.6
     - -15.8 (worse corner)
     - 61.2% utilization, 2,432 port buffers
   * - clock tree and repair
     - -51.1
     - -0.34
     - +10.0
     - 12,834 hold buffers
   * - detailed route
     - -25.9
     - -0.19
     - -6.0
     - 6,810 gcell edges over adjusted capacity at global route, all with free tracks; 0 router DRC
   * - ECO and final
     - -44.3
     - -0.04
     - +3.4
     - 17,819 hold buffers in all, 150,137 cells without taps and fill, 64% utilization

Shift mode meets setup by 455 ps and fab_clk by 139.5 ps. The two slow-corner
endpoints that miss at the final stage:

.. code-block:: text

   u_active_flow_table.hold_q$_SDFF_PP0_/D                          -44.32
   u_queue_state.u_calins_fifo.g_entry[1].u_gate.u_icg/ENA           -0.22

The first runs through the credit unit's eligibility hold into the table. The
ECO's hold repair cost the 18 ps between the routed and final figures.

An earlier run of commit cd0cdb1, with the table, calendar and credit units
held in their scheduler-core region, placed at -146.1 ps but overflowed at
global route (9,793 gcell edges, 30,271 after the repair's incremental route),
mostly where the credit unit's nets leave the region for the context array,
and detailed routing still had 6,160 violations after six passes. We stopped
it and left the units free again (ee3c44f).

Whole sign-off run
------------------

``signoff run signoff/tumbes_txs.toml -j 3`` on the final DEF and GDS of this
flow (the clone at commit 6112b48, whose layout inputs are those of ee3c44f).
Lines from the run:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 84 unread inputs not listed under [[allow]]
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   ERROR rtl          0 of 1 items passed
           error run: read_slang: yosys had not finished after 15 minutes
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   OPEN  bench        14 of 16 items passed (single_queue and calendar listed)
   ERROR coverage     1 of 2 items passed
           error run: run test=single_queue of tb_tumbes_txs does not pass
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.033587 ns, u_active_flow_table.w_conn_q[2]
           to u_active_flow_table.hold_q; 1 of 79846 endpoints miss
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed

Sign-off reads the slow-corner setup WNS as -33.6 ps on one endpoint, against
the router's -44.3 ps on the same endpoint, and hold is met in both modes at
both corners. Electrical, including the port buffers that failed on the last
layout, now passes, and LVS passes.

The run was still working when this record was written, about 1 hour 45
minutes in, with mutants, gate simulation, DRC, IR drop, clocks and the
remaining timing checks open; their verdicts are not recorded here. The
mutant proof's process was stopped by the machine's memory limit at 20 GB
while the other checks ran beside it, and the mutants check cannot pass in
any case while two bench runs fail. The RTL check timed out reading the RTL
into gates after 15 minutes; the configuration now gives it twice the time
(patience 6), not yet rerun. The structure check's 84 unread inputs are the
reserved bits of the command and credit words and pay_tkeep, which the
interface says the block ignores; they are now listed under [[allow]] with
that reason, also not yet rerun.
