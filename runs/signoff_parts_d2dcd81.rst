Sign-off checks left open by the whole run, commit d2dcd81
==========================================================

The whole sign-off run of commit 6112b48 ended with the structure check
failing on unread inputs, the RTL check timed out, and several checks not
finished when the run was stopped. The configuration of commit d2dcd81
lists the unread inputs under ``[[allow]]`` (reserved command bits, the
credit word's top byte and ``pay_tkeep``) and raises patience to 6. Two runs
with ``--only`` were made on the same layout (the CI flow of commit
ee3c44f, whose RTL is that of d2dcd81), each with an output folder of its
own, beside other work on the machine.

.. list-table::
   :header-rows: 1

   * - Check
     - Whole run of 6112b48
     - Runs of d2dcd81
   * - structure
     - fail, 84 unread inputs
     - pass, 7 of 7 items (84 unread inputs listed)
   * - bench
     - open, 14 of 16
     - open, 14 of 16 (runs take 41 to 43 s in all, against the 40 s
       that design.json gives)
   * - rtl
     - error, read timed out after 15 minutes
     - error: the read of the RTL finished after 34 minutes with a 6.3 GB
       netlist, and the sign-off process was then stopped by the kernel's
       out-of-memory killer at 30.5 GB while loading it
   * - drc
     - not finished
     - not finished: 16 of 213 windows in 65 minutes at three jobs

The RTL check reads the RTL into generic gates and loads the result whole,
so its memory grows with the RTL's flattened size rather than with the
synthesized cell count. It needs a run of its own, with nothing else on the
machine, and has not had one yet. Gatesim, clocks, routing, sdc,
constrained, exceptions and goals were started in the second run but had
not finished when it had to stop for the landing; their verdicts are not
recorded here.
