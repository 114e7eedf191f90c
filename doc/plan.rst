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
       per-connection transmit counters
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

Shared formats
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
   * - [127:123]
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
``app_ready``, ``app_slot``, ``app_queue``, ``app_conn``, ``app_inc``,
``app_length``, ``app_resp``). A context read accepted after the write
returns the new word.

Context store ports. Each read port (``ctx_rf_`` for the refill and other
queue-state reads, ``ctx_tx_`` for the transmit unit) takes ``X_valid`` and
``X_slot`` in cycle c; ``X_ready`` is combinational in the same cycle. An
accepted read returns ``X_rvalid`` and ``X_rdata`` in cycle c + 2, straight
from the wrapper's read register, so a registered link can drive the next
address in that cycle. ``ctx_rf_ready`` is always high: the refill port has
priority over every other access. The update port (``ctx_upd_valid``,
``ctx_upd_ready``, ``ctx_upd_slot``, ``ctx_upd_field``, ``ctx_upd_value``)
changes one field (``CTX_FIELD_NEXT`` writes the next slot and sets its
valid bit; ``CTX_FIELD_UNIT`` writes the first unit) by read-modify-write,
and returns the word as it was before the change on ``ctx_upd_rvalid`` and
``ctx_upd_rdata`` in cycle c + 2. Bank priority in each cycle is refill
read, transmit read, the write half of an update, the read half of an
update, intake write. Every read and update returns the word as changed by
every write and update accepted before it.

Staging to queue state. When a payload packet's last beat is written, the
staging unit presents ``stg_done_valid`` with ``stg_done_slot`` and
``stg_done_unit`` (the command's first unit) and holds it until
``stg_done_ready``. The queue state takes it only in a cycle in which its
``CTX_FIELD_UNIT`` update of that slot is accepted. The slot's staged flag
is set by that transfer, so any context read that sees the flag set also
sees the unit. ``stg_query_slot`` in cycle c gives ``stg_query_staged`` in
cycle c + 1 (the flag as it stood at the end of cycle c). The transmit unit
clears a slot's flag when it starts reading the command.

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
command's last beat has been transferred and its staging units are free.
Counter pulses go to the config unit: ``cnt_tx_beat``, ``cnt_pdu``,
``cnt_resp`` (transmit), ``cnt_pay_beat`` (staging), ``cnt_cmd``,
``cnt_illegal`` (intake), ``cnt_grant``, ``cnt_order``, ``cnt_credit``
(scheduler).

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
slot already staged, or the staged event of the head arrives. The staged
event's update returns the slot's context, whose queue field leads to the
queue state word.

Active-flow table. Each entry holds the queue, connection, start tag, and
for the queue's first two commands the slot, tag increment, beat count, PDU
size and first staging unit. The loop is two cycles.

1. Search. An order matrix, updated whenever an entry is written, gives
   each entry's rank among the valid entries by (tag, queue). The winner is
   the valid, eligible entry whose row shows no valid, eligible entry before
   it. Entries whose tag V has passed compare as V.
2. Update. V takes the winner's tag (compared as max(S, V)). F = that tag +
   increment. The winner's connection is debited by the command's beats and
   its eligibility bit recomputed before the next search. If the second
   command is present and staged, the entry shifts it into first place and
   takes S = F; if F lies beyond the calendar's lowest occupied bucket the
   queue moves to the calendar instead and a prefetched calendar entry
   takes its place. Otherwise the entry is freed and the queue's F is
   written back.

The refill chain fetches each entry's next command after a grant: the
registered context read data of the second command gives the third
command's slot, read in the next cycle, so one link takes two cycles and a
queue that wins every grant is never short of a staged command.

Calendar. The bucket width is the smallest power of two W for which 511 W
covers the largest tag increment (2^20), so W = 2^12 and the top of the
window never shares V's bucket. Buckets are linked lists of queues (head
and tail in the two 256x32 macros, the links in the queue state). The
search finds the lowest occupied bucket at or after V's bucket in the
512-bit occupancy map. A prefetch FIFO of four complete entries (queue, tag
and the first two commands) lies ready for the table, filled at one entry
every two cycles.

Credit and parking. Balances and eligibility bits are flops. Each
connection's macro word holds its parked list (head, tail, returning flag)
and the high bits of its transmit beat counter; the low 8 bits of each
counter are flops, and the macro is written only on their carry, at most
once in 256 beats. Parked-list accesses take priority over counter carries.
An entry whose connection is ineligible is removed from the table by the
second write port's cycle and appended to the parked list; a calendar
queue is parked when it reaches the prefetch. When the balance reaches 289
the list is walked, one queue every two cycles, and each queue returns with
start tag max(V, old tag). The connection becomes eligible when the list is
empty.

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
     - bank select and header build registered
   * - 4
     - header merge into the ``tx_`` output flop, ``tx_tvalid``

The transmit unit prefetches the next command's context and first beat while
the current command streams, so commands follow each other without a gap.
Output beat j of a data PDU holds the last 24 bytes of payload beat j - 1
and the first 40 bytes of payload beat j; a 24-byte carry register holds
the former.

Staging addresses. A command's beats fill its units in order, four beats a
unit, and beat i lies in bank (u + i) mod 4, where u is its first unit, in
the row of the unit that holds it. Each unit's successor is held in a
256-entry link table in flops; free units are in a 256-entry FIFO. Reads
have priority; each bank's two-beat write buffer absorbs the conflicts.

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
     - 155 mW

The macros' Liberty is typical only, so they are timed with a 10% derate
and every figure that rests on them is an estimate.
