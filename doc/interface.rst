Tumbes-TXS interface
====================

Tumbes-TXS takes parsed read commands on the command link, stages each
command's payload from the back-end data mover, picks the next command by
start-time fair queuing over 1,024 submission queues and sends the command's
data PDUs and response capsule to the transport engine. This document gives
everything that is seen at the ports: signals, packet formats, registers,
timing of resets, and the outcome wherever two requests meet on one slot,
queue, connection or memory. It is the document the testbench is written
from.

All fields are little-endian. Byte 0 of a 512-bit beat is ``tdata[7:0]``.
"Beat" means one 64-byte transfer on ``pay_`` or ``tx_``.

Ports
-----

Every output comes from a flop. Every input is registered at the block
edge except ``cmd_valid``, ``cmd_data[127:126]``, ``pay_tvalid``,
``pay_tlast``, ``pay_tuser`` and ``tx_tready``, which pass handshake logic
before their first flop, and ``scan_en``, which also drives the clock gates.
All ports except ``pt_`` and ``fab_`` ones are on ``sched_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``sched_clk``
     - in
     - 1
     -
     - scheduler clock, 1.15 GHz (869.5 ps)
   * - ``sched_rst_n``
     - in
     - 1
     - async
     - scheduler reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - pass-through clock, 1.25 GHz (800 ps), asynchronous to ``sched_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - pass-through reset, active low
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 128
     - sched
     - command link (valid/ready)
   * - ``sts_valid``, ``sts_data``
     - out
     - 1, 64
     - sched
     - status words, no back-pressure
   * - ``pay_tvalid``, ``pay_tready``, ``pay_tdata``, ``pay_tkeep``, ``pay_tlast``, ``pay_tuser``
     - in, out, in, in, in, in
     - 1, 1, 512, 64, 1, 11
     - sched
     - payload AXI4-Stream from the data mover, ``tuser`` is the command slot
   * - ``tx_tvalid``, ``tx_tready``, ``tx_tdata``, ``tx_tkeep``, ``tx_tlast``, ``tx_tuser``
     - out, in, out, out, out, out
     - 1, 1, 512, 64, 1, 8
     - sched
     - transmit AXI4-Stream to the transport engine, ``tuser`` is the connection
   * - ``crd_valid``, ``crd_data``
     - in
     - 1, 32
     - sched
     - credit returns, no back-pressure
   * - ``pt_in``, ``pt_out``
     - in, out
     - 544, 544
     - fab
     - receive block's host-write bus, two cycles of latency
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - both
     - scan shift enable and 16 chains; ``scan_en`` is 0 in functional mode

Handshakes follow AXI4-Stream rules: a transfer happens on a rising edge
where valid and ready are both high, and a source never withdraws valid or
changes its data before the transfer. ``cmd_ready`` and ``pay_tready`` come
straight from flops and may fall while valid is high.

Command link
------------

Every transfer on ``cmd_`` is one packet of 128 bits. Bits [127:126] give
its type.

Read command (type 0)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range
   * - [10:0]
     - slot
     - 0 to 2,047, chosen by the sender
   * - [20:11]
     - submission queue
     - 0 to 1,023
   * - [28:21]
     - connection
     - 0 to 255
   * - [43:29]
     - length in bytes
     - 1 to 16,384
   * - [64:44]
     - tag increment
     - 1 to 1,048,576 (2^20)
   * - [65]
     - response flag
     - 1 when a response capsule follows the last data PDU
   * - [81:66]
     - command identifier (CID)
     - any
   * - [113:82]
     - data offset in bytes
     - any; the offset of the command's first byte in the host read
   * - [125:114]
     - reserved
     - 0

The tag increment is the queue's weight already turned into virtual time
(length over weight) by the sender. A submission queue belongs to one
connection, so every read command of a queue must carry the same connection;
the outcome of a queue's commands naming different connections is
undefined. A slot is busy from the transfer of its
read command until the block sends the slot's release word on ``sts_``. A
read command for a busy slot must not be sent; the outcome of one is
undefined.

Configuration write (type 1) and read (type 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Write (type 1)
     - Read (type 2)
   * - [11:0]
     - register address
     - register address
   * - [75:12]
     - data [63:0]
     - [19:12] request tag, the rest 0
   * - [125:76]
     - reserved, 0
     - reserved, 0

Type 3 is reserved. Such a packet is accepted, dropped and counted in
``ILLEGAL_COUNT``.

Packets take effect in the order they are accepted. A read returns the
register as it stands after every earlier packet has taken effect. It also
includes every transfer on ``tx_`` up to the edge that transfers the read
packet, every transfer on ``pay_`` and ``crd_`` at least one cycle before
that edge, and every grant made before it. ``ORDER_COUNT`` includes a breach
in every read packet transferred 2 or more cycles after the breaching
command counts as staged (see Scheduling), and one cycle later for each
other breach counted at the same time. Only one read is
outstanding: a read packet is not accepted (``cmd_ready`` low) until the
previous read's last answer word has been sent.

A write to ``CONTROL`` or ``MAX_PDU`` takes effect at most 4 cycles after
the packet is accepted. When ``CONTROL`` is set while queues of eligible
connections are backlogged, the first grant is made 4 cycles after the
write's transfer, and on an otherwise idle block its first beat leaves on
``tx_`` 8 cycles after that transfer.

Registers
---------

Registers are 64 bits. A write to a read-only or unmapped address is
ignored, and a read of an unmapped address returns 0. Counters are reset
only by ``sched_rst_n``, count modulo 2^64 and are never cleared by a read.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CONTROL``
     - RW
     - 0
     - bit 0: scheduler enable. While it is 0 no grant is made, but
       commands are accepted, staged and loaded into the scheduler. Other
       bits read 0.
   * - 0x001
     - ``MAX_PDU``
     - RW
     - 0
     - bits [2:0]: PDU data size code, 0 = 512 B, 1 = 1 KB, 2 = 2 KB,
       3 = 4 KB, 4 = 8 KB. A value of 5 to 7 is stored as 4. Other bits
       read 0.
   * - 0x002
     - ``VERSION``
     - RO
     - 
     - bits [31:0] = 0x5458_0001, bits [39:32] = ``AFT_ENTRIES``
   * - 0x010
     - ``CMD_COUNT``
     - RO
     - 0
     - read commands accepted
   * - 0x011
     - ``GRANT_COUNT``
     - RO
     - 0
     - grants made
   * - 0x012
     - ``TX_BEAT_COUNT``
     - RO
     - 0
     - beats transferred on ``tx_``
   * - 0x013
     - ``PAY_BEAT_COUNT``
     - RO
     - 0
     - beats transferred on ``pay_``
   * - 0x014
     - ``PDU_COUNT``
     - RO
     - 0
     - data PDUs sent (counted at their last beat)
   * - 0x015
     - ``RESP_COUNT``
     - RO
     - 0
     - response capsules sent
   * - 0x016
     - ``ORDER_COUNT``
     - RO
     - 0
     - payload packets whose last beat arrived while an earlier command of
       the same queue was not yet staged (the data mover's ordering rule was
       broken). Each such packet is counted once, however many queues have
       unstaged commands, and a packet that keeps the rule is never counted.
   * - 0x017
     - ``ILLEGAL_COUNT``
     - RO
     - 0
     - packets of type 3
   * - 0x018
     - ``CREDIT_COUNT``
     - RO
     - 0
     - credit returns accepted
   * - 0x100 + c
     - ``BALANCE[c]``
     - RO
     - 0
     - bits [15:0]: credit balance of connection c in beats; bit 16: the
       connection is eligible
   * - 0x200 + c
     - ``CONN_TX_BEATS[c]``
     - RO
     - 0
     - beats sent on ``tx_`` for connection c

Status words
------------

The block sends one 64-bit word on ``sts_`` in each cycle where
``sts_valid`` is high. There is no back-pressure. Bits [63:60] give the
kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Fields
   * - 1
     - release
     - [10:0] slot. The command in this slot has left completely (its last
       beat was transferred on ``tx_``) and its staging space is free. The
       word is sent exactly two cycles after that last beat, so
       ``sts_valid`` is high at the second rising edge after its transfer.
       The slot may be reused from the next cycle on.
   * - 2
     - read answer, high half
     - [59:52] request tag, [51:40] address, [31:0] data [63:32]
   * - 3
     - read answer, low half
     - [59:52] request tag, [51:40] address, [31:0] data [31:0]
   * - 4
     - fetch credit
     - [7:0] connection, [23:8] amount in beats, 1 to 65,535. The data
       mover adds the amount to the connection's fetch balance (see
       Payload and Credit returns).

Unused bits are 0. Each configuration read gets exactly one high word and
then one low word, both from one snapshot of the register. Release words
take priority, so other words may come between the two halves. Release
words leave in the order the commands left ``tx_``. Fetch credit words
come last. One is sent only in a cycle that no release word takes and in
which no read answer waits, so they never delay either of those.

Payload
-------

The data mover sends each command's payload once, as one packet on ``pay_``
of ceil(length / 64) beats, after the command's read command has been
accepted and within its connection's fetch credit. ``pay_tuser`` carries the
slot and is the same on every beat; ``pay_tlast`` marks the last beat. The
block ignores ``pay_tkeep`` (the length in the command rules) and treats the
bytes of the last beat past the length as don't care. A packet with the
wrong number of beats is an integration error, and the bytes that the block
then sends are undefined.

The data mover keeps a fetch balance for each connection. It is 0 after a
scheduler reset and grows by the amount of every fetch credit word. A
command's payload packet is started only when its connection's fetch
balance is at least the command's charge, and the charge is subtracted
when the packet starts. The charge of a command of L bytes is
9 * ceil(L / 512) + 1 beats, so 289 for 16 KB and 10 for one byte. Each PDU
of up to 512 bytes takes at most 9 beats and the response one, and larger
PDUs need fewer beats, so the charge is never below the command's beat
count at any PDU size. The packets of one connection are started in the
order in which their read commands were accepted, so a command whose charge
does not fit holds the later commands of its connection, and no other
connection. Without that order, small commands of one queue could take
every fetch credit word of their connection, and a larger command of
another queue of that connection would never be fetched.

A connection whose window is smaller than 289 beats plus a command's charge
never gets that command fetched, although ``BALANCE`` shows it eligible. A
payload-order breach can hold a connection in the same way: a later
command that is fetched ahead of its queue's head spends fetch credit that
the head then lacks, and because the later command cannot leave before the
head, its charge never comes back. Such a connection sends nothing more
until a scheduler reset.

Payload sent outside this rule is an integration error, but the block still
takes it, stages it and sends the command once its connection has credit.
Until then the payload holds staging space, and payload of enough
connections without credit can fill staging and hold ``pay_tready`` low.

Packets of different commands may arrive in any order, with one rule: the
payload of one queue's commands must arrive in the order of their read
commands. The block still sends each queue's commands in arrival order when
the rule is broken, and counts the breach in ``ORDER_COUNT`` as given under
Registers, but commands behind an unstaged one then hold staging space.

The staging buffer holds 64 KB in 256 units of 256 bytes. A command takes
ceil(length / 256) units, taken one at a time as its beats arrive, and gives
them back as its beats leave. ``pay_tready`` is low in three cases:

* No unit is free for a beat that needs one.
* Eight landed packets wait for the scheduler to take their staged events.
  The scheduler takes at most one landing a cycle. Each read command also
  takes one cycle of the scheduler's queue-state pipeline, a landing that
  starts an idle queue another, and a queue sent to an occupied calendar
  bucket a third. Traffic in which every command starts a queue of its own
  is therefore taken at no more than one landing every two cycles, or every
  three while the queues go to the calendar.
* A beat's bank is busy with transmit reads, which go first. A bank is read
  in consecutive cycles only over a run of one-beat commands. The transmit
  unit's queue of eight granted commands, with a grant at most every second
  cycle, limits such a run to 16 cycles, and the stall lasts no longer.

Transmit stream
---------------

A grant sends one whole command: its data PDUs in offset order, then, if its
response flag is set, its response capsule. Packets of one command are never
interleaved with another's. ``tx_tuser`` is the command's connection on
every beat.

PDU segmentation. With PDU data size P (from ``MAX_PDU``, taken for each
command as described under Scheduling), a command of length L gets
ceil(L / P) data PDUs. PDU k carries bytes k*P to min((k+1)*P, L) - 1 of the
payload.

Data PDU. The packet is the 24-byte header followed by the PDU's data, so
data byte j of the PDU is byte 24 + j of the packet. It takes
ceil((24 + n) / 64) beats for n data bytes. ``tkeep`` is all ones except on
the last beat, where its low ((24 + n) mod 64) bits are set (all 64 when
that is 0). Bytes where ``tkeep`` is 0 are zero.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0
     - PDU type
     - 0x07
   * - 1
     - flags
     - 0x04 (LAST_PDU) on the last data PDU of a command whose response
       flag is set, else 0x00
   * - 2
     - header length
     - 24
   * - 3
     - data offset in PDU
     - 24
   * - 4 to 7
     - PDU length
     - 24 + n
   * - 8 to 9
     - CID
     - from the read command
   * - 10 to 11
     - reserved
     - 0
   * - 12 to 15
     - data offset
     - command's data offset + k * P (modulo 2^32)
   * - 16 to 19
     - data length
     - n
   * - 20 to 23
     - reserved
     - 0

Response capsule. One beat, ``tkeep`` = 0x0000_0000_00FF_FFFF, bytes 24 to
63 zero.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0
     - PDU type
     - 0x05
   * - 1
     - flags
     - 0
   * - 2
     - header length
     - 24
   * - 3
     - data offset in PDU
     - 0
   * - 4 to 7
     - PDU length
     - 24
   * - 8 to 15
     - completion dwords 0 and 1
     - 0
   * - 16 to 17
     - submission queue head
     - 0
   * - 18 to 19
     - submission queue
     - the command's queue
   * - 20 to 21
     - CID
     - from the read command
   * - 22 to 23
     - status
     - 0

A command's beat count is the sum of its PDUs' beats plus one for a
response. The largest is 289 beats (16 KB at 512-byte PDUs with a
response).

Credit returns
--------------

Each transfer on ``crd_`` returns credit: bits [7:0] connection, bits
[23:8] credit in beats, bits [31:24] reserved. The connection's balance
grows by the credit, saturating at 65,535 (the transport engine's window
must be smaller). A grant takes the command's beat count from its
connection's balance in the same step in which the grant is made. A
connection is eligible while its balance is at least 289 beats and none of
its queues are still returning from parking. The balance therefore never
goes below zero. Balances start at zero after ``sched_rst_n``.

Fetch credit is announced out of the balance. For each connection the block
keeps R, the fetch credit that it has announced and not yet charged back, 0
after ``sched_rst_n``. When a command's release word is sent, the command's
charge is taken from R, which stops at 0. A connection is considered for an
announcement after a credit return for it is accepted and after a release
word of one of its commands. The block then computes A = balance - R - 289
and, when A is above 0, adds A to R and sends a fetch credit word of A
beats. The computation and the addition are one step, so no credit is
announced twice. At most one connection is considered in each cycle, the
connection of a credit return first and the others in round-robin order.
When nothing else waits and no other word is due on ``sts_``, ``sts_valid``
is high with the word at the seventh rising edge after the ``crd_`` transfer
that led to it. Under load the interface gives no bound, because release
words and read answers go first.

The 289 beats that are never announced are a reserve for the largest
command. Let U be the sum of the beat counts of the connection's granted
commands whose release word has not been sent. With a data mover that keeps
the fetch rule, balance - R + U is at least 289 from the connection's first
announcement on, and R is at least U plus the data mover's unspent fetch
balance plus the charges of the connection's fetched commands that are not
yet granted. So a connection with such a command always holds at least 289
beats and is eligible, every staged command can leave, and no number of
connections without credit can stop the others. With such a data mover no
queue parks.

Scheduling
----------

The order in which commands leave follows start-time fair queuing. The
block keeps a virtual time V (24 bits, 0 after reset) and, for each queue,
the finish tag F of its last granted command (0 after reset).

1. A queue is backlogged while the head of its command list counts as
   staged (see below). A queue's list holds its read commands in the order
   they were accepted.
2. When a queue becomes backlogged it gets the start tag
   S = max(V, F), except that a queue whose F is stale (V has crossed two
   multiples of 2^21 since F was stored) gets S = V.
3. A grant goes to the backlogged queue of an eligible connection with the
   smallest start tag, compared as max(S, V); ties go to the lower queue
   number, except among queues compared as V (see below). V then takes the
   winner's tag, so V never decreases.
4. The winner's head command leaves. F = max(S, V) + tag increment. If the
   queue's next command counts as staged, the queue stays backlogged with
   S = F.
5. Tags are 24 bits and are compared by their signed difference, which is
   exact while they lie within 2^23 of each other; the rules above keep
   every compared tag within that window.

A command counts as staged once all its payload has arrived and its staged
event has passed the scheduler. When no other work waits there, that takes
10 cycles after the last payload beat for a command that starts its queue
and 7 for one behind a backlogged head. Staged events pass at most one a
cycle, in the order in which their packets landed, with one exception. A
queue that receives an unstaged command while 16 other queues have them
stays outside the pending table until its list is empty, and its events
can be passed by later events that start queues. An event
that starts an idle queue waits for a cycle of the queue-state pipeline
that appends, leaves and calendar and parked-list work leave free, and the
queue joins the grant order once its table entry is built, about 8 cycles
after its event on an idle block and later under load. Under load these
times therefore grow with the traffic, and this document gives them no
upper bound.

The grant order is exactly this order whenever the backlogged queues number
no more than ``AFT_ENTRIES``, with one exception. The order among queues
compared as V is free, which covers the queues returning from parking.

With more backlogged queues, those beyond the active-flow table wait in the
calendar, in buckets of 4,096 tag units. Each bucket holds 4,096
consecutive tags from a multiple of 4,096, and a tag that V has passed
counts as V. A grant then goes to a queue in the lowest bucket that holds a
backlogged queue of an eligible connection, so its tag is less than 4,096
above the smallest tag among those queues. A queue joins the table from the
lowest occupied bucket, and queues in one bucket join in the order they
entered it. Once the backlogged queues fit in the table again, the
calendar's queues come in before any larger tag is granted, and the order
is exact again.

A queue whose connection is not eligible is never granted. It leaves the
scheduler and waits on its connection's parked list. When credit returns and
the balance reaches 289, the parked queues come back one at a time, each
with start tag max(V, its old tag); the connection stays ineligible until
its whole parked list has come back, so the returned queues then compete by
tag. A queue that is returning is not parked again.

Grants are made at most once every two cycles. A queue just served can win
the next grant. With every command staged, ``tx_tready`` high and credit
available, a queue keeps winning at that rate. A single queue of one-beat
commands with responses then fills ``tx_`` after a short start. When the
scheduler is enabled with such a queue staged, ``tx_`` idles for two cycles
before the third beat and for one more within the first 33 beats, so 240
commands take 483 cycles for their 480 beats.

The PDU size of a command is the ``MAX_PDU`` value at the moment the
command is loaded into its queue's table entry. That moment lies between the
arrival of its payload's last beat and its grant. Every PDU of the command,
and the credit taken for it, use that size.

Latency. With the block idle and every resource free, the first beat of a
command leaves on ``tx_`` no more than 8 cycles after its grant, and no more
than 24 cycles after the last beat of its payload is transferred on
``pay_`` when its queue was empty, its connection eligible and scheduling
enabled.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two read commands on one queue
     - Sent in the order accepted, whatever order their payload lands in.
   * - Read command for a busy slot
     - Not allowed; undefined.
   * - Payload for a slot with no outstanding command
     - Not allowed; undefined.
   * - Commands of two queues on one connection
     - Ordered by tag; the connection's credit covers both.
   * - Credit return in the cycle of a grant on the same connection
     - Both apply; the balance is old + credit - beats.
   * - Release word and credit return of one connection in one cycle
     - Both apply. The connection's next announcement uses the R after
       the charge back and a balance that includes the credit.
   * - Credit return while the connection's queues are parked
     - The parked queues return as above.
   * - Credit return during ``sched_rst_n`` or within the recovery time
     - Not allowed. The block may drop or count it.
   * - Configuration write during traffic
     - Applies to later grants; a command loaded before the write keeps
       its PDU size.
   * - Configuration read while release words are sent
     - Release words first; the answer follows.
   * - Two beats for one staging bank in one cycle (a payload write and a
       transmit read)
     - The read goes first; the write waits in the bank's two-beat buffer,
       and ``pay_tready`` falls only when that buffer is full.
   * - Refill and transmit reads of one context bank in one cycle
     - The refill goes first; the first beat of the command is delayed by
       up to two cycles.

Resets
------

Each reset is asserted at its port at any time and reaches its logic through
a three-flop synchronizer clocked by its own clock. The logic resets
synchronously. Edges below are counted from the first edge of the reset's
own clock that samples the port at its new level, as edge 0. An edge before
it that caught the change while the port settled can move each point one
edge earlier.

``sched_rst_n``. Hold it low for at least 8 ``sched_clk`` cycles.
``cmd_ready``, ``pay_tready``, ``tx_tvalid`` and ``sts_valid`` are forced
low at edge 3 after it goes low, so they are low as sampled from edge 4 on,
and they stay low until the block is ready again. After it is sampled high,
the block clears its queue and connection memories for 256 cycles;
``cmd_ready`` and ``pay_tready`` rise no later than 270 cycles after the
reset is released (the recovery time). After a scheduler reset every
command, staged payload, balance, announced fetch credit, register and
counter is gone. The transport engine must be reset with the block, must
send no credit return from edge 3 of the reset until the recovery time has
passed, and must send each connection's initial window only after it. The
data mover must drop any packet in progress from edge 4 of the reset, forget
every command whose packet has not started, and clear every fetch balance.
No fetch credit word is sent from edge 3 of the reset until the first credit
return after the recovery time, because the balances are 0 until then. A reset of ``sched_rst_n`` alone does not touch the pass-through.

``fab_rst_n``. Hold it low for at least 8 ``fab_clk`` cycles. ``pt_out``
becomes zero at edge 4 after it goes low, so it is zero as sampled from edge
5 on. After ``fab_rst_n`` goes high, ``pt_out`` is still zero as sampled at
edge 4, and from edge 5 on ``pt_out`` at each edge is ``pt_in`` sampled two
edges earlier. A reset of ``fab_rst_n`` alone does not touch the
scheduler.

Scan
----

In shift mode both clocks run at 100 MHz and ``scan_en`` is high. Chains 0
to 13 hold ``sched_clk`` flops and chains 14 and 15 the pass-through flops.
Scan flops drive their chain through an inverting output, so a chain's
contents appear at ``scan_out`` inverted an odd or even number of times; the
shift simulation takes the inversions from the chain list written by the
layout flow.
