Static IR drop, commit ee3c44f
==============================

The whole sign-off run of commit ee3c44f failed static drop on both rails
against the 3% limit, with VSS far worse than on commit 68a5110's layout
(17.67% against 4.71%).

Cause
-----

The VSS spot lies on the four staging memories of slice 7, the easternmost
column of the staging array (x = 346.6 to 363.3 um). Two VSS M9 straps cross
that column (x = 348.16 and 356.16) and a third runs along its east edge
(364.16), and none of them carried a feed point. Their only way to a fed
strap was M8. Between y = 150 and 205 um, the stretch that we listed, the
mesh's VSS straps stop at x = 340.03 and start again at 347.36, and between
364.96 and 372.07 only stubs remain. The generator cuts a row strap wherever
it passes near a stack of the other net, and in the channels on both sides of
the column it had cut every VSS strap. The memories' 13 mW therefore ran down
those three straps to the rows above and below the array, about 90 um away.
The feed points made it worse: they had been written on commit 68a5110's
layout and were not made again for the new die (379.4 x 272.4 um), so the
array was no longer centred and no VSS bump stood over the column.

.. code-block:: text

   u_staging.g_bank\[2\].g_slice\[7\].u_ram.u_macro,VSS,M1,354.9860,178.4640,0.123663
   u_staging.g_bank\[1\].g_slice\[7\].u_ram.u_macro,VSS,M1,354.9860,133.1040,0.116043
   u_staging.g_bank\[3\].g_slice\[7\].u_ram.u_macro,VSS,M1,354.9860,223.8240,0.109605
   u_staging.g_bank\[0\].g_slice\[7\].u_ram.u_macro,VSS,M1,354.9860,87.7440,0.087407
   u_staging.g_bank\[2\].g_slice\[4\].u_ram.u_macro,VSS,M1,278.7920,178.4640,0.029779

The memories' own stacks are complete (55 on each of the two VSS straps over
bank 2's memory), and every staging memory draws about 3.2 mW.

Fix
---

The feed points are made again by the flow's drop step for the die in hand.
The array stays the same (40 um pitch for each net, VSS offset by 20 um in x
and y, centred on the die), and each bump now has a 16 um pad that feeds
every M9 strap of its net lying wholly under it, which gives two points a
bump: 140 on VDD and 126 on VSS.

The grid gets M8 copies of the cell rails, 0.08 um wide, placed by script
after the generator has built the mesh. A copy lies over a rail of its own
net, so the rail's stacks join it to every M9 strap of that net, and it
keeps 0.045 um from the mesh straps. The copies add lateral paths on M8
that no stack of the other net interrupts. Nothing below M8 changes, so the
copies can be added to a routed layout without new routing.

Figures
-------

The probe runs used the router's ``analyze_power_grid`` on a copy of the
final database, with the sign-off run's instance powers and its layer
resistances, and each feed point as a square of the strap's width. The new
grid was judged in two ways, with the same figures: by removing the second
supply wire of each net (the mesh pass) and running the new script's mesh
pass and rail copies again, and by removing every supply wire, supply pin,
signal wire and port pin and running the whole script. The first way, run
with the old script, gives back the figures of the unchanged database. The
second way leaves the bottom VSS rail without stacks if the old M9 supply
pins are kept (PDN-0195, 256% on VSS).

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Feed points
     - VDD drop
     - VSS drop
   * - sign-off, whole run of ee3c44f
     - old
     - old, 70 a net
     - 5.82% (40.7 mV), calendar bank 1
     - 17.67% (124 mV), staging slice 7
   * - probe
     - old
     - old, 70 a net
     - 4.55%
     - 10.94%, staging slice 7
   * - probe
     - old
     - centred, one a bump
     - 5.13%
     - 4.92%, north-west corner
   * - probe
     - old
     - centred, 16 um pads
     - 3.08%
     - 4.75%, north-west corner
   * - probe
     - new
     - centred, 16 um pads
     - 3.08%
     - 2.66%
   * - probe
     - new
     - every strap, every 10 um
     - 2.70%
     - 1.51%
   * - flow's drop step (its own layer RC, activity 0.1, 392 mW)
     - new
     - centred, 16 um pads
     - 8.19%
     - 5.18%
   * - probe, rebuilt without signal wiring
     - M9 at 0.8 um and 4 um pitch
     - centred, 16 um pads
     - 1.46%
     - 1.89%

Open points
-----------

The sign-off figure of the new grid is missing. ``signoff run
signoff/tumbes_txs.toml --only grid,ir`` was started on
build/final/tumbes_txs.def, written from the mesh-pass rebuild of the final
database with no new routing. Its grid check passed (7 of 7 items), but the
drop check waits for the workload's activity and power, which took about 90
minutes in the whole run, and the run was stopped before it got there.

The probe reads lower than sign-off on the same layout (by a factor of 1.3
on VDD and 1.6 on VSS before the change), so its figures only rank the
variants, and the new grid is likely still above 3% on both rails at
sign-off. The VDD figure hardly moves above M8: with feed points on every
strap every 10 um it is still 2.70%. The worst VDD points lie at the west
ends of rails in the 8 um channels between the staging memories (such as
clkbuf_6_15__f_sched_clk at 289.9, 158.0, about 16 mV below the row next
to it). The VDD strap west of such a channel falls on the memory's halo, so
each rail there has one stack, 6.3 um from its far end.

More stacks mend that. M9 straps of 0.8 um at a 4 um pitch for each net
(the same M9 area, twice the stacks) read 1.46% on VDD and 1.89% on VSS in
the probe, rebuilt without signal wiring and fed from the same 16 um pads.
That needs strap_width and strap_pitch changed in the layout settings and a
new route, since the added stacks cross M3 to M7. In that rebuild the
generator also removed 17 M9 straps as floating (PDN-0200) and 408 stacks
(PDN-0195, against 50 in the current floorplan), which must be looked at
before the change is taken.

DRC of the new M8 copies was not run, nor LVS, nor the routing check of the
sign-off. The cut pitches are those of the old grid (0.114 um) and no via
was added. A script of our own measured the gaps between VDD and VSS shapes
on M8 (wires and the vias' M8 enclosures) in the database that the DEF was
written from, and found none under 0.04 um, the M8 spacing for widths below
0.5 um. Given a box 0.03 um from a VDD shape, it reported that box.

The M8 rail copies were taken out again after the next CI dry run
(commit d807e2e): the router reported 170 minimum-step violations on M8
where a copy meets a stack's enclosure of the same net (see
``ci_d807e2e.rst``). The feed points stay. The rows of the table marked
"new" grid therefore describe a grid that is not in the flow now.
