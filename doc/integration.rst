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
     - command parser, data mover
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
* The data mover drops any payload packet in progress, forgets every command
  whose packet has not started and clears its fetch balances, from edge 4
  of the reset.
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

The data mover must also keep the fetch rule (Tumbes-TXS interface,
Payload). It keeps a fetch balance for each connection, adds the amount of
every fetch credit word on ``sts_`` (kind 4) to it, and starts a command's
packet only when the balance covers the command's charge of
9 * ceil(length / 512) + 1 beats, which it then subtracts. The status
output must therefore reach the data mover as well as the command parser,
and each of them ignores the kinds of word that it does not use.

We need this because the block cannot send a staged command whose
connection has no credit. Payload of connections whose peers have stopped
reading would otherwise hold staging units, and once they hold all 256 of
them, ``pay_tready`` stays low and every other connection stops as well.
Under the rule, the block announces only credit that it holds above 289
beats and has not announced before, so every command that the data mover
fetches can be granted and leave, and staging never holds payload that
cannot leave. A connection without credit then holds no staging space
beyond the commands that its credit already covers.

For example, the peers of connections 7 and 9 stop reading while
connections 0 to 2 have windows of 20,000 beats. The data mover fetches
for 7 and 9 only what their last fetch credit covers, those commands leave,
and the rest of their commands wait in the data mover, so staging stays
free for connections 0 to 2.

The data mover starts the packets of one connection in the order in which
their read commands were accepted. A command whose charge does not fit then
holds the later commands of its connection, and no other connection. Payload
sent outside the rule is still taken and sent when its connection has
credit, and then it can hold staging space as before. A payload-order
breach can leave a connection without enough fetch credit for its queue's
head until a scheduler reset (Tumbes-TXS interface, Payload).

Transport engine
----------------

The transport engine returns credit in beats on ``crd_``, one transfer for
each return and without back-pressure. A connection is eligible while its
balance is at least 289 beats, the largest command (16 KB at 512-byte PDUs,
with its response). The block announces fetch credit only above those 289
beats, so every connection's window must be at least 289 beats plus the
charge of its largest command, 578 beats for 16 KB commands. A connection
with a smaller window gets no fetch credit for its largest command and
never sends it. The window must also stay below 65,535 beats, where the
balance saturates.

For one connection to keep the stream full on its own, its window must also
cover the credit round trip. Let T be the transport engine's own delay in
cycles, from a beat's transfer on ``tx_`` to the ``crd_`` transfer that
returns its credit. The block's own time and the data mover's come on top
of T. The returned credit reaches the data mover as a fetch credit word 7
cycles after the ``crd_`` transfer when ``sts_`` is otherwise idle. The
data mover then starts the payload, the packet lands and is staged, and
the command is granted and sent, so the round trip also holds the data
mover's delay from the word to the first payload beat, the packet's own
beats and about 24 cycles from its last beat to the first beat on ``tx_``
(Tumbes-TXS interface, Scheduling). A command's charge comes
back only with its release word, while its beats have already left the
balance at the grant, so the charges of the commands between grant and
release are counted twice. By our estimate a window of one beat for each
cycle of that round trip, plus the 289 beats of the reserve, up to one
charge waiting in the data mover's fetch balance and the charges counted
twice (about three 16 KB charges, or 867 beats, in all), keeps one
connection's stream full. Neither the round trip nor this window has been
measured with a data mover that keeps the rule.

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
