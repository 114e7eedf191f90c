First route of the full design
==============================

The first pass from placement to a routed database ran on the trial netlist
of 264,512 instances (the RTL of 22:00, before the size work), to prove the
stages after placement. Each stage read the previous one's database on
eight threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
     - Slow setup WNS (ps)
     - Fast hold WNS (ps)
   * - clock tree and repair
     - 12 min 41 s
     - 12.7 GB
     - -1,286.5
     - +0.8
   * - global route
     - (in route)
     -
     - -1,297.7
     - -11.6
   * - detailed route
     - 10 min 35 s
     - 13.5 GB
     - -1,272.8
     - +0.2
   * - ECO
     - 4 min 31 s
     - 13.0 GB
     - -1,268.3
     - +2.6
   * - final
     - 2 min 11 s
     - 8.3 GB
     - -1,269.0
     - +2.6

Detailed routing finished with no router violation and no antenna
violation. The shift mode met setup with 472 ps to spare. The slow-corner
misses were all RTL logic depth in the scheduler of that snapshot (the
worst through the credit unit's per-connection logic), which the later size
and timing work replaced, so this run decided only that the stages run end
to end at full size in under half an hour and route clean. The global-route
congestion report showed the hot spots over the credit unit's logic in the
scheduler column, which the credit rewrite (commit ff0b99c) removed.
