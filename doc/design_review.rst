Tumbes-TXS design review
========================

The plan was reviewed against the requirements by reviewers who had no part
in it. They worked concrete cases through it and recomputed its budgets, and
every finding below comes with the case that fails. Findings 1 to 12 came
from the first review. Findings 13 to 18 came from a second review of the
revised plan. Findings 19 to 29 came from a review of the fetch credit
change (finding 13) in the same way, before the change was laid out. Every fix is written into the specification (Tumbes-TXS
specification and Tumbes-TXS interface), and each finding names the
testbench run, model or script that must show it closed. The runs and
models are described under Verification plan in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 19 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - The plan gave each SRAM read one clock edge and read the context
       before it knew the staging address, so the first beat left 9 cycles
       after its grant, against the limit of 8.
     - high
     - Every table entry carries the command's first staging unit. The
       context and the first staging beat are read in parallel and the
       header is merged into the output flop, which gives 4 cycles, or 6
       when the refill holds the context bank.
     - The bench cannot see the grant, so single_queue checks payload to
       first beat against 24 cycles.
     - fixed; 4 cycles on an idle block and 5 to 6 in a stream in the datapath's unit bench (commit fb80b0c); the project bench sees only payload to first beat, 20 to 21 cycles against 24 (21 since commit 35060e0, whose staged event leaves staging from flops)
   * - 2
     - A connection at 300 beats has a queue with two 289-beat commands. The
       debit waited for a context read, the next search granted again, and
       the balance went to -278.
     - high
     - Beat counts travel in the table entry. The debit and the eligibility
       bit are updated in the loop's update step, before the next search,
       and the threshold is 289 beats.
     - credit (balances of 289 to 300 beats, back-to-back grants,
       an assertion that no balance goes below zero), message model
     - closed; credit passes (commit 35ec81b)
   * - 3
     - ``max_pdu`` changes while a command waits. Debited at 512-byte PDUs
       (289 beats), it leaves at 8 KB PDUs (259 beats), and 30 beats of
       credit are lost each time until the connection is never eligible.
     - high
     - The PDU size is latched when the command enters the table, and the
       debit and the segmentation both use it.
     - max_pdu (balances return to their start value)
     - closed; max_pdu passes (commit 35ec81b)
   * - 4
     - An idle queue's finish tag stays behind while V moves by
       2^23 + 2,000. The signed comparison then puts it ahead of V, and the
       queue starves. A parked queue's tag ages in the same way.
     - high
     - A two-bit age for each queue advances each time V crosses a
       multiple of 2^21 and saturates at 2. A queue of age 2 comes back with
       S = V, and every tag entering the table is clamped to max(V, T).
     - stale_tags
     - closed; stale_tags passes with the grant order of the model (scheduler commit after d4e81d0)
   * - 5
     - With buckets 128 units wide and increments up to 65,535, a tag of
       V + 65,500 falls in V's own bucket and is served before V + 100.
     - medium
     - The bucket width is the smallest power of two W with 511 W at least
       the largest increment, which is 4,096 for 2^20.
     - calendar (tags near V + 2^20)
     - open; calendar orders by bucket correctly but reaches 194 grants per 1,000 cycles in the sign-off run of the layout of 0870424 (listed)
   * - 6
     - A 40 KB read is split into A, B and C, with the response on C. C's
       payload lands first, and its response leaves before offsets 0 to
       32 KB.
     - high
     - Commands join their queue's list at intake in arrival order, and a
       queue is backlogged only while its head is staged. The data mover
       keeps one queue's payload in command order, and the block counts
       breaches in ``ORDER_COUNT``.
     - split_read
     - closed; split_reads and order_count pass; ORDER_COUNT is exact for every queue
   * - 7
     - A single queue of one-beat commands waits for each link read before
       the next refill, so it gets 250 grants per 1,000 cycles instead of
       500.
     - high
     - The refill chain drives the next context address straight from the
       registered read data, one link every two cycles, with priority over
       every other context reader.
     - single_queue (500 grants per 1,000 cycles)
     - open; single_queue gives 500 grants per 1,000 cycles at its seed, and 5 of 60 bench seeds give 495 or 496 (listed)
   * - 8
     - Queues A (weight 4) and B (weight 1) park on one connection. B
       returns first and is granted alone, so it takes A's share.
     - high
     - The connection stays ineligible until its whole parked list has
       returned, and the returned queues then compete by tag.
     - credit (service ratio of two weights), message model
     - closed; credit passes with weights 4:1 (commit 35ec81b); messages model passes
   * - 9
     - About 23,000 flops and their logic need about 17,000 um2 of cells,
       where the plan had 11,000, and the scheduler box of 6,006 um2 could
       not hold its 9,184 flops with their logic.
     - high
     - The first outline is 352 x 252 um. The floorplan script sizes every
       region from its unit's synthesized area at no more than 65% local
       density. A count of each unit's storage now gives about 42,000
       flops (Tumbes-TXS specification, Sizes and margins), so the outline
       is expected to grow when it is frozen.
     - trial synthesis area by unit, floorplan check (density)
     - open; 128,587 instances at 16 entries (commit 35ec81b), listed
   * - 10
     - The macro regions did not fit. The queue-state macros needed pins
       facing north, which R0 and MY cannot give. The credit corner was
       39 x 38 um for a 16.72 x 42 um macro, and the staging box was
       185 x 172 um for 192 x 178 um of macros, channels and halos.
     - high
     - The queue-state macros are paired MY and R0 around 12 um channels
       with a 16 um logic band south of them. The credit macro has a
       22 x 46 um slot and the staging box is 192 x 178 um.
     - floorplan check (orientation, halos, overlaps, region fit)
     - closed; floorplan check passes on the placed design (commit 35ec81b)
   * - 11
     - Write buffers of four beats a bank cost 8,192 flops, where one
       buffered beat a bank is enough while reads stream.
     - medium
     - Two beats a bank. A bank conflict stalls only ``pay_tready``.
     - workload (no transmit bubble, input stalls counted)
     - open; workload passes its checks but reaches 674 beats per 1,000 cycles, limited by the scheduler
   * - 12
     - The locked size limit of 164,000 cells is twice the planned 82,000
       instances, so a netlist far above the plan would still pass it.
     - medium
     - No change. The limit is a ceiling against a runaway netlist, because
       synthesis settings alone move the count by half. The planned size is
       held by the project's own cell count after every synthesis, which
       also flags the sign-off capacity of about 110,000 cells.
     - trial synthesis cell count
     - closed; cell count reported by CI on every synthesis
   * - 13
     - Connection 7 has 288 beats of credit and a peer that has stopped
       reading. The data mover sends four 16 KB commands for it, which take
       all 256 units. Its queue parks, nothing can leave staging, and
       connection 8 stops although it has credit. With a staging quota of
       128 units for each connection, connections 7 and 9 hold 128 and 66
       units, and a 16 KB packet of connection 1 takes the last 62 free
       units and waits for two more.
     - high
     - The block announces fetch credit to the data mover on ``sts_``
       (kind 4) out of the credit that it holds above 289 beats and has not
       announced before, and takes a command's charge back when its
       release word is sent. The data mover starts a payload packet only
       within its connection's fetch credit, so every fetched command can
       be granted and leave. This replaces the staging quota of the
       integration notes, which bounded each connection but not their sum,
       so that two blocked connections still stopped the port.
     - blocked_connections (connections 7 and 9 without credit while
       connections 0 to 2 keep sending), with the bench's data mover
       keeping the fetch rule
     - closed; blocked_connections passes with two and with four
       connections without credit
   * - 14
     - Six queues park on connection A and queue Z on connection B has
       increment 2^20. While A's list is walked Z wins about five grants,
       and V reaches V0 + 5 x 2^20. A's first queue still holds V0, wins,
       and pulls V back. With ten parked queues the gap passes 2^23. A
       returned queue could also be parked again, so the list never
       emptied.
     - high
     - V never decreases. An entry whose tag V has passed compares as V,
       and a queue that is returning from parking is not parked again.
     - credit (V checked against the model on every grant),
       pipeline model
     - closed; V never decreases and credit passes. The interface leaves the order among queues compared as V free, and the bench accepts it
   * - 15
     - Connection 3 has spent 150 of its 400-beat window when
       ``sched_rst_n`` alone is asserted. The returns that arrive in the
       reset are dropped, and the balance never reaches 289 again.
     - high
     - Balances reset to zero and credit returns are dropped until the
       recovery time. The transport engine must be reset with the block and
       send its initial window after the recovery time, as the integration
       notes require.
     - resets (scheduler reset in mid-traffic, with the bench's transport
       engine reset alongside)
     - closed; resets passes with the transport engine reset alongside (commit 35ec81b)
   * - 16
     - 128 equal-weight queues on a 64-entry table. Every grant moves the
       served queue to the calendar and needs a new calendar head, which
       takes 4 to 6 cycles of queue-state and context reads with one
       prefetched head, against the 2 cycles of the loop.
     - high
     - The calendar keeps a prefetch store of four complete entries, filled
       at one entry every two cycles, which offers the entry in the lowest
       bucket.
     - calendar (more backlogged queues than table entries, grants per
       1,000 cycles)
     - open; calendar reaches 194 grants per 1,000 cycles in the same run (listed)
   * - 17
     - The sender chooses slots, but no output said when a slot was free.
       Reusing slot 5 while its old command was parked overwrote its
       context, so wrong data was sent or the rest of its queue was lost.
     - high
     - A release word goes out on ``sts_`` after the command's last beat,
       with priority over read answers. Reuse before the release is not
       allowed.
     - workload (the bench reuses a slot only after its release word),
       max_pdu and registers (releases between the halves of read answers)
     - closed; every run checks release words and slot reuse (commit 35ec81b)
   * - 18
     - Per-connection transmit counters and parked lists share one
       single-port macro. At one grant every two cycles on changing
       connections the counters' read-modify-writes take every cycle, so
       parking either waits or costs counts and grants.
     - high
     - The low 8 bits of each counter are flops and the macro is written
       only on their carry, at most once in 256 beats. Parked-list accesses
       take priority.
     - credit (parking at the full grant rate, ``CONN_TX_BEATS``
       read back)
     - closed; credit and registers pass, CONN_TX_BEATS read back (commit 35ec81b)
   * - 19
     - One connection sends 16 KB commands with a transport delay of 300
       cycles. The window of 578 beats plus the round trip that the change
       first gave keeps only about two thirds of the stream, because a
       granted command's charge stays in R until its release word while its
       beats have already left the balance.
     - high
     - The window rule in the integration notes now counts the reserve, a
       charge waiting in the data mover and the charges held between grant
       and release. Taking the charge back at the grant would save one
       charge of window but needs the charge in every table and prefetch
       entry, and was not made.
     - integration notes, Transport engine
     - open; the window for a full stream is an estimate and was not measured
   * - 20
     - Window 578, a 1-byte read and then a 16 KB read on one queue. Credit
       that comes back while the connection's announcement is on its way is
       forgotten, so R and the data mover's balance stop below the 289 that
       the 16 KB read needs, and no further event comes.
     - high
     - Each connection has a candidate bit that every credit return and
       charge back sets, also while its lookup is under way. Only the lookup
       clears it.
     - message model (fault 7 gives the trace), blocked_connections
       (directed case), and the bench's end check that R reaches the
       balance above 289 in every rule-keeping run
     - closed; blocked_connections passes with its stranded-credit phase. At bench seeds 2 and 4 that run misses the bench's own 500-cycle bound of row 23
   * - 21
     - Window 1,000, one queue of 16 KB reads and one of 1-byte reads on one
       connection. A data mover that holds only the later commands of a
       queue spends every fetch credit word on the small reads, and the
       16 KB queue is never fetched.
     - high
     - The data mover starts the packets of one connection in the order in
       which their read commands were accepted (Tumbes-TXS interface,
       Payload).
     - the bench's data mover keeps that order in every rule-keeping run
     - closed; the testbench notes name the runs that break the order on purpose
   * - 22
     - A scheduler reset alone in mid-traffic. Commands that wait for fetch
       credit at the data mover outlive the reset and their slots are
       reused, or a fetch credit word sent before the reset reaches a data
       mover that has already cleared its balances.
     - high
     - From edge 4 of the reset the data mover drops any packet in
       progress, forgets every command whose packet has not started and
       clears its balances. No fetch credit word is sent from edge 3 until
       the first credit return after the recovery time.
     - resets (data mover keeping the rule)
     - closed; resets passes, with ten waiting commands forgotten in each of its tests
   * - 23
     - 255 connections at windows of 578 with 1-byte reads want about 1.5
       fetch credit words a cycle, while release words take up to half of
       the ``sts_`` cycles. With a fixed priority among connections most of
       them never get a word.
     - medium
     - Candidate bits coalesce the events of each connection, one lookup a
       cycle serves them round robin, and fetch credit words take only the
       cycles that release words and read answers leave. The interface
       gives no upper bound under load.
     - the bench's check that a connection owed 289 beats gets a word
       within 500 cycles, in every rule-keeping run
     - open; the bench's bound holds at seed 1 of every run, and blocked_connections misses it at seeds 2 and 4
   * - 24
     - Window 578, a 16 KB read A and then a 1-byte read B on one queue. A
       data mover that breaks the payload order fetches B first, which
       leaves 279 beats of fetch credit, so A is never fetched and B can
       never leave.
     - medium
     - None in the block. The interface and the integration notes say that
       a payload-order breach can stop its connection until a scheduler
       reset.
     - none; the bench's breach runs use windows that cover the breaches
       they make
     - open; stated as a limit of the rule
   * - 25
     - The rows of R (256 x 16 bits) and the candidate map are not in the
       plan's budget, in a design that is already over its cell count and
       in a frozen outline.
     - medium
     - The plan's sizes give the flops. The cell count and the layout show
       the cost.
     - the cell count after synthesis, the layout
     - open; 132,058 cells after synthesis, 12,264 more than before the change, and 68.2% of the frozen core in the final layout, both listed
   * - 26
     - The change adds a credit protocol to the message exchange, and the
       message model does not check it.
     - medium
     - The message model holds fetch credit words, R, the data mover's
       balance, the charges and a peer that stops reading, with fault runs
       for the new rules. It takes the charge back at the grant and leaves
       out the reset.
     - message model (``make model``)
     - closed for what the model holds; its README lists what it leaves out
   * - 27
     - The invariant balance - R + U >= 289 is false after a reset, where
       all three are 0, so a check written from it fires on every reset.
     - low
     - The interface states it from the connection's first announcement
       on.
     - the bench's check after every fetch credit word
     - closed
   * - 28
     - Windows of 289 to 577 beats were allowed, and on such a connection a
       16 KB read is never fetched while ``BALANCE`` shows it eligible.
     - low
     - The interface and the integration notes give the window as 289
       beats plus the largest charge, 578 for 16 KB reads.
     - none; a limit of the rule
     - closed
   * - 29
     - The command parser also reads ``sts_`` and did not expect a fourth
       kind of word.
     - low
     - The integration notes say that the parser and the data mover each
       ignore the kinds of word that they do not use.
     - the bench's status monitor
     - closed
