Route of commit 35ec81b
=======================

The CI flow (``make test`` in a fresh clone, four threads) took commit
35ec81b from RTL to a final routed database in about 35 minutes: 128,587
instances, a 381.5 x 272.7 um core, 47 macros. Each stage's summary, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS
     - Slow setup TNS
     - Fast setup WNS
     - Slow hold
     - Fast hold
   * - placement (ideal clocks)
     - -305.2
     - -302,567
     -
     - -15.8
     -
   * - clock tree and repair
     - -212.7
     - -167,808
     - +85.7
     - +14.5
     - +1.2
   * - detailed route
     - -134.9
     - -24,742
     - +127.5
     - +11.5
     - -0.5
   * - final
     - -122.6
     - -24,999
     - +125.4
     - +19.1
     - +4.4

The shift mode met setup by more than 450 ps at both corners. The router
left no DRC marker. Repair after the tree closed the pass-through, which
missed by 136 ps at placement and now meets with 115 ps to spare. The
worst remaining paths at the slow corner:

.. code-block:: text

   u_staging.stg_query_staged$_SDFF_PP0_/D        -122.57
   u_calendar.map_low_q[2]$_SDFF_PP0_/D           -103.95
   u_calendar.map_low_q[3]$_SDFF_PP0_/D           -102.01

The first is the staged-flag query, whose slot the queue state chooses in
logic instead of from a flop, ahead of the staging unit's 2,048-to-1 mux.
The others are the calendar's lowest-bucket search over the 512-bit
occupancy map. Both are RTL fixes in the scheduler and stand in
``signoff/pending`` under ``route_slack``. The slack figures are the
router's estimates; no whole sign-off run has been made on this database,
so the correlation of routed and sign-off WNS is not measured yet.
