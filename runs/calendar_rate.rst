Calendar grant rate: three attempts
===================================

The bench's calendar run keeps 48 queues backlogged against a table of 16
entries (``AFT_ENTRIES`` = 16) and asks for at least 490 grants per 1,000
cycles, because fewer table entries may cost fair order but never
bandwidth. With more queues than entries almost every grant is a swap: the
winner's next start tag lies past the calendar's lowest bucket, so the
winner goes to the calendar and the calendar's head comes into the table.

Three changes of the scheduler aimed at that rate. Each was measured with
the bench of the whole design (``signoff run --only design,bench``).

.. list-table::
   :header-rows: 1

   * - Change
     - Commit or state
     - Calendar run
     - Workload (beats, grants)
     - Outcome
   * - none (one swap at a time)
     - fbaa69c
     - 109 to 113
     -
     - starting point
   * - 1: inserts pipelined, pops chained over the bucket links
     - trial, not committed
     - 197
     -
     - showed the cap below
   * - 2: inserts and pops side by side, pops follow bucket links without
       a bucket read, a winner stays while the table has free entries, a
       six-entry insert FIFO, a winner with an unstaged successor leaves
     - dfb1051
     - 188
     - 932, 466
     - taken
   * - link order fix for single_queue (not aimed at this run)
     - 6a72199
     - 177
     - 947, 474
     - taken
   * - 3: inserts at a bucket's head so that the leave carries the link,
       an exact staged answer for each slot, pops without the link wait
     - trial, not committed
     - 211
     - 924, 462
     - not taken: it changes the specified order within a bucket and
       lowers the workload

Cause. A swap takes three operations on the queue-word pipeline: the
winner's leave with its finish tag, the link written into the bucket's old
tail, and the pop that reads the new head's word for its link. The append
that refills the winner's queue takes a fourth. The pipeline takes one
operation a cycle, so about four operations a grant cap the rate near 250,
and the first trial measured about 3.5 operations a grant and a cap near
280. In the third trial the pipeline was busy in 87% of cycles at 211
grants, and most calendar heads still came into the table without their
second command loaded, so they left again at their next grant.

What is left. Reaching 490 needs two queue-word operations a cycle (the
four queue-state macros serving different queues in parallel) or the bucket
links moved out of the queue words, and either changes the plan's
scheduler. That change was not made. The calendar run stays listed in
``signoff/pending`` with the committed figure of 177, and the workload
goals with 947 and 474, which share the cause: queues fed four commands at
a time empty, leave and come back through the same pipeline.
