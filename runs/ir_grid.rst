M9 strap trials for static drop
===============================

The grid's M9 straps were 1.6 um wide at an 8 um pitch for each net, fed
from the bump pattern's points under each 16 um pad (two points a bump). With
those points, the router's drop analysis with the sign-off run's instance
powers read VDD 3.08% and VSS 4.75% on the layout of ee3c44f (see
``ir_ee3c44f.rst``), where sign-off had read 1.3 to 1.6 times the probe's
figures before. Three strap settings were taken through the whole flow at
four threads (three for the first) on the RTL of c53bcbe, each from the
floorplan to the final database, and each final database was fed from the
points that the flow's drop step wrote for its own straps.

.. list-table::
   :header-rows: 1

   * - Straps (width at pitch)
     - Gcell edges over capacity
     - Routed WNS (ps)
     - Final WNS (ps)
     - Router DRC
     - Probe VDD
     - Probe VSS
     - Flow's own VDD / VSS
   * - 1.6 um at 8 um (CI of ee3c44f)
     - 6,810
     - -25.9
     - -44.3
     - 0
     - 3.08%
     - 4.75%
     - 8.19% / 5.18%
   * - 0.8 um at 4 um
     - 13,096
     - -53.3
     - -21.9
     - 0
     - 2.90%
     - 2.18%
     - 13.91% / 3.89%
   * - 3.2 um at 8 um
     - 6,525
     - -22.7
     - -6.5
     - 93
     - not run
     - not run
     - not run
   * - 2.9 um at 8 um
     - 9,954
     - +12.2
     - +11.8
     - 0
     - 2.42%
     - 3.03%
     - 8.00% / 4.45%

The probe is the router's ``analyze_power_grid`` with the instance powers of
the whole sign-off run of ee3c44f and the sign-off layer resistances. The
flow's own figures use its activity of 0.1 and its own layer RC, and are only
compared with each other.

The 4 um pitch doubles the stacks from the rails to M9, and global routing
then had twice the edges over capacity. Its grid also lost one VDD strap
column: the generator removed 408 stacks (323 of them under the VDD strap at
x = 152.76 um) and 17 straps as floating, and the VDD worst spot of the
flow's own analysis lies on that column (x = 140 to 150 um, y = 80 to 160
um). The 3.2 um straps leave 0.8 um between nets, and the router reported
93 M9 spacing violations along them: the kit's M9 spacing table asks for
1.0 um between wires of 1.0 um width and more that run side by side for
1.8 um or longer. At 2.9 um the gap is 1.1 um, and the layout routed clean
with no more stacks than before.

The 2.9 um straps were taken into the flow. The timing figures of the four
runs differ more than the straps can explain, because any change of the
netlist or the grid moves placement. The VDD drop hardly follows the M9
width, since most of it lies in the rails and stacks below M8 (the probe of
``ir_ee3c44f.rst`` with feed points on every strap read 2.70% on VDD).
