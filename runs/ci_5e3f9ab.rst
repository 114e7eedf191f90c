Power grid changes and the CI flow of commit 5e3f9ab
====================================================

Three CI dry runs in fresh clones, each at four threads, took the power grid
changes of this round through the whole flow. The RTL is that of 76206c6 in
all three, and synthesis, placement and the clock tree came out the same in
each (113,341 instances, placed WNS -303.4 ps, -155.2 ps after the tree),
because only the grid above M7 differs until routing.

.. list-table::
   :header-rows: 1

   * - Commit
     - Grid change
     - Routed WNS (ps)
     - Routed hold (ps)
     - Final WNS (ps)
     - Final hold (ps)
     - Probe VDD / VSS
   * - 235b3a7 (before)
     - none
     - +22.8
     - -10.7
     - +21.7
     - +9.8
     - 2.92% / 3.12% (sign-off)
   * - eb73b79
     - short M8 pieces removed
     - +22.8
     - -10.7
     - +21.7
     - +9.8
     - 2.46% / 2.99%
   * - c10f774
     - rail stacks of four cuts
     - -102.6
     - -9.8
     - -57.5
     - +5.2
     - 2.25% / 2.79%
   * - 5e3f9ab
     - two cuts again, M8 straps over the rows
     - +15.0
     - -11.6
     - +15.4
     - +9.8
     - 2.10% / 2.18%

The probe is the router's drop analysis of the routed layout of 235b3a7
with its grid rebuilt by each change, the instance powers of the sign-off
part run of 235b3a7, the sign-off layer resistances and the feed points of
c10f774 (five a strap under each 16 um bump pad). Every run had 0 router DRC
markers, and the three runs of 235b3a7, eb73b79 and 5e3f9ab had 6,617 gcell
edges over adjusted capacity, all with free tracks.

Short M8 pieces. Where a macro's stacks cut an M8 strap on both sides, the
grid generator left a piece about 2.2 um long under one M9 strap, ending
40 nm from a stack's M8 pad. Sign-off's DRC deck flags that gap (M8.S.5, 80
nm beside a 100 nm end edge). An M8 spacing query of our own on the whole
GDS of 235b3a7 found 15 such gaps, three of them the markers that sign-off
had drawn. The 63 pieces go after the grid is built, and the same query
finds none in the GDS of eb73b79 or 5e3f9ab.

Four cuts. The rail stacks block tracks on M3, M5 and M7 at every M9 strap,
and with four cuts a layer the router detoured enough to lose 125 ps at
detailed route, with congestion in the credit corner:

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:46 usage:57 congestion:11
     bbox = (135.6600, 271.8900) - (136.2300, 272.9700)

The route gate passed that run, because the one pending row that listed
the routed hold miss also covered the setup miss. Setup and hold now have
rows of their own (commit 34876ef), and a self-test feeds the gate a setup
miss beside a listed hold miss.

M8 over the rows. The grid generator kept M8 straps only over the macro
arrays (about 67,700 um of strap), since over the rows every M8 to M9 cut
lies beside a rail stack and it made none. The rails then carried the
current between the M9 straps, and they held the largest share of the drop.
The flow now draws 9,351 straps over the rows with 30,279 vias to M9, which
gives 320,700 um of M8 strap in the final GDS. M8 carries no signals, so the routed slack changed
only by the straps' coupling to M7 (+22.8 to +15.0 ps at route, +21.7 to
+15.4 ps final). Each strap lies 65 nm beside the M8 pads of the rail
stacks, which meets the technology LEF's 40 nm but adds markers of the
deck's M8.S.6, a rule that stock blocks break too and that sign-off does not
judge.

The CI dry run of 5e3f9ab passed every step in 49.6 minutes beside two
sign-off runs. Its route gate read the routed hold miss of -11.6 ps (TNS
-0.01 ns), which the first ECO round repairs; the row now gives that figure.
