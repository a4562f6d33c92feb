Edson-PBM interface
===================

Edson-PBM keeps the cell accounting of one shared-buffer slice. It owns the
32-bit entry of each of the slice's cells, hands free cells to the ingress
buffer writer, links each packet's cells into a chain, decrements a cell's copy
count for every transmitted copy and frees the cell when the count reaches
zero, and decides admission of each packet to an egress queue from the queue's
count and the number of free cells. This document states what you see at the
ports and in the registers, fully enough to build a checking model from.

All core ports are synchronous to the rising edge of ``clk``. The management
ring ports are synchronous to ``mgmt_clk``, which is asynchronous to ``clk``.
Every interface uses valid/ready: a transfer happens at a rising edge where
both are high. A sender holds valid and its fields until the transfer. Ready
may depend only on the block's own state, never on the same cycle's valid.

Sizes
-----

The sizing parameter is ``BANK_CELLS`` (2,048). The block has four banks, so
it holds ``4 * BANK_CELLS`` cells (8,192).

.. list-table::
   :header-rows: 1

   * - name
     - value at 2,048
     - rule
   * - cell pointer width ``CW``
     - 13
     - ``2 + clog2(BANK_CELLS)``
   * - bank of a cell
     - ``cell[12:11]``
     - top two bits
   * - index within its bank
     - ``cell[10:0]``
     - below the bank bits; valid indexes are 0 to ``BANK_CELLS - 1``
   * - free-count width
     - 14
     - ``clog2(4 * BANK_CELLS + 1)``
   * - queues
     - 512
     - ``queue = egress port * 8 + class``, class is ``queue[2:0]``
   * - ingress ports
     - 64
     - 6-bit port number

A pointer whose index is ``BANK_CELLS`` or more is never handed out, and the
block's behaviour for such a pointer at any input is undefined.

Cell entry
----------

Each cell has one 32-bit entry.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[12:0]``
     - next
     - the next cell of the packet; undefined in the last cell
   * - ``[13]``
     - eop
     - 1 in the last cell of a packet
   * - ``[21:14]``
     - bytes
     - bytes used in the last cell, 0 meaning 256
   * - ``[28:22]``
     - copies
     - copies still to be transmitted
   * - ``[29]``
     - parity over next
     - even parity: the XOR of ``[12:0]`` and ``[29]`` is 0
   * - ``[30]``
     - parity over eop and bytes
     - the XOR of ``[21:13]`` and ``[30]`` is 0
   * - ``[31]``
     - parity over copies
     - the XOR of ``[28:22]`` and ``[31]`` is 0

Above 2,048 cells a bank the pointer has 14 bits, so eop, bytes and copies
each sit one bit higher (``[14]``, ``[22:15]``, ``[29:23]``). Bit ``[30]`` is
the even parity over next and bit ``[31]`` the even parity over ``[29:14]``.

The block computes the parity bits on every enqueue link. A configuration
write stores all 32 bits as given, which is how a parity error is planted.
The entry of a free cell holds its bank's free-list link: never write it.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to ``clk``
   * - ``mgmt_clk``
     - in
     - management-ring clock, 400 MHz, asynchronous to ``clk``
   * - ``mgmt_rst_n``
     - in
     - ring reset, active low, asynchronous to ``mgmt_clk``
   * - ``test_mode``
     - in
     - 0 in operation; 1 holds every internal reset inactive for scan
   * - ``scan_en``
     - in
     - 0 in operation; 1 shifts the scan chains
   * - ``scan_in[24:0]``
     - in
     - one input per scan chain
   * - ``scan_out[24:0]``
     - out
     - one output per scan chain

Both clocks run during reset. Chains 0 to 7 lie in the banks (bank ``b`` owns
chains ``2b`` and ``2b+1``), 8 to 19 in the tally, 20 to 23 in the top's own
``clk`` logic and 24 in its ``mgmt_clk`` logic.

Allocation (out, north)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``ing_alloc_valid``
     - out
     - a free cell is offered
   * - ``ing_alloc_ready``
     - in
     - the writer takes it
   * - ``ing_alloc_cell[12:0]``
     - out
     - the cell

A transferred cell is held by the writer. The block offers cells from an
allocation queue of 8, which it fills from the bank with the fewest cells held
(cells granted and not yet freed, plus its cells waiting in the allocation
queue) among the banks that have a free cell ready. The order in which free
cells are handed out is otherwise free. A cell is never offered twice without
being freed in between, and a freed cell may be offered again at once.

Enqueue link (in, north)
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``ing_link_valid``
     - in
     - a cell entry is written
   * - ``ing_link_ready``
     - out
     - the block takes it
   * - ``ing_link_cell[12:0]``
     - in
     - the cell whose entry is written
   * - ``ing_link_next[12:0]``
     - in
     - its successor in the packet (ignored in the last cell)
   * - ``ing_link_eop``
     - in
     - 1 for the last cell
   * - ``ing_link_bytes[7:0]``
     - in
     - bytes in the last cell, 0 meaning 256
   * - ``ing_link_copies[6:0]``
     - in
     - copies to transmit, 1 to 127; a multicast packet carries the number of
       queues that admitted it
   * - ``ing_link_port[5:0]``
     - in
     - the ingress port the packet arrived on

The writer links each cell it holds exactly once, with ``copies`` of 1 or more.
A link adds one to the ingress-port count of ``ing_link_port``. A cell that the
writer holds and will not use is linked with ``eop`` = 1 and ``copies`` = 1 and
then returned with a late drop or a transmit event.

A link is written into its entry when the entry's macro has a free write port.
Until then it waits in its bank's link queue of 8, where every read of its cell
finds it. A link is therefore seen by every transmit event and walk decrement
of its cell that keeps the ordering rules below, whatever other traffic the
block carries.

Admission (in and out, north)
-----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``ing_adm_valid``
     - in
     - a packet asks to enter one egress queue
   * - ``ing_adm_ready``
     - out
     - the block takes the request
   * - ``ing_adm_queue[8:0]``
     - in
     - the egress queue
   * - ``ing_adm_port[5:0]``
     - in
     - the packet's ingress port
   * - ``ing_adm_cells[5:0]``
     - in
     - the packet's length in cells, 1 to 63
   * - ``ing_verdict_valid``
     - out
     - a verdict is offered
   * - ``ing_verdict_ready``
     - in
     - the writer takes it
   * - ``ing_verdict_admit``
     - out
     - 1 admits the packet to the queue, 0 drops it

Verdicts return one for each request, in request order. A multicast packet asks
once for each of its queues, and each request gets its own verdict: requests
are never merged.

A request for queue ``q`` of class ``c = q[2:0]`` from port ``p`` is admitted
when both hold:

- ``count[q] < (free >> shift[c])``
- ``port_count[p] < port_limit``

``count[q]`` is the queue's count (cells admitted, less cells transmitted and
cells late-dropped), ``free`` is ``4 * BANK_CELLS`` less the cells held (granted
on the allocation port and not yet freed), ``shift[c]`` is the class's 4-bit
shift register and ``port_limit`` the port-limit register. An admitted request
adds ``ing_adm_cells`` to ``count[q]`` and raises the queue's watermark to the
new count if that is higher. A dropped request adds one to ``drops[q]``.

Requests to one queue are decided in order, each on a count that includes every
earlier request's outcome. The other operands are sampled late in the pipeline,
so a request accepted at edge ``t`` is decided on

- every transmit event, late drop, allocation grant and freed cell that was
  accepted or happened at or before edge ``t - 16``, and
- none of those accepted at or after edge ``t``;

events between the two may or may not count. The ingress-port count lags the
same way for freed cells, and counts every link accepted at or before edge
``t``. A cell freed by a transmit event is freed between the event's
acceptance and the edge that loads its response, and a cell freed by a walk
between the late drop's acceptance and the end of the walk.

Transmit events and chain responses (south)
-------------------------------------------

There are two transmit ports, 0 and 1, each with its own response port. The
fields of port 1 are named alike with ``tx1`` and ``rsp1``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``egr_tx0_valid``
     - in
     - one copy of a cell has been transmitted
   * - ``egr_tx0_ready``
     - out
     - the block takes the event
   * - ``egr_tx0_cell[12:0]``
     - in
     - the cell
   * - ``egr_tx0_queue[8:0]``
     - in
     - the egress queue it was transmitted from
   * - ``egr_tx0_port[5:0]``
     - in
     - the ingress port the packet arrived on
   * - ``egr_rsp0_valid``
     - out
     - the chain response of an event
   * - ``egr_rsp0_ready``
     - in
     - the queue manager takes it
   * - ``egr_rsp0_next[12:0]``
     - out
     - the cell's ``next`` field
   * - ``egr_rsp0_eop``
     - out
     - the cell's ``eop`` field
   * - ``egr_rsp0_bytes[7:0]``
     - out
     - the cell's ``bytes`` field
   * - ``egr_rsp0_error``
     - out
     - the entry failed parity, or its ``copies`` read 0

Each transmit event decrements the cell's ``copies`` by one and subtracts one
from ``count`` of its queue. When ``copies`` goes from 1 to 0 the cell is freed:
it returns to its bank's free cells and the ingress-port count of
``egr_tx0_port`` falls by one. Responses on each port come back in the order of
that port's events, one for each event.

``egr_rsp0_error`` is 1 when any of the three parity checks fails or
``copies`` reads 0. Such an event leaves the entry as it is, does not free the
cell, and counts the cell in the bank's lost-cell count; the queue count still
falls by one. ``next``, ``eop`` and ``bytes`` are returned as read. A lost
cell stays held. To return it, write its entry with good parity and the copies
still due, and send that many transmit events.

A decrement never takes ``count[q]`` below 0. Where it meets an admission to
the queue inside the window of Admission, either order may apply.

Late drop (in, south)
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``egr_drop_valid``
     - in
     - the rest of a packet's copy is dropped from a queue
   * - ``egr_drop_ready``
     - out
     - the block takes the drop
   * - ``egr_drop_cell[12:0]``
     - in
     - the first cell not transmitted
   * - ``egr_drop_queue[8:0]``
     - in
     - the queue
   * - ``egr_drop_port[5:0]``
     - in
     - the ingress port the packet arrived on
   * - ``egr_drop_cells[5:0]``
     - in
     - the cells not transmitted, 1 to 63

A late drop subtracts ``egr_drop_cells`` from ``count[q]`` at once and adds one
to ``drops[q]``. The block then walks the chain from ``egr_drop_cell`` and
decrements each cell's ``copies`` as a transmit event would, freeing cells that
reach zero. A walk ends after the cell with ``eop`` = 1, after
``egr_drop_cells`` cells, or after a cell whose decrement reports an error,
whichever comes first. Up to 4 walks run at once. No response is returned.

A walk that ends on an error adds one to the walk-error count and sets a sticky
status bit. A walk that ends on ``eop`` before ``egr_drop_cells`` cells, or
after ``egr_drop_cells`` cells without reaching ``eop``, adds one to the
walk-mismatch count and sets a sticky status bit. A walk that ends on an error
is not counted as a mismatch. Every walk adds one to the walk count when it
ends.

Ordering rules for the queue manager
------------------------------------

- A transmit event or late drop for a cell, and a walk that will reach the cell,
  must follow the acceptance of that cell's enqueue link by at least 8 cycles.
- A queue manager sends at most ``copies`` transmit events and late drops in
  total for each cell, counting a walk's decrement as one.

Where requests meet on one address or resource
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two transmit events for one cell in one cycle, on ports 0 and 1
     - both decrements apply, one after the other; when the count was 2, exactly
       one of the two responses comes from the decrement that freed the cell,
       and which one is free
   * - decrements of one cell 1, 2 or 3 cycles apart, from any sources
     - each decrement sees every earlier one; a cell with ``copies`` = n is freed
       by its n-th decrement, exactly once
   * - a decrement of a cell whose enqueue link is still waiting for its macro
     - the decrement sees the link's fields; the waiting write is retired and
       can never overwrite the newer count
   * - a cell freed and an allocation from the same bank in one cycle
     - both take effect; whether the freed cell is the next one offered is free
   * - an admission and transmit events or late drops of one queue
     - as stated under admission: older than 16 cycles counts, newer than the
       admission never does
   * - two admissions to one queue on consecutive cycles
     - decided in order; the second sees the first's outcome
   * - a configuration read of an entry or a queue while traffic uses it
     - returns the value held at some instant between the command's acceptance
       in the core and its response; the order against traffic is free. A
       count read this way counts the events that an admission request
       accepted at that instant would count.
   * - a configuration write of the entry of a held cell or a queue field while
       traffic uses it
     - the write and the traffic's updates are applied in some order; use it
       only on entries and queues that are idle
   * - a core reset alone, or a ring reset alone
     - see Resets

Latency
-------

Latency is counted in cycles from the edge at which the input transfer happens
to the edge at which the block's output flop loads the result; the output is
valid from that edge on. With every output ready high and no
other traffic:

.. list-table::
   :header-rows: 1

   * - path
     - cycles
     - limit
   * - admission request to verdict
     - 6
     - 7
   * - transmit event to chain response
     - 6
     - 9

Throughput
----------

With every ready high, the block takes one enqueue link and one allocation in
every cycle, and a transmit event on each port in every cycle, as long as the
cells of the transmit events are spread over the four banks and every pending
transmit count stays below its limit. On random traffic it sustains at least
0.75 enqueues and 1.5 transmit events per cycle.

Readiness
---------

- ``ing_link_ready`` is high when every bank's link queue has room for the
  link that may be taken on this edge, so an accepted link never waits at the
  top. It stays low while any bank's link queue is full, which can last as long
  as one macro's write port is taken by a decrement in every cycle.
- ``egr_tx0_ready`` and ``egr_tx1_ready`` are high when the port's reorder
  buffer has room, every bank can take an event from that port, and no queue's
  pending transmit count is near its limit of 31.
- ``egr_drop_ready`` is high when a walk slot is free and the tally can take a
  queue decrement.
- ``ing_adm_ready`` is high when the verdict queue has room for every verdict
  still in flight, and never during the tally clear after a core reset. It is
  also low for a few cycles when work for a tally macro has waited three
  cycles or more for a slot, which happens only while admissions to that macro
  arrive in every cycle (an incast). Such work is a late drop, a
  configuration access to a queue of the macro, and a drain of pending
  transmit decrements while one of them is 16 or more.

Resets
------

Core reset (``rst_n`` low), with ``mgmt_rst_n`` high:

- ``rst_n`` is synchronized to ``clk`` on both edges of the reset. Within 6
  cycles of ``rst_n`` falling every ingress and egress valid and ready output
  is low, and it stays low until the reset ends.
- Every cell is free, every entry is undefined, every queue count, watermark,
  drop count and pending count is 0, every ingress-port count is 0, the
  allocation queue, reorder buffers and walks are empty, and every status count
  and sticky bit is 0. Configuration registers return to their reset values.
- Within 16 cycles of ``rst_n`` rising, ``ing_link_ready``, ``egr_tx0_ready``,
  ``egr_tx1_ready`` and ``egr_drop_ready`` are high, and ``ing_alloc_valid`` is
  high within 24 cycles.
- The tally then clears its queue array, 64 rows in each of its eight macros in
  parallel, which takes 64 cycles. ``ing_adm_ready`` rises within 96 cycles of
  ``rst_n`` rising.
- Every command for this node that the ring node has taken whole gets exactly
  one response of three words, and a response whose first word has gone out on
  ``mgmt_out`` is always sent whole.
- A command that is in the crossing or in the core when the crossing enters
  reset, or that the ring node starts while the crossing is in reset, is
  answered with status 1 (not ready) and data 0. A command that the core
  executed just before the reset may still get its own response. A command
  answered with status 1 may also have been executed before the reset. The
  reset then clears whatever it wrote, apart from a bank entry, which is
  undefined after the reset anyway.
- A command that the ring node starts after the crossing has left reset is
  executed. A bad command gets status 2 at any time, since the ring node checks
  it without the core.
- The ring keeps forwarding other packets during the reset, and their words are
  never interleaved with a response.

The crossing follows ``rst_n`` through the core's two-flop reset synchronizer
and a handshake in which each side of the crossing passes its request through
two flops of the other clock. With T the ``clk`` period and P the ``mgmt_clk``
period, the ring side of the crossing enters and leaves reset within these
bounds:

.. list-table::
   :header-rows: 1

   * - event
     - counted from
     - earliest
     - latest
     - at 1.125 GHz and 400 MHz
   * - crossing enters reset
     - ``rst_n`` falling
     - 2T + 2P
     - 3T + 3P
     - 6.8 to 10.2 ns
   * - crossing leaves reset
     - ``rst_n`` rising
     - 4T + 3P
     - 5T + 4P
     - 11.1 to 14.4 ns

The bounds count each synchronizer as taking its input at the first edge after
the change. In silicon, a change inside a flop's setup window can be taken one
edge later, which can move each latest bound out by T + P. The leaving
bounds hold for a reset of at least 3T + 3P (10.2 ns), which lets the handshake
finish while ``rst_n`` is low.

The ring node starts one command at a time and decides its status as it starts
it, from a register that holds the crossing's reset. A command started at the
edge where the crossing enters reset still goes into the crossing, and one
started at the edge where the crossing leaves reset still gets status 1. So
every start edge more than 3T + 3P (10.2 ns) after ``rst_n`` falls and no more
than 4T + 4P (13.6 ns) after it rises sees the reset, and every start edge more
than 5T + 4P (14.4 ns) after ``rst_n`` rises sees the crossing out of it. The window between holds at
most one ``mgmt_clk`` edge.

Let A be the ``mgmt_clk`` edge at which the command's last word is taken on
``mgmt_in``, B the edge at which the last word of the last packet ahead of it is
taken on ``mgmt_out`` (the response to the previous command for this node, or a
packet forwarded ahead of it), and L the command's length in words. The node
starts the command at an edge from A + 2P to the later of A + 2P and B + LP.
The ring input holds two words, so a read command can be taken whole while
``mgmt_out_ready`` holds back the packet ahead, and it is then started late. A
command taken while ``rst_n`` is low can therefore be executed when the node
starts it after the crossing has left reset.

.. list-table::
   :header-rows: 1

   * - command, by its earliest start A + 2P and its latest start
     - status
   * - earliest start more than 3T + 3P after ``rst_n`` falls, and latest start
       no more than 4T + 4P after ``rst_n`` rises
     - 1
   * - earliest start more than 5T + 4P after ``rst_n`` rises
     - its own (0, or 3 for a bad address)
   * - any other start near a reset
     - 1 or its own

With nothing waiting ahead, every command whose last word is taken more than
3T + P (5.2 ns) after ``rst_n`` falls and no more than 4T + 2P (8.6 ns) after it
rises gets status 1, and every command taken more than 5T + 2P (9.4 ns) after
``rst_n`` rises is executed.

Ring reset (``mgmt_rst_n`` low), with ``rst_n`` high:

- The core keeps switching traffic. Configuration registers keep their values.
- ``mgmt_in_ready`` and ``mgmt_out_valid`` are low within 4 ``mgmt_clk`` cycles
  of ``mgmt_rst_n`` falling and stay low until it rises. A packet being sent on
  ``mgmt_out`` is cut short without its last word.
- Every command and response in the crossing is dropped on both sides, as is a
  partly received command, so that no half packet is executed or sent.
- ``mgmt_in_ready`` rises within 8 ``mgmt_clk`` cycles of ``mgmt_rst_n``
  rising. A command for this node accepted before the crossing has left reset
  is answered with status 1; every command accepted 32 ``mgmt_clk`` cycles
  after ``mgmt_rst_n`` rises is executed.

Either reset clears both sides of each crossing, and neither side leaves reset
before the other side has been cleared.

Management ring
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``mgmt_in_valid``, ``mgmt_in_ready``
     - in, out
     - handshake of the incoming stream
   * - ``mgmt_in_data[31:0]``
     - in
     - one word
   * - ``mgmt_in_last``
     - in
     - 1 on the last word of a packet
   * - ``mgmt_out_valid``, ``mgmt_out_ready``
     - out, in
     - handshake of the outgoing stream
   * - ``mgmt_out_data[31:0]``
     - out
     - one word
   * - ``mgmt_out_last``
     - out
     - 1 on the last word of a packet
   * - ``mgmt_node_id[3:0]``
     - in
     - this node's number, a strap that is constant while ``mgmt_rst_n`` is high

A packet is a run of words ending with ``last``. Its first word is a header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[31]``
     - 0 for a command, 1 for a response
   * - ``[30:28]``
     - 0
   * - ``[27:24]``
     - destination node
   * - ``[23:20]``
     - source node
   * - ``[19:16]``
     - opcode: 1 read, 2 write
   * - ``[15:8]``
     - tag, returned in the response
   * - ``[7:0]``
     - 0

A read command has two words (header, address); a write command has three
(header, address, data). The node executes a command whose destination is
``mgmt_node_id``. It drops a response whose destination is ``mgmt_node_id``.
Every other packet is forwarded unchanged, word for word. Packets leave
``mgmt_out`` whole: the words of a forwarded packet and of a response are never
interleaved, and the order between a forwarded packet and a response is free.
Forwarded packets keep their order.

Each executed command gets a response of three words: a header with bit 31 set,
the command's source as destination, ``mgmt_node_id`` as source and the
command's opcode and tag; a status word; and a data word (the read data, or 0).

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - not ready: the core or the crossing is in reset
   * - 2
     - bad command: unknown opcode, or a read that is not 2 words or a write
       that is not 3
   * - 3
     - bad address: bits ``[31:20]`` are not 0, or the unit does not exist

Commands for this node are executed one at a time, in order. The node takes a
new command word only while it can hold it, so a slow core holds
``mgmt_in_ready`` low, which also holds forwarding.

Registers
---------

An address is ``[31:20]`` = 0, ``[19:16]`` the unit and ``[15:0]`` the offset.
Registers are 32 bits; unused bits read 0. An offset that names no register
reads 0 and ignores writes. Counts saturate at their maximum.

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - 0
     - top registers
   * - 1
     - tally queue array
   * - 2
     - tally registers
   * - 4 to 7
     - entries of bank 0 to 3, offset = index
   * - 8 to 11
     - registers of bank 0 to 3

Top registers (unit 0):

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x5042_4D41
     - identifies the block
   * - 0x01
     - ``STATUS``
     - W1C
     - 0
     - bit 0: a walk ended on an error; bit 1: a walk ended with a mismatch
   * - 0x02
     - ``WALKS``
     - RW
     - 0
     - walks ended, 16 bits; a write sets it
   * - 0x03
     - ``WALK_ERRORS``
     - RW
     - 0
     - walks ended on an error, 16 bits
   * - 0x04
     - ``WALK_MISMATCHES``
     - RW
     - 0
     - walks whose ``eop`` and ``egr_drop_cells`` disagreed, 16 bits
   * - 0x08 to 0x0B
     - ``BANK_HELD[b]``
     - RO
     - 0
     - cells of bank ``b`` granted and not yet freed
   * - 0x0C
     - ``FREE``
     - RO
     - ``4 * BANK_CELLS``
     - the free count used by admission
   * - 0x10
     - ``SCRATCH``
     - RW
     - 0
     - no function in the block; for ring tests

Tally queue array (unit 1), offset = ``queue * 4 + field``:

.. list-table::
   :header-rows: 1

   * - field
     - name
     - access
     - meaning
   * - 0
     - ``COUNT``
     - RO
     - the queue's count, 14 bits, pending transmit decrements included
   * - 1
     - ``WATERMARK``
     - RW
     - highest count reached by an admission since reset or the last write, 14
       bits
   * - 2
     - ``DROPS``
     - RW
     - refused admissions plus late drops, 32 bits
   * - 3
     - ``PENDING``
     - RO
     - transmit decrements not yet applied to the array, 5 bits

Tally registers (unit 2):

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - meaning
   * - 0x00 to 0x07
     - ``SHIFT[c]``
     - RW
     - 1
     - the class's 4-bit threshold shift
   * - 0x08
     - ``PORT_LIMIT``
     - RW
     - 0x3FFF
     - 14-bit ingress-port limit
   * - 0x09
     - ``PARITY_ERRORS``
     - RW
     - 0
     - queue-array reads that failed parity, 16 bits
   * - 0x0A
     - ``STATUS``
     - W1C
     - 0
     - bit 0: a queue-array parity error was seen
   * - 0x40 to 0x7F
     - ``PORT_COUNT[p]``
     - RO
     - 0
     - cells held from ingress port ``p``, 14 bits

Bank registers (units 8 to 11):

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - meaning
   * - 0x0
     - ``PARITY_ERRORS``
     - RW
     - 0
     - decrements that found a parity error, 16 bits
   * - 0x1
     - ``LOST_CELLS``
     - RW
     - 0
     - decrements that left a cell unfreed on an error, 16 bits
   * - 0x3
     - ``STATUS``
     - W1C
     - 0
     - bit 0: a parity error was seen

A bank entry (units 4 to 7) reads as the 32-bit entry and is written as given,
parity included. An index of ``BANK_CELLS`` or more reads 0 and ignores writes.

The tally keeps a queue's count, watermark and drops with four parity bits. A
queue-array read that fails parity counts in ``PARITY_ERRORS`` and sets the
sticky bit; the fields are used as read.

Revision B0
-----------

B0 is a metal-only revision of A0 with two changes of behaviour, one in the
banks and one in the admission rule. Everything else in this document holds
for both revisions. B0 adds no port and no register, and ``ID`` reads the same
value in both, so you can tell the revisions apart only by the behaviour below.
The B0 sources are A0's with the patches in ``eco/``, applied by
``make b0-src`` to a copy in ``build/b0/src``.

Reclaim and transmit in a bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank applies one copy-count decrement a cycle. In A0 a transmit decrement
always goes ahead of a reclaim, so a walk makes no progress in a bank for as
long as transmit events for that bank keep arriving. In B0 a transmit
decrement and a reclaim that wait for the same cycle take turns.

Each bank keeps one turn flop. In a cycle that neither a free-list pop nor a
configuration access that has waited 16 cycles takes, and in which a transmit
decrement and a reclaim both wait, the reclaim is granted when the flop is 1
and a transmit when it is 0, and the flop then inverts. A cycle in which only one of the two waits leaves
the flop as it is. The two transmit ports still alternate between themselves
as in A0, each time a transmit is granted. A core reset clears the flop, so
the first contest after reset goes to a transmit.

With transmits of both ports and a reclaim waiting in every cycle from reset
on, the bank grants:

.. list-table::
   :header-rows: 1

   * - contest
     - turn flop before
     - granted
   * - 1
     - 0
     - transmit, port 0
   * - 2
     - 1
     - reclaim
   * - 3
     - 0
     - transmit, port 1
   * - 4
     - 1
     - reclaim
   * - 5
     - 0
     - transmit, port 0

At the ports, a walk through a bank therefore takes up to half of that bank's
decrements while transmit events for the bank wait, and transmit events to
that bank are taken at half the rate while the walk lasts. Each walk has one
reclaim in flight at a time, so four walks cannot keep a reclaim waiting in
every cycle. In the testbench's ``reclaim`` run (``make b0-bench``), where both
ports send events to one bank in every cycle and four walks of 4 cells run in
the same bank, reclaims take 0.407 of the bank's decrements on B0 and none on
A0.

The ordering rules and the outcomes where decrements of one cell meet are the
same as in A0. A decrement of a cell still sees every earlier one, whichever
source it came from.

Admission to short queues
~~~~~~~~~~~~~~~~~~~~~~~~~

In B0 a request for queue ``q`` of class ``c`` from port ``p`` is admitted when
either holds:

- ``count[q] < 16``
- ``count[q] < (free >> shift[c])`` and ``port_count[p] < port_limit``

A queue that holds fewer than 16 cells is therefore admitted whatever its class
threshold and whatever the port limit, and a queue of 16 cells or more is
judged by the threshold and the port limit as in A0. ``count[q]`` is the same
count as in A0, with every transmitted and late-dropped cell taken off,
transmit decrements that the tally still holds as pending included, and the
same sampling window applies. The rule also holds when no cell is free, so a
shift of 15 or a port limit of 0, which drop every request in A0, admit
requests to a queue until it holds 16 cells.

An admitted request adds its whole ``ing_adm_cells``, so a count can end above
16. With a class threshold below the count, or the port at its limit, a
request is decided as follows:

.. list-table::
   :header-rows: 1

   * - ``count[q]`` when decided
     - A0
     - B0
   * - 15
     - dropped, ``drops[q]`` rises by one
     - admitted, ``count[q]`` rises by ``ing_adm_cells`` (to 17 for a request
       of 2 cells)
   * - 16
     - dropped
     - dropped
   * - 17
     - dropped
     - dropped

With the class threshold above the count and the port below its limit, both
revisions admit. Requests to one queue are still decided in order, each on a
count that includes every earlier outcome, so back-to-back requests of one cell
to an empty queue at a threshold of 0, or with ``PORT_LIMIT`` = 0, are admitted
16 times and then dropped.
