CI dry run of commit 5f6e67c
============================

The RTL is frozen at commit db6e63a: the RTL of c53bcbe with the packed
arrays, the hold-entry checks, the calendar change, the datapath landing
registers and the credit unit's rich bits. Commit 5f6e67c adds a second
timing ECO round to the flow. ``.ci/run`` ran in a fresh clone with an empty
HOME at four threads. A first dry run of db6e63a, with one ECO round, gave
the same database up to the ECO, because the flow repeats exactly at a fixed
thread count.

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
     - 111,714 instances (111,667 standard cells), 38,038 flops, 6.6% SLVT,
       19,291.3 um2 of cells
   * - placement (ideal clocks)
     - -242.5
     - -20.4
     - -15.7 (worse corner)
     - worst path into u_transmit.out_data_n_q
   * - clock tree and repair
     - -33.1
     - -0.24
     - +10.0
     -
   * - detailed route
     - -95.3
     - -7.0
     - -51.3
     - 14,898 gcell edges over adjusted capacity at global route, all with free tracks; 0 router violations
   * - first ECO round
     - -49.2
     - -0.24
     - +9.2
     - its repair reached -6.9 ps, and the reroute lengthened the credit give
       lane's nets (u_credit.w_give_read_q)
   * - second ECO round
     - -4.9
     - -0.02
     - +9.3
     - 120 cells new or changed, 348 nets routed again, 0 router violations; the misses left are the context macros' ce_in and one read_q at -1.5 to -4.9 ps
   * - final
     - -5.0
     - -0.02
     - +9.3
     - 0 router violations, 65% utilization, 162,699 cells without taps and fill (about 25,100 hold buffers)

Bench (``signoff run --only lock,design,bench``): 14 of 16 items, with
single_queue at 492 and calendar at 188 grants per 1,000 cycles listed, and
the workload at 932 transmit beats and 466 grants per 1,000 cycles. The
floorplan check passed every rule, the credit corner's density included, and
the early run passed lock, placement, sdc (21 items), constrained (19) and
exceptions (3).

The equivalence chain did not close: the step from the RTL to the
synthesized netlist was undecided (exit 2 after 463 s), with 256 reference
registers that synthesis removed left without a partner, while the step from
the synthesized to the routed netlist passed in 14 s (17 s in the first dry
run). It is listed under ``equiv``, which this dry run did not yet have, so
its equiv step failed; every other of its 14 steps passed. The whole dry run
took 61 minutes at 10.8 GB peak.

One clock pin is over the Liberty slew limit from detailed route on:
clkbuf_leaf_1_u_credit__07921_/A at 427 ps against 320 ps, on a clock-gate
tree net that the router laid 578 um long for leaves 80 um apart in the
crowded credit corner. The ECO rounds do not repair clock nets, and it is
listed under ``clock_net_slew``.

The second round took the final slow-corner estimate from -49.3 to -5.0 ps
on the same routed database. Shift mode meets setup by 456.6 ps and
``fab_clk`` by 66.7 ps. The figures in this record are the router's; a
sign-off slack run on this layout was started beside the dry run's last
steps and stopped unfinished for the landing, so sign-off has not judged it.

.. code-block:: text

   final timing, ps
   scene       setup slack      setup TNS   hold slack       hold TNS
   slow               -5.0          -15.6         27.7            0.0
   fast              192.4            0.0          9.3            0.0
   shift_slow        456.6            0.0         27.7            0.0
   shift_fast        476.9            0.0          9.3            0.0
