Power grid and static drop, commit 68a5110
==========================================

The plan's mesh is M8 horizontal and M9 vertical straps over the whole core.
In one grid with the M1 and M2 rails the grid generator refuses M8 straps
(PDN-0178, PDN-0179): M8 runs parallel to the rails, so it finds no strap
above them to land on. The grid is now built in two passes. The first holds
the rails, M9 straps (1.6 um wide, 8 um pitch) and the stacks from the rails
and from the macros' M4 bars up to M9. The second adds M8 straps 0.10 um wide
over the middle of each row, the nets taking turns, with the same M9 straps
again so that the M8 to M9 vias can be placed (cut pitch 0.114 um). No strap
lies on M3 to M7.

The generator trims the M8 straps wherever they come near a stack of the
other net, mostly over the macros, which leaves 36.7 mm of M8 on VDD and
41.0 mm on VSS. Three attempts to carry M8 over the macros failed: a strap
over a bar stopped that bar's stack and cut the macros' VDD pins off, the
narrow calendar macros got no shapes (PDN-0233), and keeping M8 off the
macros while joining the channel straps left them isolated (about 30% drop).

The supply is fed at 70 points a net on M9, one for each bump of a 40 um
array, VSS offset by 20 um in x and y, each point on the nearest strap of
its net (power.sources in the sign-off configuration).

.. list-table::
   :header-rows: 1

   * - Run
     - Power
     - VDD drop
     - VSS drop
   * - sign-off, grid, ir and power only
     - 383.8 mW (workload activity)
     - 5.94% (41.6 mV at the calendar macros)
     - 4.71% (33 mV at the north-west corner)
   * - the flow's own analysis, typical corner, activity 0.1
     - 407 mW
     - 13.27%
     - 9.60%

In that sign-off run grid passed 7 of 7 items and power 4 of 4, and ir
failed both nets against 3%; the miss stands in signoff/pending. The flow's
figure is higher because sign-off takes the kit's resistances whatever the
flow's set_layer_rc says, and the workload's activity in place of 0.1. The
worst VDD spots are rail ends by the context array's west halo, about 6 um
past the last stack. DRC and LVS of the new grid were not run.
