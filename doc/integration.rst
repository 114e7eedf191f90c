Tumbes-TXS integration notes
============================

Tumbes-TXS is placed once for each 400GbE port as one flat hard block. It
sits between the command parser to the south, the back-end data mover to
the south and the transport engine to the north, and it carries the receive
block's host-write bus from its west edge to its east edge. Its layout uses
M1 to M7 for signals and M8 and M9 for its supply mesh, so the chip routes
nothing over it. The outline is frozen at a die of 380.43 x 272.97 um with
a core of 376.11 x 268.65 um (Tumbes-TXS specification, Frozen outline). What
the ports do is given in the interface document (Tumbes-TXS interface).

Pins
----

Pins on the north and south edges are on M5 or M7, and pins on the west and
east edges are on M4 or M6. Every output comes from a flop. Every input is
registered at the block edge except the handshake inputs and ``scan_en``
that the interface document names (Tumbes-TXS interface, Ports).

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Layers
     - Pins
     - Neighbour
   * - ``cmd_``
     - south, west half
     - M5, M7
     - 130
     - command parser
   * - ``sts_``
     - south, west half
     - M5, M7
     - 65
     - command parser
   * - ``scan_``
     - south, west half
     - M5, M7
     - 33
     - chip test controller
   * - ``sched_clk``, ``sched_rst_n``
     - south, west half
     - M5, M7
     - 2
     - chip clock and reset
   * - ``pay_``
     - south, under the staging array (x 148 to 346 um)
     - M5, M7
     - 590
     - data mover
   * - ``tx_``
     - north, over the staging array (x 148 to 346 um)
     - M5, M7
     - 587
     - transport engine
   * - ``crd_``
     - north, west corner (x 6 to 28 um)
     - M5, M7
     - 33
     - transport engine
   * - ``pt_in``, ``fab_clk``, ``fab_rst_n``
     - west
     - M6 (``pt_in``), M4
     - 546
     - receive block
   * - ``pt_out``
     - east
     - M6
     - 544
     - the bus's destination

The x ranges are for the first outline and scale with the frozen one. The
pin placement script writes the final positions into the block's LEF.

Port budgets
------------

The budgets are the specification's. An input delay is the time after the
clock edge at which the neighbour's data reaches the pin, and an output
delay is the time that the neighbour needs before the next edge. The block
keeps the rest of the cycle, less the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Group
     - Mode
     - Input delay (ps)
     - Output delay (ps)
     - Left inside the block (ps)
   * - ``cmd_``
     - func
     - 305
     - 305
     - 538.5
   * - ``pay_``
     - func
     - 350
     - 350
     - 493.5
   * - ``crd_``
     - func
     - 390
     -
     - 453.5
   * - ``tx_``
     - func
     - 390
     - 390
     - 453.5
   * - ``sts_``
     - func
     -
     - 435
     - 408.5
   * - ``pt_``
     - func
     - 400
     - 400
     - 376
   * - resets, ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - 305
     - 305
     - 538.5
   * - every port
     - shift
     - 3,000
     - 3,000
     - 6,974 (``sched_clk``), 6,976 (``fab_clk``)

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output sees a
10 fF load. All delays are measured against the mean clock arrival at the
block's port registers, and the minimum delays are 0 ps. The chip's clock
tree must therefore deliver the neighbours' clocks aligned with that
arrival, which the block's timing views give as the clock pin's insertion
delay.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Setup uncertainty
     - Hold uncertainty
     - Drives
   * - ``sched_clk``
     - 869.5 ps
     - 10 ns
     - 26 ps
     - 8 ps
     - every unit and every SRAM
   * - ``fab_clk``
     - 800 ps
     - 10 ns
     - 24 ps
     - 8 ps
     - the two pass-through stages

The clocks are asynchronous and share no signal inside the block, so either
clock may be stopped, or never started, while the other runs. Logic whose
clock stops keeps its state and its outputs. Outputs of a domain whose clock
has never run are undefined until that clock has run through a reset of the
domain. The block builds its own clock trees from its clock pins, from
buffers of x4 and above. The uncertainties are what the block assumes for
the chip's jitter and its own skew to the neighbours, and the chip must
stay within them.

Resets and recovery
-------------------

Each reset may be asserted at any time. It passes a three-flop synchronizer
in its own clock domain and must be held low for at least 8 cycles of that
clock. ``fab_rst_n`` touches only the pass-through, and ``sched_rst_n``
touches everything else.

A scheduler reset clears every command, staged payload, credit balance,
register and counter. ``cmd_ready`` and ``pay_tready`` rise again no later
than the recovery time, 270 ``sched_clk`` cycles after the reset is
released, and no credit return may arrive until then (Tumbes-TXS interface,
Resets). The neighbours must therefore follow these rules:

* The transport engine is reset together with the block, cancels every
  credit return that it still owes, and sends each connection's initial
  window only after the recovery time. An earlier return is not allowed,
  because the block may drop it or count it.
* The data mover drops any payload packet in progress and clears its staging
  quota counts.
* The command parser treats every slot as free. No release word will come
  for a command sent before the reset.

Command parser
--------------

A slot is busy from the transfer of its read command until the block sends
the slot's release word on ``sts_``, and it may be reused from the next
cycle on. A read command for a busy slot is not allowed. Release words leave
in the order in which their commands left ``tx_``, ahead of any waiting
configuration answer. ``sts_`` has no back-pressure, so the parser must take
a word in every cycle.

Reads longer than 16 KB are split by the parser into commands of at most
16 KB on one queue, in offset order, and only the last of them carries the
response flag. The block then sends the parts in offset order and the
response last. It sets LAST_PDU (flags 0x04) only on the last data PDU of a
command with the response flag, so of a split read only the last part's
last PDU carries it. A command without the response flag must therefore be
followed by another part of the same read.

Commands of a connection without credit keep their slots until it has credit
again. The parser must cap the number of outstanding commands of each
connection, so that connections whose peers have stopped reading cannot take
all 2,048 slots and stop every other connection.

Data mover
----------

The data mover sends each command's payload once, as one packet tagged with
the slot, after the read command has been accepted. It must deliver the
payload of one queue's commands in the order of their read commands. When
it does not, the block still sends the queue in order and counts the breach
in ``ORDER_COUNT``, but commands behind an unstaged one then hold staging
space.

The data mover must also keep a staging quota for each connection. It
counts the staging units (256 B each, ceil(length / 256) for a command) of
every command whose payload it has started to send and whose release word
has not yet come, and it does not start a packet that would take a
connection above its quota Q. We need this because the block cannot send a
staged command whose connection has no credit. Without the quota, one
connection whose peer has stopped reading can fill all 256 units, after
which ``pay_tready`` stays low and every other connection stops as well.
With the quota, staging fills only when at least ceil(256 / Q) connections
are blocked at once. For example, Q = 128 units (32 KB) needs two blocked
connections and still lets one connection keep two of the largest commands
staged.

The quota also caps one connection's rate at 4Q beats per round trip from
the start of a packet to its release word. A connection with a round trip
of 400 cycles needs Q of at least 100 units to fill the stream alone.

The quota mitigates the problem and does not remove it. The fix, in which
the block reserves a command's credit before its payload is fetched and
announces the reserved commands to the data mover, is open work.

Transport engine
----------------

The transport engine returns credit in beats on ``crd_``, one transfer for
each return and without back-pressure. A connection is eligible while its
balance is at least 289 beats, the largest command (16 KB at 512-byte PDUs,
with its response). Every connection's window must therefore be at least
289 beats, because a connection with a smaller one is never granted. The
window must also stay below 65,535 beats, where the balance saturates.

For one connection to keep the stream full on its own, its window must also
cover the credit round trip. Let R be the transport engine's own delay in
cycles, from a beat's transfer on ``tx_`` to the ``crd_`` transfer that
returns its credit. The block's own time comes on top of R. Once a grant has
taken the balance below 289, the connection's queues park. From the ``crd_``
transfer that brings the balance back to 289 to the first beat of the next
command then takes up to 25 cycles with one parked queue (the walk of the
parked list, the queue's load into the table, the grant and the
grant-to-first-beat time), and 2 cycles more for each further parked queue.
A window of 289 + R + 32 beats keeps one queue's stream full with a few
beats to spare, and each further queue of the connection needs 2 beats
more. For example, R = 300 cycles needs a window of 621 beats (about
39 KB).

Pass-through
------------

``pt_in`` is registered in a strip along the west edge and again in a strip
along the east edge, which drives ``pt_out``. The latency is exactly two
``fab_clk`` cycles. The bus crosses the block on M6 and the path between the
strips has a whole ``fab_clk`` cycle less its uncertainty. While
``fab_rst_n`` is in effect ``pt_out`` is zero. A scheduler reset does not
touch the bus.

Scan
----

The block has 16 scan chains behind ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``. Chains 0 to 13 are on ``sched_clk`` and chains 14 and
15 on ``fab_clk``, so the chip's test controller must shift both clocks.
``scan_en`` is 0 in functional mode. The block's chain list, written by the
layout flow, gives each chain's length and the inversions along it.

Power and supply
----------------

The supply is one VDD and one VSS net. The block's mesh is M8 horizontal
and M9 vertical straps, and its supply pins are its M9 straps. The block is analysed with each net fed on its own M9
straps under the 16 um pads of a flip-chip bump array of 40 um pitch for
each net, VSS offset from VDD by 20 um in both directions. The chip
must feed the block at least that densely. The block's static drop limit is
3% of the supply on each net, measured from those feed points, so any drop
in the bumps, the package and the chip's own grid is the chip's share and
adds to it.

The macro power is assumed, because the kit's macros have no power model.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Each
     - Total
   * - ``fakeram_256x128``
     - 8
     - 5 mW
     - 40 mW
   * - ``fakeram_256x64``
     - 37
     - 3 mW
     - 111 mW
   * - ``fakeram7_256x32``
     - 2
     - 3 mW
     - 6 mW
   * - Total
     - 47
     -
     - 157 mW

The cell power comes from the activity of the testbench's workload run at
sign-off, and it has not been measured yet.
