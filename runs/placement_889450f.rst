Placement after the size work
=============================

Synthesis and placement of commit 889450f (128,587 instances, 36,157 flops,
58.7% utilization of a 381.5 x 272.7 um core) gave a slow-corner setup WNS
of -305.2 ps with ideal clocks after repair_design, against the aim of no
worse than -43 ps (5% of the period). Hold was -15.8 ps before any hold
repair. The failing groups:

.. code-block:: text

   u_staging.stg_query_staged$_SDFF_PP0_/D            -305.18
   u_transmit.asm_size_q[5]$_DFFE_PP_/D               -266.58
   u_transmit.asm_last_bytes_q[2]$_DFFE_PP_/D         -256.01
   u_passthrough.stage2_q[358]$_SDFF_PP0_/D (fab_clk) -136.16

The worst path starts in the credit unit's state, passes the queue state's
choice of the slot whose staged flag it wants (about 400 ps of logic) and
ends in the staging unit's 2,048-to-1 flag mux (about 450 ps). The plan
gives the query one cycle from a registered slot, so the queue state must
drive the slot from a flop and the staging side must shorten its mux. The
transmit paths run from the context read data through the first PDU's
size and beat counts. The pass-through crosses about 370 um of die in one
800 ps cycle behind a flop of drive x1, with a reset gate on the long wire.
