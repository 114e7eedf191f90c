Grant rate: where the scheduler's cycles go
===========================================

The workload run misses its goals (474 grants and 947 beats per 1,000
cycles against 500 and 1000) and the calendar run misses its 490 grants. To
see where the cycles go, ``make rate-counters`` builds the bench with two
counter modules bound into the active-flow table and the queue state
(``tb/txs_rate_counters.sv``, ``tb/txs_word_counters.sv``) and runs both
runs at bench seeds 1 to 8. Every search cycle is put in one class: an
update step (a grant, unless the winner is a queue that V has passed), or
the reason why no search ran or found a winner. The queue-word pipeline
counts the operations it issued from each source and the cycles that each
source waited. The counts below are from the RTL of the commit that added
the counters; the bench's own figures are the same as in the sign-off
bench.

Figures over seeds
------------------

.. list-table:: Grants per 1,000 cycles, bench seeds 1 to 8
   :header-rows: 1

   * - Run
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - workload
     - 474
     - 470
     - 474
     - 482
     - 489
     - 463
     - 482
     - 493
   * - calendar
     - 177
     - 184
     - 189
     - 188
     - 182
     - 204
     - 188
     - 188

At seeds 9 to 12 the workload gives 493, 476, 499 and 470, so the goal of
500 is not far at some seeds, but it allows at most four lost grant slots in
the 8,192 cycles of the window.

Workload
--------

At seed 1, over cycles 2,000 to 9,000, the search ran 3,466 update steps in
7,000 cycles, so it was almost never idle. 151 of those winners were queues
that V had passed. The specification does not grant such a winner in its
update step, it gives it V as its tag and lets it win the next search, so
each one costs a whole grant slot. The search also waited in 68 cycles for
an entry whose command was still being read. These two account for the
whole shortfall (3,466 - 151 = 3,315 grants, 474 per 1,000 cycles). 693
winners had no second command loaded and 90 left the table with a probe,
because the workload feeds each queue four commands at a time and the
queues with small increments empty.

Trial A granted a passed winner in its own update step, with its finish tag
V + increment made beside the search for every entry. It raised the
workload to 489 at seed 1 and broke no bench run, but it was worse at three
of eight seeds:

.. list-table:: Trial A, workload grants per 1,000 cycles
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - RTL as committed
     - 474
     - 470
     - 474
     - 482
     - 489
     - 463
     - 482
     - 493
   * - trial A
     - 489
     - 488
     - 486
     - 403
     - 485
     - 387
     - 490
     - 396

At seed 6 the counters show why. Faster grants empty the queues with small
increments sooner, so more winners leave with a probe (315 against 41),
queues come back through activations (561 against 37) and even through the
calendar (731 pipeline operations against 2), and appends wait behind the
queued probe leaves in 1,722 cycles against 117. The pipeline then issues
in 70% of cycles against 51%, the table runs short of loaded entries (no
candidate in 960 cycles) and the rate falls. The grant step that the
specification spends on a passed winner keeps the workload below that
point, and removing it needs a cheaper way for a queue to empty and come
back first, such as an entry that stays in the table while its queue is
empty and picks up the next append.

Calendar
--------

At seed 1, over cycles 1,700 to 3,600, the full leave queue stopped the
search in 1,075 of 1,900 cycles. The queue-word pipeline issued in 1,392
cycles (73%): 433 calendar operations, 300 leaves, 259 landings and 363
appends, while landings waited in 1,165 cycles and leaves in 832, and the
calendar's insert FIFO was full in 219. Each swap between table and
calendar costs three pipeline operations and the refill's append a fourth,
as the record "Calendar grant rate: three attempts" found.

Trial B let a winner move to the calendar only while the leave queue held at
most four entries, and kept it in the table otherwise. The calendar run rose
to between 189 and 237 over seeds 1 to 12 (208 at seed 1), and the workload
did not change. At seed 10 three queues then waited 108 grants with a staged
command where the calendar run's share allows 107, a fairness miss that the
committed RTL does not have at any of those seeds, so trial B was not taken
either.

Neither trial changes what ``signoff/pending`` lists: the rates need the
queue-word pipeline to do more than one operation a cycle, or fewer
operations for each grant, which is a change of the plan's scheduler.
