CI dry run of commit d807e2e (stopped at the ECO)
=================================================

The dry run in a fresh clone with an empty home folder carried three changes
over commit ee3c44f: the queue state's six-entry staged-event buffer with a
copy of staging's clear count (single_queue 492 to 500 on the bench seed),
the credit unit's precomputed hold bit, and M8 copies of the cell rails in
the power grid. It stopped after 40 minutes, in the ECO stage, where the
extraction found 586 nets touching metal of other nets (RCX-0577) after the
incremental detailed route had left 2,708 violations.

.. list-table::
   :header-rows: 1

   * - Stage
     - ee3c44f, WNS (ps)
     - d807e2e, WNS (ps)
   * - placement (ideal clocks)
     - -200.6
     - -178.6
   * - clock tree
     - -51.1
     - -151.4
   * - global route
     - -168.8
     - -302.0
   * - detailed route
     - -25.9
     - -75.3
   * - router DRC after detailed route
     - 0
     - 170 (minimum step on M8, VSS)
   * - ECO
     - 988 buffers, 524 hold buffers, route clean
     - 1,544 buffers, 1,227 hold buffers, 2,708 violations left

After the clock tree the worst paths run from the queue state's unit-update
bank register through the staged-event buffer's selection into the context
store's bank arbitration and the macros' chip enables::

   u_queue_state.un_bank_q[2][1]$_DFF_P_/CLK   427.63
   u_context_store.g_bank[5].u_ram.u_macro/ce_in   1329.67   -151.40 (VIOLATED)

The same endpoints stood at -51.1 ps in the run of ee3c44f. The transmit
unit's output clock gate enable also fell to -136.3 ps. The credit unit's
hold path, -26.9 ps after the tree in ee3c44f, was no longer among the
worst endpoints.

The router's 170 violations lie on the M8 rail copies, where a copy meets a
stack's M8 enclosure of the same net in a step shorter than the rule allows
(for example at x = 123.444 um, y = 19.94 to 21.10 um).

Both changes were taken out (commits afc77a8 and 17a05e7). The staged-event
buffer needs its bank selection moved ahead of the register before it can
come back, and the rail copies need ends and widths that keep the minimum
step. The new feed points stay, and the credit change was tried alone
(below).

Dry run of commit 17a05e7
-------------------------

With the queue-state change and the rail copies taken out, the credit unit's
hold bit was the only RTL change left over ee3c44f. A second dry run gave
-143.6 ps at placement, -88.1 ps after the clock tree (context macros'
chip enables again) and -151.4 ps at global route, with hold at -77.2 ps
(slow) and -86.5 ps (fast) where ee3c44f had +10.0 and -13.9 ps. The route
stage's hold repair inserted 2,525, 417, 5,051 and 1,605 buffers and still
ended at -128.9 ps of setup on the credit unit's balance rows
(``u_credit.g_bal[252].row_q[15]``), with the rows packed where 2,243 hold
fixes wanted their cells. The change adds a flop to each of the 256 rows
and the compares that feed it from both lanes, inside the credit corner
that was already at 74% local density. Which of these made hold so much
worse was not found. The hold bit was taken back (commit 11fdfc9). After
20 minutes of detailed routing that dry run still had 131 violations
(47 shorts, 70 metal spacing, 12 fixed spacing), where ee3c44f's route had
ended clean, and it was stopped there.
