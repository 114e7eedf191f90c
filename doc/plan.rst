Tumbes-TXS specification
========================

Tumbes-TXS is the read-data transmit scheduler of the NVMe-over-Fabrics
target controller, one instance for each 400GbE port. Read commands arrive
on the command link, their payload arrives from the back-end data mover into
a 64 KB staging buffer, and a start-time fair queuing (SFQ) scheduler over
1,024 submission queues picks the next command to send. The transmit unit
cuts the command into data PDUs, puts a 24-byte header in front of each, and
sends them and the response capsule to the transport engine. The block is
one flat level on ASAP7 with 47 SRAM macros, closed at 1.15 GHz at the slow
corner.

What the ports do is in the interface document (Tumbes-TXS interface). This
document describes how the block is built: its clocks and resets, units,
pipelines, memories, floorplan and the sizes and margins behind them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Drives
   * - ``sched_clk``
     - 869.5 ps
     - 10 ns
     - every unit and every SRAM
   * - ``fab_clk``
     - 800 ps
     - 10 ns
     - the two pass-through register stages only

The clocks are asynchronous and no signal crosses between them. Mode
``func`` holds ``scan_en`` at 0; mode ``shift`` leaves it free. Every flop
is a scan flop on one of 16 chains; chains 0 to 13 hold ``sched_clk`` flops
and are balanced to within 5%, and chains 14 and 15 hold the 1,088
pass-through flops. Every wide register group with an enable is gated by
``txs_clock_gate`` (an ASAP7 ICG cell, test enable tied to ``scan_en``).

Resets
------

Each reset passes a three-flop synchronizer (``txs_sync``) in its own
domain, and the logic behind it resets synchronously because no ASAP7 scan
flop has an asynchronous reset. Only control state is reset: valid bits,
state machines, pointers, counters and the occupancy and flag arrays. Data
registers behind a valid bit are not.

After ``sched_rst_n`` is released, ``txs_queue_state`` and ``txs_credit``
write zero into every row of their macros, all in parallel, in 256 cycles.
``sched_ready`` rises when that is done, and only then do ``cmd_ready`` and
``pay_tready`` rise and credit returns count. The calendar's head and tail
macros, the context store and staging need no clearing, because the
occupancy map, list valid bits and staged flags that guard them are flops.

Minimum reset lengths are 8 cycles of each reset's own clock: three to pass
the synchronizer, one for the synchronous reset to act on every flop, and
margin for an edge sampled in metastability. No pipeline needs more,
because every pipeline valid bit is reset directly.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Contains
   * - ``txs_intake``
     - ``u_intake``
     - input register and two-entry skid buffer on ``cmd_``, packet decode
   * - ``txs_config``
     - ``u_config``
     - ``CONTROL``, ``MAX_PDU``, the 64-bit counters, ``sts_`` output
   * - ``txs_context_store``
     - ``u_context_store``
     - 8 x 256x128, one context word for each of 2,048 slots, bank = slot[2:0]
   * - ``txs_staging``
     - ``u_staging``
     - 4 banks x 8 x 256x64, unit allocator, per-bank two-beat write
       buffers, 2,048 staged flags, read port for the transmit unit
   * - ``txs_queue_state``
     - ``u_queue_state``
     - 4 x 256x64, command lists, last finish tags, backlog detection,
       refill chain, 1,024 tag ages in flops
   * - ``txs_calendar``
     - ``u_calendar``
     - 2 x 256x32, 512 buckets, 512-bit occupancy map, prefetch of complete
       entries for the table
   * - ``txs_active_flow_table``
     - ``u_active_flow_table``
     - ``AFT_ENTRIES`` entries, order matrix, the two-cycle loop, V
   * - ``txs_credit``
     - ``u_credit``
     - 1 x 256x64, balances and eligibility in flops, parked lists,
       per-connection transmit counters, announced fetch credit in flops,
       its announcer, a three-entry lane queue and a three-word queue
       of fetch credit words
   * - ``txs_transmit``
     - ``u_transmit``
     - grant queue, context and staging reads, header build, merge,
       ``tx_`` output, release words
   * - ``txs_passthrough``
     - ``u_passthrough``
     - two 544-bit ``fab_clk`` stages

SRAMs are used only through ``txs_sram_256x128``, ``txs_sram_256x64`` and
``txs_sram_256x32`` (instance ``u_ram`` inside the unit, with the macro as
``u_macro``), which register the macro's read data before any logic. A
macro's inputs come from flops of its own region through at most a bank
select. The macros are single-port without a bit mask, so changing one field
of a stored word is a read-modify-write.

Common formats
--------------

The field positions below are in ``txs_pkg``.

Context word (128 bits, one for each slot):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Written by
   * - [15:0]
     - CID
     - intake
   * - [47:16]
     - data offset
     - intake
   * - [62:48]
     - length in bytes
     - intake
   * - [70:63]
     - connection
     - intake
   * - [80:71]
     - queue
     - intake
   * - [81]
     - response flag
     - intake
   * - [102:82]
     - tag increment
     - intake
   * - [113:103]
     - next slot of the queue's list
     - queue state, by update
   * - [114]
     - next slot valid
     - intake (0), queue state, by update
   * - [122:115]
     - first staging unit
     - queue state, by update, when the payload has landed
   * - [123]
     - length is 40 bytes or less
     - intake
   * - [124]
     - length is not zero
     - intake
   * - [125]
     - first unstaged command of an untracked queue
     - intake (0), queue state, by update
   * - [127:126]
     - reserved, 0
     - intake

Unit interfaces
---------------

A port named ``X_valid`` with ``X_ready`` transfers when both are high at a
rising edge; without a ready it is a one-cycle pulse that the receiver must
take.

Intake to context store and queue state. For a read command the intake
writes the context word (``ctx_wr_valid``, ``ctx_wr_ready``,
``ctx_wr_slot``, ``ctx_wr_data``) and then, no earlier than the cycle in
which that write is accepted, presents the append (``app_valid``,
``app_ready``, ``app_slot``, ``app_queue``). The queue state reads no
other field of an append, so the intake keeps only the slot and the queue in
its append queue and holds ``app_conn``, ``app_inc``, ``app_length`` and
``app_resp`` at 0. A context read accepted after the write returns the new
word.

Context store ports. Each read port (``ctx_rf_`` for the refill and other
queue-state reads, ``ctx_tx_`` for the transmit unit) takes ``X_valid`` and
``X_slot`` in cycle c; ``X_ready`` is combinational in the same cycle. An
accepted read returns ``X_rvalid`` and ``X_rdata`` in cycle c + 2, straight
from the wrapper's read register, so a registered link can drive the next
address in that cycle. ``ctx_rf_ready`` is always high: the refill port has
priority over every other access. A refill read with ``ctx_rf_chain`` high
takes its slot not from ``ctx_rf_slot`` but from the next link of the refill
word returned in the same cycle, so that link reaches the bank decode
inside the context store. The queue state gives a link that is still on its
way to the link port as ``ctx_rf_fwd_valid`` and ``ctx_rf_fwd_next`` in
cycle c + 1, and the word returned in cycle c + 2 then carries that link
with its valid bit set. Two update ports change a slot's word by
read-modify-write. The link port (``ctx_link_valid``,
``ctx_link_ready``, ``ctx_link_slot``, ``ctx_link_next``) writes a slot's
next link and sets its valid bit. With ``ctx_link_mark`` high it also sets
the slot's mark (bit 125), and with ``ctx_link_mark_only`` also high it sets
the mark and leaves the link as it is. The unit port (``ctx_unit_valid``,
``ctx_unit_ready``, ``ctx_unit_slot``, ``ctx_unit_value``) writes the first
staging unit and returns the word as it was before the change on
``ctx_unit_rvalid`` and ``ctx_unit_rdata`` in cycle c + 2. Each accepted
update keeps its slot and value in one of four hold entries of its port
until its word is written, and every read of a held slot returns the word
with that field changed. The mark is not patched into reads, because no
read that can meet a held mark uses it. A slot is never held by both
ports. The unit port waits for the refill's bank and the link port does
not, and an update whose read or write-back loses its bank to the refill is
done again from its hold entry. Bank priority in each cycle is refill
read, the write-back of an update whose data has returned, transmit read,
intake write, repeated update, unit read, link read, except that a unit
read that the port can take goes ahead of a repeated update. The store decodes a link's bank into
the macro enables in the cycle it is offered, so the queue state drives the
link port straight from flops. Inside the store every request is first
decoded to its bank, and each macro's address is picked by a chain in
priority order. The unit read is picked last, just inside the refill,
because the unit port's valid arrives late. The write-back and the repeated
update come from flops loaded a cycle ahead. The repeated update is the
lowest hold entry that waits for one, found in the cycle before it can go,
so a lone repeat still goes in the cycle after its loss. A unit or link
read that its port does not take can still read the macro, and nothing
uses that data. Links and marks wait in a buffer of 11 entries. The
queue state picks the next request to offer a cycle ahead, preferring one
whose bank no recent update holds, and keeps it in its buffer, where reads
and staged events still see it, until the port takes it. Appends and the
requests of the landing FIFO are held while more than 8 requests wait,
which leaves room for the ops already in the queue-word pipeline.

A link can wait at the port for many cycles, longer than its command takes
to be granted, sent and released, so its slot could be given to a new
command while the old link still waits. A read or a landing of the new
command would then take the old command's successor, and the late write
would set a successor in the new word. To avoid this, the intake write of a
slot waits while a link of that slot is queued in the queue state
(``ctx_wr_link_wait``, from the queue state's buffer) or held in the store.
Every waiting link therefore belongs to the current command of its slot.
This also needs every link to be pushed while its command is still in its
queue's list, before the slot can be released, and the queue state asserts
that no link is pushed for a slot that the intake is writing. The hold
costs throughput only when a link has waited longer than the whole life of
its command, which is rare.

Staging to queue state. When a payload packet's last beat is written, the
staging unit presents ``stg_done_valid`` with ``stg_done_slot`` and
``stg_done_unit`` (the command's first unit) and holds it until
``stg_done_ready``, which comes from a flop. The queue state takes the
event into a buffer of six entries and then issues the slot's unit update.
The slot on the unit port comes from a copy of the buffer's head register
that drives nothing else, and the store's ready only selects between the
buffer's next states for a pop and for none.
Staging writes one staged flag per cycle, and a transmit clear waits behind
the set of the event taken in the cycle before. The queue state keeps its
own copy of staging's count of waiting clears and raises the ready only
in cycles in which staging can load its next event at once, so the clears
are written in the cycles between events.
The slot's staged flag is set by the transfer, so the flag can be set a few
cycles before the unit is written. The queue state therefore counts a slot
that still waits in its buffer as unstaged in every staged-flag answer it
uses, and the transmit unit reads only granted slots. ``stg_done_valid`` is
not raised before the slot's context write has been accepted. ``stg_query_slot`` in cycle c gives ``stg_query_staged`` in
cycle c + 1 (the flag as it stood at the end of cycle c). The transmit unit
clears a slot's flag when it starts reading the command.

The flags lie in the staging south band, across the die from the
queue-state row, so the queue state drives ``stg_query_slot`` straight
from a register of its own, which the placer can put on the way. The
register is loaded a cycle ahead, with the slot of a context read accepted
in that cycle (its flag is asked in the next one), or else with the link
of the leave at the head of the leave queue. A leave asks only after a
cycle at the head, so the register then holds its link, and every answer
is the one that the lookup of the current slot would give.

Grant. The active-flow table pulses ``gnt_valid`` with ``gnt_slot``,
``gnt_unit`` (first staging unit), ``gnt_conn``, ``gnt_queue``,
``gnt_pdu`` (the command's PDU size code) and ``gnt_beats`` (its beat
count on ``tx_``). Grants are at least two cycles apart. The transmit unit
keeps a grant queue and drives ``gnt_space``, a flop that is high while
the queue can take two more grants; a grant is made only in a cycle after
one in which ``gnt_space`` was high. The grant pulse also goes to
``txs_credit`` (the debit) and to ``txs_config`` (the grant counter).

Transmit to credit and config. ``txc_valid`` and ``txc_conn`` pulse for each
beat transferred on ``tx_``. ``rel_valid`` and ``rel_slot`` pulse when a
command's last beat has been transferred and its staging units are free,
with ``rel_blocks``, the command's length in 512-byte blocks rounded up,
for the credit unit, which takes the connection from ``txc_conn``.
Counter pulses go to the config unit: ``cnt_tx_beat``, ``cnt_pdu``,
``cnt_resp`` (transmit), ``cnt_pay_beat`` (staging), ``cnt_cmd``,
``cnt_illegal`` (intake), ``cnt_grant``, ``cnt_order``, ``cnt_credit``
(scheduler).

Credit to config. The credit unit offers the oldest fetch credit word of
its queue from flops as ``fetch_valid``, ``fetch_conn`` and
``fetch_amount``. The status output sends a release word whenever there is
one, otherwise the next half of a waiting read answer, and otherwise the
offered word, which it takes with ``fetch_ready``. Every word is
registered into ``sts_valid`` and ``sts_data``. ``fetch_ready`` follows the
release pulse from the north band, so it arrives late, and in the credit
unit it reaches only the queue's pointers.

Config to scheduler. ``cfg_enable`` and ``cfg_max_pdu`` are flops in the
config unit. Balance and counter reads go to the credit unit as
``crd_rd_valid``, ``crd_rd_ready``, ``crd_rd_addr`` (bit 8 selects
``CONN_TX_BEATS`` over ``BALANCE``, bits [7:0] the connection) and come back
as ``crd_rd_rvalid`` and ``crd_rd_rdata`` within 16 cycles.

Reset and start. ``sched_rst_q`` (active low, from the synchronizer) resets
every ``sched_clk`` unit; ``sched_ready`` from the queue state and credit
units gates ``cmd_ready``, ``pay_tready`` and credit returns.

Scheduler
---------

The scheduler is the queue state, calendar, active-flow table and credit
unit. It carries out the rules under Scheduling in the interface document.

Command lists. Each queue's state word holds its last finish tag, list head
and tail slots, a list valid bit, a flag that the queue is held in the
scheduler (table, calendar, prefetch or parked list), and the link of the
parked list it is on. An append reads the queue's word and either starts
the list or sets the old tail's next link by a context update. A queue
becomes backlogged when its head is staged: either the append finds the
slot already staged, or the staged event of the head arrives. A 16-entry
pending table keeps, for each queue that has an unstaged command, its first
unstaged command. It judges each landing for order, counts
``ORDER_COUNT``, starts idle queues and decides when a served queue leaves.
A queue that finds the table full is marked untracked in its word until its
list is empty. A winner whose second command is not yet loaded keeps its
entry and re-reads its successor instead of leaving the table.

Untracked queues. These queues are judged for order in the queue-word
pipeline, with their state in bits that the words have free. Each context
word has a mark (bit 125), which the intake writes as 0 with the rest of
the word. Each queue word has three flags (bits 59 to 61). They say that
the queue has unstaged commands, that a later command has landed early,
and that the first unstaged command is the tail and not yet marked. An
unstaged command appended to an untracked queue without unstaged commands
sets the first and third flags and clears the second. That append has
already pushed its own link, so the mark waits for the next append, whose
link to the command is written with the mark set. The first unstaged
command is therefore the marked one, or the tail while the third flag is
set.

A landing in a queue without a pending entry goes through the landing FIFO
to P2, where it reads the queue word. Its mark comes with the word that the
unit update returns when its event is pushed. When the first unstaged
command lands, it passes the mark to its successor, unless a later command
has already landed. In that case the pending table's walk reads the list
from the successor to the first unstaged command, and the walk's result
goes back through the pipeline as an op of its own. That op marks the
command found, or clears the queue's unstaged and early flags at the end of
the list. A first unstaged command that is the tail clears both flags when
it lands. Any other landing of the queue while it has unstaged commands is
a breach and sets the early flag, also one that comes before its own
append. The breach is counted from P2, where the landing also starts the
queue if it is the head of an idle one. Landings reach P2 in the order in
which the pending table took them, so untracked queues are judged in
landing order as tracked ones are, and ``ORDER_COUNT`` is exact for every
queue.

For example, with commands A, B and C of an untracked queue appended in
that order, a landing order C, A, B counts one breach. B's append marks A.
C's landing is a breach and sets the early flag. A's landing then walks
from B, which is still unstaged and takes the mark. The early flag stays
set, because a walk that stops does not know what lies behind it, so B's
landing walks again from C, which has landed and is the tail, and clears
both flags.

A mark is set through the link port, alone or with a link, and it can be
set after the unit update has read the word. The event being pushed
therefore takes the marks that still wait in the link buffer and the one
pushed in that cycle, and each later mark is patched into the waiting
events and the landing FIFO's copy. The store takes no mark for a slot
while the slot's unit update is held, and no unit update while a mark is
held, so no mark falls between the two. A landing waits in the FIFO while
an op of its queue is in P1 or P2, so that a mark set there reaches it. An
append waits while the FIFO holds a landing of its queue, and an event is
not taken while an append of its queue is in P1 or P2 or taken in the same
cycle, so each landing meets the appends of its queue in their order. The
walk starts in P2 and counts as busy until its result is issued, which
holds event takes, appends, leaves, unit updates and the landing FIFO. It
counts the landings in the FIFO as unstaged, because they are judged after
it. A marked landing is not issued while another one is in P1 or P2, and
the pending table starts no walk while a marked landing waits at the head
of the FIFO or is in P1 or P2, so one walk runs at a time.
Scheduler reset clears the flags with the queue words.

Staged events. A landing's event waits in staging's queue of eight until
its beats are in the macros and its context word is written, then in the
queue state's buffer of six for the context store's unit port. The port
returns the slot's queue and successor two cycles later into an event
queue of four, from which the pending table takes at most one event a
cycle. An event that starts a queue then waits in the activation FIFO of
four, and one whose queue has no pending entry in the landing FIFO of four.
The queue-word pipeline serves the activation FIFO ahead of the landing
FIFO, and both after the calendar and parked-list services, appends and
leaves, so a landing of an untracked queue can be passed by later events
that start queues. An append is held while the landing FIFO holds a
landing of its queue. On an idle block an activation reaches P2 10 cycles after the payload's
last beat. Under load every buffer on the way can be full, and
nothing bounds the wait for the pipeline, so the interface gives no upper
bound.

Queue-word pipeline. Every change to a queue word goes through one
pipeline: P0 picks a request and reads the word's bank, P1 waits for the
read data, P2 takes the word (from the bank or forwarded from a younger
write) and decides, and P3 writes it back. Most of the unit's decisions
are in P2, so the lookups that depend only on the queue are made in P1,
for the state that the tables will have in P2. The queue's age is read
from the 1,024 ages in P1 with that cycle's tick, and a clear by the op
ahead is applied in P2 when that op wrote the same queue. The pending
table is matched in P1 against its entries as they will stand after that
cycle's allocation and frees, so P2 starts from a one-hot match and
updates each entry in place. The leave queue keeps its oldest entry in a
register of its own, so the request select starts from flops. None of
this changes the pipeline's cycles.

Active-flow table. Each entry holds the queue, connection, start tag, and
for the queue's first two commands the slot, tag increment, beat count, PDU
size and first staging unit. A queue that becomes backlogged goes to the
table while the table has room, unless the calendar holds a queue in a
lower bucket, and otherwise to the calendar. The room flag is a cycle old
and misses a reservation made in the cycle before, so behind such a
reservation the table offers a second flag that asks for one more free
entry. A queue that becomes backlogged in the cycle after another went to
the table therefore still goes there. The loop is two cycles.

1. Search. An order matrix, updated whenever an entry is written, gives
   each entry's rank among the valid entries by (tag, queue). The winner is
   the valid, eligible entry whose row shows no valid, eligible entry before
   it. An entry whose tag V has passed keeps its rank by that tag. When it
   wins it is not granted but takes V as its tag and competes again in the
   next search. Every backlogged queue that is outside the table's
   entries is counted in the buckets that the table holds against, but
   for the queue in the table's load register, which is compared by its
   key (below). Each entry keeps flops that place its tag against two
   lowest buckets from the calendar, ranked against the V of the next
   cycle because a winner's new tag can lie more than 2^20 beyond the V
   it replaces. The first
   bucket covers the calendar's own queues, and an entry above it is not
   granted (see Update). The second also covers the queues on their way
   to the calendar and those that left the table with a known successor
   and have not yet come back (see Calendar). Entries above the second
   bucket are held out of the search. While the table has a free entry
   for every calendar queue, entries at or above a third lowest bucket,
   over the calendar's queues and those on their way to it, are held out
   as well, so these queues come in before any larger tag is granted.
   That third bucket leaves out the queues that left with a known
   successor, which are held against by bucket only: with them in it, a
   queue fed a few commands at a time held the table on nearly every
   leave, and the workload run with a data mover that sends at
   acceptance fell from 923 to 847 beats per 1,000 cycles. Entries
   without a first command count as free here, because they hold no
   backlogged queue, and so does a winner's entry from the update that
   grants it without a known second command, so the search right after
   the backlog comes to fit already holds. The queue in the load
   register waits there for a cycle without an update or a landing
   refill. When it has already joined the grant order, because it comes
   from the calendar or resumes after a leave, every search compares its
   winner with that queue's key through the order matrix's key compare. A
   winner whose key (tag, queue) lies behind that queue's is not granted
   in its update, and the next search sees the loaded queue in the order
   matrix. A queue that starts from idle joins the order only with its
   entry, so it holds nothing back.
2. Update. V takes the winner's tag (compared as max(S, V)). F = that tag +
   increment. The winner's connection is debited by the command's beats and
   its eligibility bit recomputed before the next search. If the second
   command is present and staged, the entry shifts it into first place and
   takes S = F; if F lies beyond the calendar's lowest occupied bucket and
   the table has fewer free entries than the calendar holds queues, the
   queue moves to the calendar instead and a prefetched calendar entry
   takes its place. A winner whose successor is known but was read as
   unstaged also leaves when F lies beyond that bucket, as a queue with a
   known successor, and the queue state starts it again once the successor
   has landed. Such entries would otherwise stay in the table with tags
   beyond the calendar and keep its queues out. A winner whose tag lies
   above the calendar's lowest bucket is not granted at all. It goes to
   the calendar with its own tag and head, which frees an entry for the
   calendar's queues. A queue that goes to the calendar keeps its entry
   for three more cycles as a key that is never a candidate and holds back
   every larger tag, until the calendar's lowest bucket shows it.
   Otherwise the entry is freed and the queue's F is written back.

The refill chain fetches each entry's next command after a grant: the
registered context read data of the second command gives the third
command's slot, read in the next cycle, so one link takes two cycles and a
queue that wins every grant is never short of a staged command.

Calendar. The bucket width is the smallest power of two W for which 511 W
covers the largest tag increment (2^20), so W = 2^12 and the top of the
window never shares V's bucket. Buckets are linked lists of queues (head
and tail in the two 256x32 macros, the links in the queue state). The
search finds the lowest occupied bucket at or after V's bucket in the
512-bit occupancy map, in two registered steps (the group of 16 buckets,
then the bucket in it), so a newly filled bucket is seen two cycles after
it fills. A prefetch store of four complete entries (queue, tag
and the first two commands) lies ready for the table. It offers the entry
in the lowest bucket, the oldest of one bucket first, and not the oldest
entry, because a pop can come from a bucket that filled below an earlier
pop's after that pop started. The offer is chosen a cycle ahead.

Inserts and pops run side by side. An insert into an empty bucket is one
write. An insert into an occupied bucket reads the bucket, writes the new
tail two cycles later and leaves the old tail's link in a four-entry FIFO
for the queue state, so a new insert can start in every cycle. The pop
engine reads the lowest bucket and then the head's queue word. While that
bucket stays the lowest it asks for the next queue word in the cycle in
which the link returns, so it pops one queue every three cycles without
reading the bucket again, and it writes the new head back when it lets the
bucket go. The asks toward the queue state are decoded from flops,
including a flag kept beside head and tail that the head is the bucket's
last queue. The returning link only enables a chained ask and passes one
select on its way to ``cal_qsv_queue``. Neither side starts on a bucket
that the other holds, and links
that were waiting when the pop engine took its bucket go to the queue
state before its first pop. No pop starts in the three cycles after an
insert fills an empty bucket, because the map does not yet show it. The
lowest bucket given to the table and the queue state also counts the bucket
being popped, the entry that the prefetch store offers and every popped
queue whose entry is still being built. The buckets of those pops are kept
in order, because pops can follow each other without a gap, and each one
counts until its entry arrives.

A queue sent to the calendar, by a leave of the table or by an activation,
is in neither the table nor the map from then until some cycles after its
insert. The calendar counts these queues from the table's leave, or from
the cycle after the activation, until four cycles after the insert, when
the map shows them. Leaves and activations each reach the inserts in
order, and the insert FIFO marks which kind each insert is, so the queues
under way are kept in two batches with the lowest bucket of each. The
older batch takes the first arrivals of each kind and the newer one takes
its place once it is empty, so a bucket is dropped at most one batch after
its queue arrived.

A winner that leaves the table with a known successor stays backlogged
when that successor counts as staged, although the leave can wait many
cycles in the leave queue. The queue state counts such a leave from the
leave bus unless its pending table holds the successor as unstaged. The
count ends when the activation is among the calendar's queues under way,
when the queue's entry reaches the table's load register, or when the
successor turns out to be unstaged. The lowest bucket is kept over every
leave since the count was last empty. The second lowest bucket given to
the table covers the calendar's queues, the queues under way and these
leaves.

The calendar counts the queues it holds, from the insert to the table's
load. While the table has a free entry for each of them, a winner stays in
the table rather than move to the calendar, so the calendar drains instead
of keeping one or two queues swapping through it.

With more backlogged queues than table entries the rate falls short. The
testbench's calendar run (48 queues, 16 entries) gives 194 grants per
1,000 cycles in the whole sign-off run of the layout of commit 0870424,
against the 490 that it asks for. Each swap between the table and the
calendar costs a leave, a bucket link and a pop on the queue-word pipeline
beside the append that refills the queue, and the pipeline takes one
operation a cycle. In the rate-counter study of commit 866308c the pipeline
issued in about three cycles of four, and the full leave queue stopped the
search in more than half of the cycles.

Credit and parking. Balances and eligibility bits are flops. Each
connection's macro word holds its parked list (head and tail) and the high
bits of its transmit beat counter; the low 8 bits of each
counter are flops, and the macro is written only on their carry, at most
once in 256 beats. Parked-list accesses take priority over counter carries.
An entry whose connection is ineligible is removed from the table by the
second write port's cycle and appended to the parked list; a calendar
queue is parked when it reaches the prefetch. When the balance reaches 289
the list engine reads the list word once and keeps the tail in flops. It
then pops one queue every two cycles: the queue state answers a pop from
the second stage of the queue-word pipeline with the link to the next
queue, and the next pop goes out in the cycle in which that link arrives.
The first pop goes out seven cycles after the credit return. Each queue
returns with start tag max(V, old tag). A counter read or an urgent carry
can take the engine between two pops, and the walk then goes on from the
link it kept. The builder of table entries has
four slots, so the returned queues are loaded at the rate of the pops.
The connection becomes eligible when the list is empty and every returned
queue that went to the table has been loaded, about 14 + 2n cycles after
the credit return for n parked queues of one staged command each.

A grant's debit reaches the eligibility bit only after the table's next
search has begun, so that search must not pick the same connection if the
debit can take it below 289. Each balance row therefore keeps a rich bit,
set while the balance is at least 578 beats (twice the threshold). It is
written with the eligibility bit, from both lanes, so it follows the
row's latest debit even while that debit waits in a spill entry. A
connection that is rich when granted stays eligible after any command,
and the search goes ahead. Otherwise ``elig_hold`` makes the search wait
one cycle. A row that the debit lane is writing in the grant's cycle
counts as poor, and a credit in flight is ignored, which is safe because
a credit only raises a balance. The bit is chosen by ``gnt_conn`` alone,
as one bit of 256. Choosing the whole 16-bit row through the lane's select
and comparing it afterwards missed setup into the table's ``hold_q`` by
33.6 ps at the slow corner in the sign-off run of the CI layout of commit
ee3c44f.

Fetch credit. Each connection's announced fetch credit R is a row of 16
gated flops, and one lane changes the rows. It reads a row in one cycle
and writes it in the next, with the write of the cycle before forwarded. A
release takes its charge of 9 x blocks + 1 from the row, held at zero. An
announcement needs the balance, which it reads through the credit lane of
the balance rows, with that lane's forwarding, in a cycle without a credit
return. A credit return's own result, the new balance, is used as well, so
returns never hold the announcer back. A 256-bit map holds the connections
that wait for a lookup: those whose charge back has reached the row, those
whose credit return went to the debit lane with a grant, and those whose
result could not be used. The map is taken round robin, from above the
last pick. The lane sets the row to balance - 289 when that is above the
row, and queues the difference as a fetch credit word.

Releases and results with a balance above 289 reach the lane through one
queue of three entries, in the order in which they arrived, one a cycle.
The oldest of the queue, of the release and of the result of a cycle goes
to the lane registers, so an idle lane adds no cycle, and the rest join the
queue. A result joins only while the queue keeps room for one more entry,
so a release always finds room, and a result that does not join goes back
to the map. So does an announcement that finds the three-word queue of
fetch credit words full. A first form gave releases the lane and sent a
losing result back to the map, where its next lookup came round in step
with releases every second cycle and lost again. A second one held such a
result for a cycle, but sent later results back to the map while it was
held, and the map's lookups wait for cycles without a credit return, so
the workload run fell to 744 beats per 1,000 cycles.

The balance that an announcement uses misses only the debits of grants
made from its read on, because of forwarding. A release word comes five
cycles after its grant at the earliest, so the release of a command
granted after the read joins the lane queue behind the result, and its
charge back is written after the announcement. The stale part of the
balance is then covered by U, as the interface's argument needs. A release
marks its connection in the map once its charge back is written, and the
lookup that follows sees it. The rows and the map are cleared with the
balances while the list engine clears the bank.

Tag ages. A queue's 2-bit age is cleared when its finish tag is stored and
advances, saturating at 2, each time V crosses a multiple of 2^21. A queue
whose age is 2 returns with S = V.

Transmit
--------

Grant to first beat, with no contention:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - grant registered, with the command's slot and first staging unit
   * - 1
     - context and staging macros take their addresses
   * - 2
     - context and staging read data registered
   * - 3
     - bank select registered, context word registered in the transmit unit
   * - 4
     - header built from the registered word and merged into the ``tx_``
       output flop, ``tx_tvalid``

The transmit unit reads payload beats in output order into a four-beat
buffer ahead of the output register, reading the next command's context and
first beat while the current command streams, so commands follow each other
without a gap.
Output beat j of a data PDU holds the last 24 bytes of payload beat j - 1
and the first 40 bytes of payload beat j; a 24-byte carry register holds
the former.

A command's context word often lands in the cycle in which the assembler
loads the command, and it arrives late from the context store's bank select.
In that case the word only goes into landing registers, and the first beat
is built from them in the next cycle. The word leaves no time for any logic
in its own cycle, so three results are made in the next cycle from the
landing registers: whether the length exceeds the PDU size, the packet
length (length + 24), and the byte enables of the first beat. The compare
takes the PDU size and its two masks, which were loaded with the command.
The byte enables differ from all ones only for a command of 40 bytes or
less, which is a single beat. The assembler's own registers are loaded from
the landing registers at the end of that cycle. The intake writes two flags
of the length into the word (40 bytes or less, not zero), so the emit and
end-of-PDU logic of the first beat sees only a select of flops as well.

The load decision picks the next value of every register of the command
and PDU being assembled, so it is kept short. The queue entry to load is
picked by two one-hot copies of the load pointer, one for the command
fields and one for the PDU fields, and the match of a landing context with
that entry is registered a cycle ahead. The assembler has its own copies
of the skid's valid bit and of the response flag, so that the decision
does not wait on the copies that serve the output register in the north
band. The slot, queue and PDU size of a command sit behind a clock gate
of their own, enabled by the load alone.

Release. Each output beat carries a side word through the output and skid
registers: the slot, the PDU and response flags, the end of the command,
and the command's length in 512-byte blocks, which the assembler takes
from the length when it loads the command, or from the landing registers.
The event registers take the side word of the beat in the output register,
and in the cycle after the transfer of a command's last beat they give
``rel_valid`` with the slot, the blocks and the connection. The config
unit registers the release word from them, two cycles after the transfer.

The context read request of a granted command goes to the context store
in the grant's cycle. The slot of the oldest waiting command is held in
flops for both outcomes of the previous request, as zero when no command
waits, so the granted slot reaches the request through a single AND-OR gate.

The output beat is built next to the output register in the north band,
in eight lanes of 64 bits. No decision made in a cycle reaches the 512 data
bits in that cycle.
Each lane has its own flops for the signals that select or mask its bits:
the beat buffer's read pointer, the skid's valid bit, the landing flag, and
the response, first-beat, end-of-PDU and payload flags of the beat. They
are loaded a cycle ahead from the same next-state logic as the assembler's
own flags. The byte enables of a PDU's last beat are decoded into flops
whenever the PDU's packet length is loaded, so a byte enable is one select
of flops of its lane. For example, a PDU of 1,000 bytes has a packet length
of 1,024, and its last beat keeps all 64 bytes, while one of 100 bytes has
124 and keeps bytes 0 to 59. The first beat after a landing is the
exception. Its header fields pass the length compare made in that cycle,
which reaches only the 29 bits of the PDU length, the data length and the
last-PDU flag, and its byte enables are decoded from six bits of the
landed length and the 40-byte flag. Synthesis keeps every register by
name, so the copies stay separate flops.

Staging addresses. A command's beats fill its units in order, four beats a
unit, and beat i lies in bank (u + i) mod 4, where u is its first unit, in
the row of the unit that holds it. Each unit's successor is held in a
256-entry link table in flops; free units are marked in a 256-bit map,
and the lowest free unit is taken first. Reads
have priority; each bank's two-beat write buffer absorbs the conflicts.
The row of a first beat read straight from the grant arrives late, so each
pair of macros has an address select of its own in its channel, with its own
copy of the buffered rows and of the read pointer. A single select for a
bank would drive one net across all eight columns.

Pass-through
------------

``pt_in`` is registered in the west strip (stage 1) and again in the east
strip (stage 2), which drives ``pt_out``. Both stages reset to zero.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Power (assumed)
   * - Command contexts, 2,048 x 128
     - ``fakeram_256x128``
     - 8
     - 5 mW each
   * - Queue state, 1,024 x 64
     - ``fakeram_256x64``
     - 4
     - 3 mW each
   * - Calendar head and tail, 512 x 32
     - ``fakeram7_256x32``
     - 2
     - 3 mW each
   * - Connection state, 256 x 64
     - ``fakeram_256x64``
     - 1
     - 3 mW
   * - Staging, 4 banks x 8
     - ``fakeram_256x64``
     - 32
     - 3 mW each
   * - Total
     -
     - 47
     - 157 mW

The macros' Liberty is typical only, so they are timed with a 10% derate
and every figure that rests on them is an estimate.

Floorplan
---------

The core is a rectangle of 1.4:1 with its long side east-west. Payload
enters on the south edge under the staging array in the east half, rises
through the four banks and leaves on the north edge through the transmit
band. The scheduler and its memories sit in the west half, beside the
``cmd_`` and ``sts_`` pins on the south edge and the ``crd_`` pins on the
north edge, so no path of the fairness loop crosses the die. The two
pass-through stages sit in narrow strips along the west and east edges.

The boxes below are those of the first outline, 352 x 252 um. The floorplan
script sizes each box from its unit's synthesized area, with no region above
65% local density. The outline itself was frozen at RTL freeze at a core of
376.11 x 268.65 um (see Frozen outline below).

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - Contents
   * - West strip
     - x 0 to 6
     - pass-through stage 1, ``pt_in``, ``fab_clk`` and ``fab_rst_n`` pins
   * - East strip
     - x 346 to 352
     - pass-through stage 2, ``pt_out`` pins
   * - Staging array
     - x 148 to 340, y 36 to 214
     - 32 x 256x64 in 8 columns, one for each 64-bit slice of a beat, with
       banks 0 to 3 stacked from south to north
   * - Staging south band
     - x 148 to 346, y 0 to 36
     - payload input stage, write buffers, allocator, ``pay_`` pins
   * - Transmit north band
     - x 148 to 346, y 214 to 252
     - read registers, header build and merge, ``tx_`` output stage and
       pins
   * - South logic band
     - x 6 to 148, y 0 to 16
     - intake, configuration and statistics, ``cmd_``, ``sts_`` and
       ``scan_`` pins
   * - Queue-state row
     - x 6 to 148, y 16 to 62
     - 4 x 256x64 and 2 x 256x32 in three pairs, with the queue-state and
       calendar pipelines in their channels
   * - Context array
     - x 50 to 148, y 62 to 240
     - 8 x 256x128 in two rows of four columns, in two pairs
   * - Scheduler core
     - x 6 to 50, y 62 to 206, and x 28 to 50, y 206 to 252
     - active-flow table, calendar search and prefetch, credit balances
   * - Credit corner
     - x 6 to 28, y 206 to 252
     - 1 x 256x64 in MY with its pins facing the scheduler core, ``crd_``
       pins above it

Macro arrays. Each of the kit's macros has its signal pins on M4 along one
vertical edge, the west edge in R0 and the east edge in MY. Macros are
therefore placed only in R0 or MY, on the row grid with a 2 um halo, and in
pairs (MY on the left, R0 on the right) whose pin edges face a common
channel 12 um wide. The channel holds the wrapper's input flops and read
register, so every macro pin reaches its flop within a few microns. In the
staging array the channels also hold the read muxes and the hold buffers.
The pairs of the staging array are 45.44 um wide, and four of them with
their halos give the array's 192 um. Four banks of 42 um with their halos
give its 178 um.

Layers. Signals are routed on M2 to M7. The macros' obstructions end at M4,
so M5 to M7 pass over them. The staging buses (payload up from the south
band, read data up to the transmit band) run north-south on M5 and M7. The
pass-through bus runs east-west on M6 straight across the array, so the two
cross at right angles on different layers and never share a track. Pins on
the north and south edges are on M5 or M7, and pins on the west and east
edges are on M4 or M6. The edge and layer of each port group are given in
the integration notes (Tumbes-TXS integration notes, Pins).

Supply. The straps are on M9 (vertical) and M8 (horizontal) only, and M3 to
M7 are left to the signals. Each net has an M9 strap every 8 um, 2.9 um wide,
so the two nets leave 1.1 um between them (the kit asks for 1.0 um between
wide M9 wires). Every cell rail meets each M9 strap of its net through a
stack of two cuts a layer, and the macros' M4 supply bars meet the straps
above them the same way. The M8 straps are 0.1 um wide over the middle of
each row, the nets taking turns. The grid generator keeps them only over the
macro arrays, because over the cell rows every M8 to M9 cut would lie next
to a rail stack, so the flow draws the rows' straps itself. Each stays 50 nm
clear of other M8 shapes at its sides and 200 nm at its ends, ends nowhere
beside a stack's pad, and is joined to every M9 strap of its net that it
crosses. M8 carries no signals, so these straps cost no routing. The 65 nm
between a strap and a rail stack's pad meets the technology LEF's 40 nm, but
the DRC deck's M8.S.6 asks 120 nm beside an edge 120 to 500 nm long, a rule
that stock blocks break too and that sign-off does not judge. Where the stacks at a
macro's edge cut an M8 strap on both sides, the piece left under a single
M9 strap is removed, because it joins nothing but that strap and its end
would lie 40 nm from a stack's M8 pad, where the kit asks for 80 nm.

For the static drop analysis the supply comes from a flip-chip bump array of
40 um pitch for each net, with VSS offset from VDD by 20 um in both
directions and the array centred on the die with every pad on it. VDD takes
the columns nearest the west and east edges and VSS the rows nearest the
south and north edges. A bump's pad is 16 um square and feeds every M9 strap
of its net that lies wholly under it, along the strap's length under the
pad, which is given as five points a strap width apart. That gives 600 VDD
and 630 VSS feed points on the current die. The strap width was chosen by
the trials in the run records (M9 strap trials for static drop).

Sizes and margins
-----------------

Credit threshold
~~~~~~~~~~~~~~~~

A connection must hold enough credit for the largest command before it is
granted, because the whole command is debited in the update step. The
largest is 16 KB sent at 512-byte PDUs. Each PDU is 24 + 512 = 536 bytes,
which takes 9 beats, so the 32 PDUs take 288 beats and the response one
more, 289 in all. Larger PDUs need fewer beats (259 at 8 KB), so the
threshold is 289 beats and no balance can go below zero.

Staging
~~~~~~~

A beat is 64 bytes, and one bank is eight 256x64 macros side by side, one
for each 64-bit slice, so a bank holds 256 beats. Four banks give 1,024
beats, or 64 KB. The allocation unit is one row across the four banks
(4 beats, 256 bytes), so there are 256 units, numbered by the 8-bit first
unit field of the context word. The largest command takes 64 units, so four
of them fill the buffer, and the buffer covers 1,024 cycles (890 ns) of the
transmit stream at full rate.

Beat i of a command lies in bank (u + i) mod 4, so a payload write and a
transmit read step through the banks at the same rate. When the two meet on
a bank the read goes first and the write waits one cycle in its bank's
buffer. The following writes then trail the reads by one bank and meet them
no more, so one buffered beat for each bank sustains both streams. The
second beat takes the write that arrives in the cycle after a buffer fills,
because ``pay_tready`` comes from a flop and falls one cycle late.

Calendar bucket width
~~~~~~~~~~~~~~~~~~~~~

A new start tag lies at most 2^20 (the largest tag increment) past V. With
buckets W wide it lands at most ceil(2^20 / W) buckets past V's bucket, and
it must not reach the 512th, which is V's own bucket again. The condition
is 511 W >= 2^20. W = 2^11 gives 1,046,528, short of 1,048,576, so W = 2^12
and a new tag lies at most 256 buckets ahead. The calendar spans 2^21 of
tag space.

Tag window and age step
~~~~~~~~~~~~~~~~~~~~~~~

Tags are 24 bits and two tags compare correctly by their signed difference
while they lie within 2^23 of each other. Tags in the table and the
calendar lie between V and V + 2^20, and a tag that V has passed compares as
V, so they are always inside that window. A stored finish tag F is at most
V_s + 2^20, where V_s is V when it was stored. A grant moves V by at most
2^20, so V crosses at most one multiple of 2^21 in one step.

While a queue's age is below 2, V has crossed at most one multiple of 2^21
since F was stored, so V - V_s is below 2^22 and V - F lies between -2^20
and 2^22. That is well inside 2^23, and max(V, F) is exact. When the age
reaches 2, V has crossed two multiples, so V - V_s exceeds 2^21 and V is
beyond F. The queue then returns with S = V, which is what max(V, F) would
give if the comparison could still see it.

Timing budget
~~~~~~~~~~~~~

At the slow corner (SS, 0.63 V, 100 C, 5% OCV) a ``sched_clk`` cycle leaves
869.5 - 26 = 843.5 ps before clock skew. The kit's macros give read data
218 ps after the clock in their typical-only Liberty, and with the 10%
derate we take 240 ps (an estimate). The read data therefore goes straight
into the wrapper's read register in the channel beside the macro's pins,
which leaves about 600 ps for that short wire and the flop's setup. The
macros' input setup is 50 ps, or 55 ps derated, and their inputs come from
flops through at most a bank select.

A ``fab_clk`` cycle leaves 800 - 24 = 776 ps for the pass-through path from
the west strip to the east strip, about 340 um of M6. With the layer RC
fitted to this block's extraction (M6 at 11.9 ohm and 0.161 fF a micron)
that wire is about 4.0 kohm and 55 fF, and its delay is near 0.4 RC, or
87 ps. Any repeater
needed for slew goes in a staging channel. The port budgets are given in
the integration notes (Tumbes-TXS integration notes, Port budgets).

First outline
~~~~~~~~~~~~~

The 47 macros cover 37,900 um2 (8 x 16.72 x 84, 37 x 16.72 x 42 and
2 x 8.36 x 42). The first estimate of placed cells was about 17,000 um2,
from some 23,000 scan flops (``SDFHx1``, 0.3645 um2 each) with the other
logic, the clock tree and repair. At 62% utilization that needs
88,600 um2 of core, which at 1.4:1 is 352 x 252 um (88,704 um2, 61.9%).

Counting the storage that the specification places in each unit gives
about 42,000 flops, nearly twice the first estimate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Main storage
     - Flops
   * - ``txs_passthrough``
     - two stages of 544
     - 1,088
   * - ``txs_intake``
     - input register and two-entry skid buffer, 3 x 129
     - 390
   * - ``txs_config``
     - nine 64-bit counters, ``CONTROL``, ``MAX_PDU``, read snapshot,
       ``sts_`` output
     - 740
   * - ``txs_context_store``
     - 8 read registers of 128, write data, bank addresses, update hold
     - 1,400
   * - ``txs_staging``
     - 2,048 staged flags, 32 read registers of 64, 8 write buffer beats of
       520, unit link table and free-unit FIFO of 256 x 8 each, input
       stage
     - 12,950
   * - ``txs_queue_state``
     - 1,024 two-bit ages, 4 read registers of 64, pipeline and forwarding
     - 2,700
   * - ``txs_calendar``
     - 512-bit occupancy map, 2 read registers of 32, prefetch store of 4
       entries of 149
     - 1,270
   * - ``txs_active_flow_table``
     - 64 entries of 151 bits, order matrix of 64 x 63 / 2, V
     - 11,850
   * - ``txs_credit``
     - 256 balances of 16 bits, 256 eligibility bits, 256 low counter parts
       of 8 bits, read register
     - 6,580
   * - ``txs_transmit``
     - output register and skid buffer (2 x 586), 24-byte carry, header
       build, next command's context and first beat, grant queue
     - 2,860
   * - ``txs_sync``
     - two synchronizers of 3
     - 6
   * - Total
     -
     - 41,834

The fetch credit came after the outline was frozen. It adds 256 rows of
16 bits, a 256-bit map and the announcer's queues to the credit unit, which
holds 12,349 flops in the synthesized netlist of commit 24d208e against
7,670 before the change, and about 24 flops to the transmit unit. It is not
in the table.

A table entry holds the queue (10 bits), connection (8), start tag (24), a
valid bit and two state bits, and for each of two commands the slot (11),
tag increment (21), beat count (9), PDU size code (3), first unit (8) and a
valid bit.

The flops alone are 15,300 um2. With the same allowance for the other logic
as before (8,600 um2), the placed cells come to about 23,900 um2 and the
core to about 99,600 um2, some 373 x 267 um. The scheduler core is the
tightest region. Its units hold some 19,000 flops (6,900 um2) before any
logic, while its first box of 7,350 um2 allows 4,800 um2 of cells at 65%
density. The first outline and its boxes therefore serve only the trial
placement, and trial synthesis sets the outline and the boxes before RTL
freeze.

Frozen outline
~~~~~~~~~~~~~~

The outline was frozen at the RTL freeze (commit db6e63a) from that
commit's netlist after the scan swap: 37,921 um2 of macros and 22,064 um2
of cells. The floorplan script takes the width that puts the macros and the
cells, with 10% growth for the tree, repair and taps, at 62% of the core,
then widens it until the scheduler core holds its units at 65% density.
That gave 6,965 sites by 995 rows, a core of 376.11 x 268.65 um (1.40:1),
at 59.4% utilization before placement and 61.6% with the growth
allowance. With 2.16 um from core to die on each side the die is
380.43 x 272.97 um (103,846 um2). From the freeze on, ``flow/settings.tcl``
holds these row and site counts, and the region boxes still follow each
unit's synthesized area inside them.

Scan chains. The ``sched_clk`` flops, about 36,300 in the layout of commit
68a5110, make chains 0 to 13 about 2,590 flops long, so one load takes about
26 us at 100 MHz. Chains 14 and 15 hold 544 flops each. The chains are first
stitched by location after the first placement, and stitched again after the
clock tree in the order of a walk of each clock's tree, so that neighbours in
a chain hang on the same leaf buffer. A scan link between leaves sees the
skew between them at the fast corner, and with some 1,100 clock gates that
skew reaches 100 ps. Stitched by location alone, 12,500 scan inputs needed
hold buffers; in tree order 129 did. The last register of a chain drives
``scan_out`` in both modes, so it is a port register and its clock must
arrive near the clock's mean. Of the last 256 registers in tree order, the
one without a clock gate that is nearest the mean at the slow corner is
moved to the end of the chain. Registers behind the credit unit's gates
moved by up to 45 ps from where the tree builder put them once they were
routed, which is why they end a chain only where nothing else is near.

Placement. After detailed placement the flow repairs setup with ideal
clocks, as a placement optimization does, and the placed target (no worse
than -43 ps at the slow corner, 5% of the period) is judged after it. The
timing before that repair is kept beside it. In the CI flow of commit
14b4538 it was -100.0 ps, set mostly by flops of drive x1 that synthesis
left on loads of 7 to 13 pins, and the repair, 33 s at four threads, took
it to +61.9 ps. With the layer RC refitted with the clock nets (commit
a757901) it was -53.8 ps before the repair and +46.3 ps after it, and with
the clock wires from M4 up (commit 2712a1d) -128.3 ps and +60.5 ps, and in
the flow of commit 866308c -116.0 ps and +41.4 ps. The
repair also takes buffers out, and in that flow it took out the one on
``pt_in[194]``, so after the placement's and the tree's repairs every input
that meets logic directly gets a buffer again.

Clock trees. Clock wires run on M4 and above. With M5 as their lowest layer
the router took leaf nets under the north pins three to five times round
their span (four registers in a 26 x 6 um box got 131 um of wire, 67 um of
it on M7), and the clock-pin slew reached 88 to 116 ps at the slow corner.
A leaf cluster spans at most 30 um, because each credit balance row has its
16 registers spread over 90 to 120 um behind one clock gate, where a single
buffer gave 110 ps once routed. The routing ECO routes every clock net whose
slew is over 50 ps at the slow corner again and makes its buffer driver two
sizes larger. The 32 staging SRAMs hang on
their own clock buffers two levels above the leaves, so they are clocked up
to 53 ps (slow corner) before their registers. That gives their write-data
pins the hold that the macros ask for, and costs setup only on the staging
address pins, which have room for it. The other 15 macros stay on the
register tree's leaves, because clocking the context store early left its
address pins 409 ps short of setup. Hold repair then adds about 17,000
buffers, mostly on the SRAM write-data pins and on input ports, whose
minimum delay of 0 ps against the mean clock arrival meets a capture clock
that is 5% late.

Static drop
~~~~~~~~~~~

The limit is 3% of the supply on each net. That is 18.9 mV at the slow
corner's 0.63 V and 21 mV at the kit's nominal 0.7 V. The sign-off run
judges the static drop at the typical corner, against 21 mV, and we size the
mesh for 18.9 mV so that it also holds at the slow corner's supply. The
macros are assumed to draw 157 mW (see Memories), which is 224 mA at 0.7 V,
or about 4 mA for each of the 54 bumps of a net. The cells' current is
added from the workload run's activity once it has been measured.

The edges are the weak places. Each net's bump columns are 40 um apart, so
one net always lacks a column within about 28 um of the west or east edge.
VDD has columns 10 um in from both edges and VSS only from 30 um, so the
VSS straps of the west strip are fed sideways over M8 and the rails. The
pass-through's first stage sits in that strip, so its flops read the worst
VSS drop. In the whole sign-off run of commit bc1d126 the credit macro, 3 mW
at the north-west corner on two unfed VSS straps, gave 5.06% of VSS drop.
The credit macro now sits 4 um further east, where it spans a fed strap of
each net.

We probed the routed layout of commit 235b3a7 with the router's drop
analysis, the instance powers of its sign-off part run and the sign-off
layer resistances, fed under the whole pad. With M8 only over the macros,
the worst VSS point (a pass-through flop at 7.3, 20.0 um) read 2.98%, and
setting one layer's resistance to zero at a time gave 1.61% for the rails,
2.36% for the cuts, 2.37% for M8 and 2.57% for M9, so the rails carried the
current between the M9 straps. Four cuts a layer in the stacks read VDD
2.25% and VSS 2.79% but cost 80 ps of routed slack. The M8 straps over the
rows read VDD 2.10% and VSS 2.18% with two cuts.

Verification plan
-----------------

The specification and a Python reference model come before the RTL. The
self-checking testbench is written from the specification by someone other
than the RTL's author. It checks every byte of every transmit packet, the
header fields, offset order, the response after the last data PDU, each
credit balance and, where the run allows it, the exact grant order of the
reference model. The grant is not seen at the ports, so the testbench
checks payload to first beat (at most 24 cycles) in place of grant to
first beat. The testbench frees a slot only when it sees the slot's
release word.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - Sustained random traffic on many queues and connections. It prints
       ``FIGURE tx_beats_per_kcycle N`` and ``FIGURE grants_per_kcycle N``
       over a window of 8,192 cycles, shows no transmit bubble while
       payload and transmit both stream, and gives the activity for power.
   * - ``single_queue``
     - One queue of one-beat commands with responses keeps winning and
       gets 500 grants per 1,000 cycles, with every ``tx_`` cycle used.
   * - ``exact_order``
     - Queues are loaded with the scheduler disabled and then enabled. The
       grant order matches the reference model exactly.
   * - ``split_read``
     - The later parts of split reads land first. Offsets leave in order,
       the response leaves last, and ``ORDER_COUNT`` counts each breach.
   * - ``aging``
     - One queue idles and another is parked while V moves more than 2^23.
       Both come back in the model's order.
   * - ``credit_parking``
     - Balances of 289 to 300 beats with back-to-back grants, and no
       balance below zero. Queues of different weights park on one
       connection and keep their service ratio. Parked queues return while
       a queue with increment 2^20 runs on another connection, and V never
       decreases. Parking runs at the full grant rate, and
       ``CONN_TX_BEATS`` is read back at the end.
   * - ``max_pdu``
     - ``MAX_PDU`` changes in mid-traffic. Each command keeps the size it
       was loaded with, and every balance returns to its start value.
   * - ``staging_full_config``
     - Staging fills and ``pay_tready`` holds the data mover back.
       Configuration writes and reads and statistics reads run during
       traffic, with release words between the halves of an answer. Two
       connections lose their credit while the data mover keeps the fetch
       rule, and the other connections keep sending.
   * - ``calendar``
     - 128 backlogged queues on a 64-entry table, and tags near
       V + 2^20. Grants keep one every two cycles, and the order holds to
       within one bucket.
   * - ``resets``
     - Each reset alone and both together, in mid-traffic, at the minimum
       length, from a random start state, and with an access in the first
       cycle after each reset ends. Credit returns sent in the reset and
       early in the recovery time are dropped, and the bench's transport
       engine is reset with the block.

No signal passes between the two clocks, so there is no transfer between
clocks for the resets to interrupt.

Protocol models. The credit, parking and ordering rules and the table's
reinsertion pipeline are checked in Murphi before their RTL is written, at
the smallest sizes at which requests collide. The message model exchanges
grants, debits, credit returns, parking, returning and release words, and
treats any message that a state does not expect as an error. The pipeline
model steps the two-cycle loop cycle by cycle with the table, the calendar
prefetch and the parked lists, and with only the stalls and bypasses that
this specification states. Both check that no balance goes below zero, that
no ineligible connection is granted, that each queue's commands leave in
order, that V never decreases, and that nothing deadlocks. ``make model``
runs them outside CI. Each counterexample becomes a bench case, and a model
that runs past five minutes is cut down, with what it leaves out written
here.

Gate-level runs. The testbench also runs on the synthesized and the routed
netlists as part of the sign-off run.

Scan shift. A simulation of the routed netlist in ``shift`` mode shifts a
pattern through each of the 16 chains and checks it at ``scan_out``, with
the lengths and inversions taken from the chain list that the layout flow
writes. It is part of ``make signoff``.

Four-state reset. A short simulation starts with every flop unknown,
applies both resets for their minimum length and checks that ``cmd_ready``,
``pay_tready``, ``tx_tvalid``, ``sts_valid`` and ``pt_out`` are known after
reset and stay at their reset values until the block is ready.

Floorplan check. A script in CI holds the placed design to the floorplan
and scan targets: utilization, macro orientation, halos, overlaps, region
fit and local density, pin edges and layers, signal layers M2 to M7 and
supply on M8 and M9, and chains (16, balanced to within 5%, no mixed clocks,
none ending on a synchronizer's first stage).

Trial synthesis. After every synthesis a script counts cells and flops by
unit against the planned 82,000 instances and the sign-off capacity of
about 110,000 cells, and gives the area by unit that sizes the regions.

Equivalence. The last netlist of the CI flow is proved equal to the RTL,
with ``scan_en`` held at 0 and the scan outputs removed from both. Only a
proof counts as a pass.
