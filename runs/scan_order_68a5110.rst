Hold repair and scan order, commit 68a5110
==========================================

The CI flow of 35ec81b added 41,145 hold buffers between the clock tree and
the ECO stage, on a design of about 125,000 cells. One whole sign-off run fits
about 110,000 cells here, so these buffers decided whether we could sign off
at all. We rebuilt the tree on that placement and counted the fast-corner
hold endpoints below 0 ps before repair:

.. list-table::
   :header-rows: 1

   * - Kind
     - Endpoints
     - Worst (ps)
   * - SI from a flop on another leaf buffer
     - 5,687
     - -21.5
   * - SRAM write-data pins
     - 2,127
     - -42.6
   * - D pins fed from input ports
     - 1,730
     - -47.6
   * - D pins between leaves
     - 33
     -
   * - other (SI from scan_in, SE)
     - 7
     -

No SI pin failed where both flops shared a leaf buffer. The chains had been
stitched by location before the tree, so about a third of the links crossed
leaves, and with some 1,100 clock gates the skew between leaves reaches
100 ps at the fast corner.

Fix. After the tree the chains are stitched again, in the order of a walk of
each clock's tree, cut into 14 + 2 equal chains with no cut inside a
synchronizer. The 32 staging SRAMs hang two levels above the leaves, which
clocks them up to 53 ps early and gives their write-data pins hold (all 47
lifted left the context store's address pins 409 ps short of setup). Clock
wires start at M5 and the route's hold margin is 10 ps.

.. list-table::
   :header-rows: 1

   * - Stage (ps, ns)
     - Slow WNS before / after
     - Slow TNS
     - Fast hold
     - Hold buffers
     - Cells
   * - placement
     - -370.7 / -323.1
     - -63.7 / -60.6
     - -15.8 / -15.9
     - 0 / 0
     - 139,932 / 139,896
   * - clock tree
     - -251.2 / -226.8
     - -29.2 / -28.7
     - -8.2 / +3.3
     - 31,944 / 12,813
     - 175,370 / 155,793
   * - detailed route
     - -151.4 / -117.4
     - -13.1 / -12.0
     - +2.6 / -0.6
     - 38,444 / 16,324
     - 181,926 / 159,365
   * - final (after the ECO)
     - -144.0 / -114.0
     - -13.4 / -12.1
     - +4.1 / +9.1
     - 41,145 / 17,083
     - 184,627 / 160,124

Global route had no overflow in either run, and the router left no DRC or
antenna marker. Each run took about 34 minutes on four threads, at 9.2 GB
peak. The scan shift simulation passed on the final netlist (16 chains,
37,351 flops). A sign-off run of only the slack and electrical checks on the
new final DEF read hold +8.98 ps in both modes at every corner (router
+9.1 ps) and setup -111.8 ps (router -114.0 ps), and failed port_buffers
(620 ports meeting logic with no buffer), which the placement now mends.

Still open: about 2,200 SRAM write-data pins and 1,770 input-port registers
keep their hold buffers. The input ports' minimum delay of 0 ps is taken
against the mean clock arrival, while the capture register is timed 5% late
on about 380 ps of latency. Clocking the port registers early, within the
30 ps port skew, was not tried.
