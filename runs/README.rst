Runs
====

Each row is one run that decided something, with the commit of the RTL and
scripts that made it. WNS and TNS are sched_clk setup at the slow corner
(SS, 0.63 V, 100 C, 5% OCV), hold is the worst hold slack at the corner
named, and area is the standard-cell area with the instance count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - trial synthesis, 64 entries
     - before 9c52567
     - synthesis
     - not placed
     -
     -
     -
     -
     - 34,551 um2, 238,120 instances
   * - trial synthesis, 16 entries
     - 9c52567
     - synthesis
     - not placed
     -
     -
     -
     -
     - 25,936 um2, 176,987 instances
   * - first placement
     - 9c52567 (RTL of 22:00)
     - placement
     - -1,741.7
     - -15,500
     - -15.7 (slow)
     - 0.096 (placement)
     -
     - 264,512 instances, 53.4% utilization
   * - first route
     - 9c52567 (RTL of 22:00)
     - detailed route
     - -1,272.8
     - -7,907
     - +0.2 (fast)
     - 0
     - 0
     - 264,512 instances
   * - placement after the size work
     - 889450f
     - placement
     - -305.2
     - -302.6
     - -15.8 (slow)
     -
     -
     - 128,587 instances, 58.7% utilization
   * - first full-size route in CI form
     - 35ec81b
     - final (through detailed route)
     - -122.6
     - -25.0
     - +4.4 (fast)
     - 0
     - 0
     - 20,529 um2, 128,587 instances
   * - synthesis of the scheduler rework
     - d018349
     - synthesis
     - not placed
     -
     -
     -
     -
     - 20,017 um2, 122,416 instances
   * - scan order along the tree, same RTL
     - 68a5110 (flow of 3c92d35)
     - final
     - -114.0
     - -12.1
     - +9.1 (fast)
     - 0
     - 0
     - 160,124 instances, 17,083 hold buffers
   * - scheduler units held in their region
     - cd0cdb1
     - detailed route, stopped
     - -434.0 (global route)
     - -17.7
     - -58.3 (fast, global route)
     - 30,271 (incremental)
     - 6,160 after 6 passes
     - stopped
   * - CI dry run, units free
     - ee3c44f
     - final, GDS
     - -44.3
     - -0.04
     - +3.4 (fast)
     - 6,810 edges over adjusted capacity, all with free tracks
     - 0
     - 110,325 synthesized, 150,137 placed (17,819 hold buffers), 64% utilization
   * - CI dry run with the queue state's staged-event change, credit hold bit and M8 rail copies
     - d807e2e
     - ECO, stopped (RCX-0577)
     - -75.3 (detailed route)
     - -5.3
     - -30.2 (fast, detailed route)
     - 16,915 (incremental)
     - 170 (M8 minimum step), 2,708 after the ECO's route
     - 111,367 synthesized
   * - M9 straps 0.8 um at a 4 um pitch
     - c53bcbe (grid trial, three threads)
     - final
     - -21.9
     - -0.21
     - +2.2 (fast)
     - 13,096 edges over adjusted capacity
     - 0
     - 147,617 cells after the global-route repair
   * - M9 straps 3.2 um at the 8 um pitch
     - c53bcbe (grid trial)
     - final
     - -6.5
     - -0.02
     - +7.8 (fast)
     - 6,525 edges
     - 93 (M9 spacing)
     - not counted
   * - M9 straps 2.9 um at the 8 um pitch
     - c53bcbe (grid trial)
     - final, GDS
     - +11.8
     - 0
     - +6.1 (fast)
     - 9,954 edges
     - 0
     - 64% utilization
   * - the same with packed arrays (flop names only)
     - 6397e52 with the 2.9 um straps
     - final, GDS
     - -30.1
     - -0.58
     - +7.2 (fast)
     - 8,672 edges
     - 0
     - same netlist but for the names
   * - integration trial with the queue state's link-port change
     - db6e63a plus a patch not taken
     - final
     - +2.7
     - 0
     - +8.4 (fast)
     - 10,018 edges
     - 0
     - placed -104.0 ps, after the tree +7.3 ps
   * - CI dry run of the frozen RTL, two ECO rounds
     - 5f6e67c (RTL of db6e63a)
     - final
     - -5.0
     - -0.02
     - +9.3 (fast)
     - 14,898 edges over adjusted capacity, all with free tracks
     - 0
     - 111,714 synthesized, 162,699 placed (about 25,100 hold buffers), 65% utilization
   * - CI flow of the post-freeze fixes, credit macro moved, clock nets rerouted in the ECO
     - 235b3a7 (RTL of 76206c6)
     - final, GDS
     - +21.7
     - 0
     - +9.8 (fast)
     - 6,617 edges over adjusted capacity, all with free tracks
     - 0
     - 113,341 synthesized, 19,711 hold buffers, 64% utilization; placed -303.4 ps
   * - CI dry run, short M8 pieces removed from the grid
     - eb73b79
     - final, GDS
     - +21.7
     - 0
     - +9.8 (fast)
     - 6,617 edges over adjusted capacity, all with free tracks
     - 0
     - the same cells and timing as 235b3a7; no M8 gap under 80 nm
   * - CI dry run, rail stacks of four cuts
     - c10f774
     - final
     - -57.5
     - -1.81
     - +5.2 (fast)
     - congestion in the credit corner
     - 0
     - routed -102.6 ps; taken back
   * - CI flow with M8 straps over the rows, two cuts
     - 5e3f9ab (RTL of 76206c6)
     - final, GDS
     - +15.4
     - 0
     - +9.8 (fast)
     - 6,617 edges over adjusted capacity, all with free tracks
     - 0
     - 113,341 synthesized, 64% utilization; routed +15.0 ps, hold -11.6 ps
   * - CI flow with the layer RC fitted to this block's extraction
     - 09e6e0e (RTL of 76206c6)
     - final
     - +6.5
     - 0
     - +4.9 (fast)
     - not counted
     - 0
     - 113,294 synthesized; placed -144.9 ps before timing repair, routed +4.3 ps, hold +6.7 ps
   * - CI flow of the placed-timing RTL and the placement repair
     - 14b4538
     - final, GDS
     - +24.7
     - 0
     - +9.2 (fast)
     - 7,509 edges over adjusted capacity, all with free tracks
     - 0
     - 114,512 synthesized, 148,850 in the final layout, 64% utilization; placed +61.9 ps (-100.0 ps before repair), routed +24.8 ps, hold +5.5 ps
   * - the same with a 15-entry link buffer
     - 4b21bbc
     - final
     - +5.7
     - 0
     - +9.2 (fast)
     - not counted
     - 0
     - routed -5.1 ps, hold -15.0 ps; taken back (ce666a1)
   * - CI flow with the layer RC refitted with the clock nets
     - f3d1aa2
     - final, GDS
     - +23.0
     - 0
     - +9.2 (fast)
     - not counted
     - 0
     - 114,546 synthesized; placed +46.3 ps (-53.8 ps before repair); sign-off failed one port without a buffer (``pt_in[194]``), run stopped
   * - the same with inputs buffered again after repair
     - a757901
     - final, GDS
     - +18.2
     - 0
     - +9.5 (fast)
     - 5,349 edges over adjusted capacity, all with free tracks
     - 0
     - 155,412 in the final layout, 64.2% utilization; routed +18.6 ps, hold +2.8 ps; sign-off +30.9 ps, +7.1 ps
   * - clock-pin slew trials (six flows from placement or the tree)
     - between a757901 and 2712a1d
     - final
     - +17.4 to -2.5
     - 0
     - +9.4 to +1.1 (fast)
     - not recorded
     - 0
     - 149,047 to 154,366; worst clock-pin slew 57.2 to 116.4 ps
   * - CI flow and sign-off run of the new clock trees
     - 2712a1d
     - final, GDS
     - +6.2
     - 0
     - +6.3 (fast)
     - 8,003 edges over adjusted capacity, all with free tracks
     - 0
     - 153,397 in the final layout, 64.1% utilization; clock-pin slew 51.0 ps; sign-off +12.1 ps, +6.8 ps
   * - CI flow and sign-off run of the scheduler-order fixes, before the bucket-order fix
     - 5eefa4a
     - final, GDS
     - +19.4
     - 0
     - +6.5 (fast)
     - not recorded
     - 0
     - 155,869 in the final layout; clock-pin slew 56.4 ps; sign-off +24.4 ps, +5.1 ps; gatesim failed on rows not yet listed
   * - the same with the bucket-order fix, two ECO rounds
     - bcb7a79
     - final, GDS
     - +22.8
     - 0
     - +8.4 (fast)
     - 3,128 edges over adjusted capacity
     - 0
     - 155,840 in the final layout; clock-pin slew 77.5 ps, 13 pins over 60 ps
   * - the same with the third ECO round
     - 866308c
     - final, GDS
     - +20.8
     - 0
     - +9.4 (fast)
     - 3,128 edges over adjusted capacity
     - 0
     - 155,882 in the final layout, 64.4% utilization; clock-pin slew 55.5 ps; sign-off +32.2 ps, +8.2 ps
   * - parked-list walk of two cycles a queue, four-slot entry builder
     - 4c0d24d
     - final, GDS
     - +4.5
     - 0
     - +6.4 (fast)
     - 5,882 gcell edges over adjusted capacity, all with free tracks
     - 0
     - 158,436 in the final layout; clock-pin slew 51.7 ps; sign-off +10.6 ps, +1.8 ps; VDD drop 3.28% failed
   * - the same with BUFx6f staging-macro clock buffers and 6 ps ECO hold margin
     - 0764972
     - final, GDS
     - +6.6
     - 0
     - +8.2 (fast)
     - 4,998 gcell edges over adjusted capacity, all with free tracks
     - 0
     - 157,371 in the final layout, 64.6% utilization; clock-pin slew 51.4 ps; sign-off +19.3 ps, +7.4 ps; drop 2.60% / 2.21%
   * - scheduler mends: walk link kept across a counter read, refill staged answer, calendar prefetch order, table room at the fit
     - b31ee30
     - final, GDS
     - +19.1
     - 0
     - +6.2 (fast)
     - 6,284 gcell edges over adjusted capacity, all with free tracks
     - 0
     - 154,895 in the final layout, 64.5% utilization; clock-pin slew 55.6 ps; sign-off +26.6 ps, +4.1 ps; drop 2.07% / 2.07%
   * - exact ORDER_COUNT with its state in the context and queue words' free bits
     - c9372fc
     - final, GDS
     - +4.1
     - 0
     - +5.6 (fast)
     - 3,810 gcell edges over adjusted capacity, all with free tracks
     - 0
     - 159,092 in the final layout, 64.8% utilization; clock-pin slew 55.5 ps; sign-off +20.0 ps, +2.4 ps; drop 2.10% / 2.46%
   * - exact ORDER_COUNT with slot marks and queue flags in flops (taken back)
     - cbea5c7
     - detailed route, first ECO round
     - -163.7
     - -15.7
     - +2.1 (fast)
     - 7,853 gcell edges over adjusted capacity in the ECO round; 2,548 router violations left
     - 2,548
     - 141,312 after synthesis (21,966 more)
   * - the same with the arrays held in the context array's channels
     - cbea5c7 with a region group
     - global route
     - +0.6 after the tree
     -
     -
     - overflow on 11% of the die (GRT-0116)
     -
     - 141,312 after synthesis
   * - table holds against queues outside the table, fetch credit first form (a release always won the announcer's lane)
     - on 556bc64, not committed
     - final, GDS
     - +1.7
     - 0
     - +7.9 (fast)
     - 11,964 after the route stage's incremental passes
     - 0
     - 180,828 in the final layout, 68.3% utilization; trial sign-off: slack 36 of 36, electrical failed on the bare port pay_tvalid
   * - the same with a losing result held for a cycle
     - 37ce647
     - route stage, stopped
     - -150.3 after the route stage's repair
     - -54.0
     - -73.9 (fast)
     - 26,635 after the incremental passes, at the north end of the scheduler core
     -
     - 130,707 after synthesis
   * - lane queue in arrival order, holds only against queues in the order, bare inputs buffered after the routed repairs
     - 0870424
     - final, GDS
     - +4.9
     - 0
     - +8.9 (fast)
     - 2,276 gcell edges over adjusted capacity, all with free tracks
     - 0
     - 177,270 in the final layout, 68.2% utilization; clock-pin slew 55.0 ps; sign-off +14.9 ps, +8.7 ps; drop 2.09% / 2.33%

The records beside this table give the cause and the fix of each decision:
`trial_synthesis.rst` (table size and cell count), `first_route.rst` (the
flow from placement to a routed database), `placement_889450f.rst` (the long
paths left after the size work), `route_35ec81b.rst` (the first route of
the design, made by the CI flow), `scan_order_68a5110.rst` (hold repair and
the chains' order), `power_grid_68a5110.rst` (the grid and the static drop)
`ci_ee3c44f.rst` (the CI flow of the current design and its whole
sign-off run), `signoff_parts_d2dcd81.rst` (the checks that the whole run
left open), `ir_ee3c44f.rst` (the cause of the VSS drop and the feed
points), `ci_d807e2e.rst` (a dry run whose RTL and grid changes were
taken back), `ir_grid.rst` (the M9 strap trials), `rtl_check_5836a03.rst` (why the
RTL check ran out of memory, and the packed arrays that mended it),
`signoff_parts_e9ed2c6.rst` (the sign-off part run on the 2.9 um strap
trial), `ci_5f6e67c.rst` (the CI dry run of the frozen RTL with two ECO
rounds) `signoff_bc1d126.rst` (the whole sign-off run of that layout:
slack met, clock slew, VSS drop and one DRC rule failed) and
`ci_235b3a7.rst` (the CI flow after the fixes that followed) and
`signoff_parts_235b3a7.rst` (the sign-off part run on that layout: slack and
electrical met, VSS drop 3.12%, the same three DRC markers),
`ci_5e3f9ab.rst` (the grid changes that followed: short M8 pieces, four-cut
stacks taken back, M8 straps over the rows), `signoff_5e3f9ab.rst` (the
sign-off run of that layout), `calendar_rate.rst` (the three attempts at
the calendar run's grant rate), `layer_rc_fit.rst` (the layer RC fitted to
the sign-off extraction), `placement_14b4538.rst` (placed timing through
that fit, the RTL paths and the placement repair), `signoff_14b4538.rst`
(the sign-off run of that layout), `rate_counters.rst` (where the
scheduler's cycles go in the workload and calendar runs, and two trials that
were not taken), `signoff_a757901.rst` (the CI flow and sign-off run of
the refitted layer RC with the port buffers restored), `clock_trees_2712a1d.rst`
(the stand-ins for the audit that a whole run cannot finish, and the clock
trees that brought every clock pin under 60 ps of slew),
`signoff_2712a1d.rst` (the sign-off run of that layout) and
`signoff_866308c.rst` (the layouts of the scheduler-order fixes, the third
ECO round for far clock registers, and the sign-off run and own checks of
the last) and `signoff_0764972.rst` (the parked-list walk of two cycles a
queue, the static drop that smaller staging-macro clock buffers mended, and
the sign-off run and own checks of that layout), `signoff_b31ee30.rst`
(the scheduler mends of the walk, the staged answer, the calendar's
prefetch and the table's room, the sign-off run and own checks of that
layout, and its constraint and clock audit), `order_count_cbea5c7.rst`
(an exact order count in flops, whose layout did not route) and
`signoff_c9372fc.rst` (the exact order count in the words' free bits, and
the sign-off run and own checks of that layout) and `signoff_0870424.rst`
(the table's holds against queues outside it, the fetch credit, the two
layouts of that change that were not taken, and the sign-off run and own
checks of the layout that was).

The CI dry run of 35ec81b in a fresh clone took 47 minutes in all
(2,827 s, 8.9 GB peak): every step passed or stood open on a listed row
except the equivalence proof of the routed netlist, which was inconclusive
after 932 s and is now listed under ``equiv``.
