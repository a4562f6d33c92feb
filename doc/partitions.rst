Partition interfaces
====================

The top, ``pbm``, talks to its five partitions (``u_bank0`` to ``u_bank3`` of
``pbm_bank`` and ``u_tally`` of ``pbm_tally``) over registered hops. Every
partition input lands in a flop at the partition's edge and every partition
output is driven by a flop, and the top registers both ends of each hop as
well. The port lists are in ``rtl/pbm_bank.sv`` and ``rtl/pbm_tally.sv``. This
page states the protocol that both sides rely on.

Reset and scan
--------------

A partition's ``rst_n`` is a synchronous, active-low reset driven from a flop
of the top. The top delays it so that every partition and the top's own core
logic leave reset on the same edge. ``scan_en`` and ``scan_in`` come straight
from the top's ports. In the RTL ``scan_out`` is 0; the flow stitches the
chains.

Credited request channels
-------------------------

A request channel carries one request a cycle as a one-cycle ``valid`` with its
fields. It has no ready. The receiver holds a FIFO for the channel and
returns a one-cycle ``credit`` pulse from a flop each time it removes an
entry. The sender keeps a credit counter that starts at the FIFO's depth when
reset ends, takes one for each request it sends and adds one for each credit
pulse; it sends only while the counter is above 0.

.. list-table::
   :header-rows: 1

   * - channel
     - from
     - to
     - depth
   * - ``tx0``, ``tx1``
     - top
     - bank
     - 8
   * - ``rcl`` (late-drop reclaim)
     - top
     - bank
     - 8
   * - ``lnk`` (enqueue link write)
     - top
     - bank
     - 8
   * - ``free`` (free cells)
     - bank
     - top's staging buffer of that bank
     - 8
   * - ``drop`` (late-drop queue decrement)
     - top
     - tally
     - 4

Channels without credit
-----------------------

- Decrement results (``res_*``) leave a bank at most once a cycle. The top has
  room for every result, since the reorder-buffer slot or walk slot that a
  result fills was taken before its request was sent.
- Admissions (``adm_*``) enter the tally at most once a cycle and always win
  their macro. The top sends none while ``adm_open`` is low, which it is from
  reset until the queue array is cleared, and from the third cycle that lane
  work waits for a slot until it is taken. Such work is a late drop (at the
  late-drop FIFO's head or in a lane's candidate register), a configuration
  access (in a candidate register, or 16 cycles after it arrived without
  reaching one) and a drain of pending transmit decrements while a pending
  count of its macro is 16 or more. An incast fills every slot of its macro,
  so without this the work would wait for the incast's end.
- Verdicts (``verdict_*``) return one for each admission, in order, with no
  backpressure. The top sizes its verdict queue for every admission in flight.
- Transmit queue decrements (``txq0``, ``txq1``) go into the tally's pending
  counts, which take both every cycle. ``pending_full`` is high from the edge
  after any pending count is 16 or more; the top then holds both transmit
  readies low. The loop from a transmit port through the tally's pending count
  and back to the port's ready flop is 5 edges, so up to 10 more decrements can
  reach a count after it passes 15, and the margin of 15 covers them.
- Ingress-port count updates (``link_*``, ``freed_*``) are taken every cycle.
- ``free_cells`` is the free count, from a flop of the top, updated every cycle.

Configuration
-------------

The top's configuration engine sends one access at a time: a one-cycle
``cfg_valid`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. The partition
answers every access, reads and writes alike, with one ``cfg_rvalid`` pulse and
``cfg_rdata`` (0 for a write). A partition serves a configuration access in an
idle slot of its pipelines, and after it has waited 16 cycles it takes the next
slot ahead of traffic, so an access always ends.

In a bank, ``cfg_addr[15]`` = 0 selects the entry of index ``cfg_addr[14:0]``
when that is below ``BANK_CELLS``, and a higher offset names no entry, reads 0
and ignores writes. ``cfg_addr[15]`` = 1 selects the register at
``cfg_addr[3:0]``. In the tally,
``cfg_addr[15]`` = 0 selects the queue array at ``cfg_addr[10:0]`` (queue times
4 plus field) and ``cfg_addr[15]`` = 1 the register at ``cfg_addr[6:0]``.

Bank decrements
---------------

A decrement request (``tx0``, ``tx1`` or ``rcl``) carries the cell's index,
the ingress port and a 4-bit tag. Its result carries the source (0 for
``tx0``, 1 for ``tx1``, 2 for ``rcl``), the tag and the port unchanged, the
entry's ``next``, ``eop`` and ``bytes``, ``res_error`` and ``res_freed``. The
top uses the tag as the reorder-buffer slot of a transmit event, or the walk
slot of a reclaim.

Bank link writes
----------------

The top sends an accepted link to its bank from the port flop, on the edge
after acceptance, and only against a credit. ``ing_link_ready`` is high only
while every bank's credit count covers the link that may be accepted on the
current edge, so the top never holds a link back. The bank lands the link in
its arrival flop on the next edge and then keeps it in its link queue of 8,
which returns a credit for each entry that leaves.

The head of the queue is written when the write-back stage does not take the
same macro's write port on that edge. Every read issued by the bank
(decrement, free-list pop or configuration access) compares its index with the
arrival flop, each live queue entry and the link write flop. A match supplies
the entry's fields and retires the queued link, and the read's own write-back
then writes the entry. A retired head leaves the queue without a write.

A link accepted on edge ``t`` is therefore visible to every read issued from
edge ``t + 1`` on, until its write lands, however long its macro stays busy.
The ordering rules of the specification give 8 cycles, so 7 remain. The
directed check ``tests/cases/top_link_visibility_tb.sv`` measures this at the
top and fails when an accepted link is not visible within 8 cycles or drops out
of view before it is written.

Tally
-----

Queue ``q`` lives in macro ``q[2:0] ^ q[5:3] ^ q[8:6]`` at row ``q[8:3]``.
Each macro has its own update lane: an issue stage, a read stage, an
arithmetic stage, a compare stage and a write stage, with forwarding from
every later stage and from a copy of the last write. An admission always takes
its macro's issue slot. A late drop, a configuration access or a drain of
pending transmit decrements waits in a candidate register for a slot that no
admission uses.

Transmit decrements go into a 5-bit pending count for each queue, in flops.
Every operation that issues on a row takes that row's whole pending count, so
an admission decides on its queue's count less the pending decrements. A
rejected admission still writes its row, to add one to ``drops``. The drain
pick takes the lowest row with a pending count of 4 or more, or the lowest
nonzero row when there is none, and skips the rows whose pending count is
taken in that cycle.

Two admissions to one queue on consecutive cycles are decided in order. The
second one's update is computed for both outcomes of the first, and the first
one's verdict, kept in a flop of each lane, selects after the arithmetic. You
can therefore send requests to one queue every cycle at the threshold, and
each verdict will include every earlier outcome.

While admissions arrive every cycle for one queue, each admission after the
first takes its count from the forward path, and its row is written again one
cycle after the admission ahead. The lane uses the free read slot and that
free write slot to drain another row whose pending count is 4 or more (a side
drain). The side drain's row is the drain pick of the cycle before, offered
only when its count is 4 or more. A side drain writes only the count field and
its parity bit. It starts only on a row with no operation in flight, and an
operation that issues on the row before the side drain's write takes its
pending count over. An incast to one queue therefore keeps both transmit ports
at one event per cycle for all queues of its macro.

The repeated admission does not read its own pending count, because the row
was drained by the admission one cycle ahead and holds only the decrements of
that one cycle. The input stage counts them (0 to 2) by comparing both
transmit queues with the admission's queue, and the lane drains the row as
usual. The lane's single pending-count read therefore serves the side drain.

Admissions every cycle that alternate between two or more queues of one
macro leave no free slot, and side drains serve pending counts only. While
admissions take every slot of a macro, for one queue or several, a late drop,
a configuration access or a drain waits in the candidate register. Each lane
flags a candidate that gets no slot (``cand_wait``) when it is a late drop, a
configuration access, or a drain while a pending count of the macro is 16 or
more, which holds both transmit ports through ``pending_full``. The tally adds
a late drop at the FIFO head that no lane takes and a configuration access
that has waited 16 cycles without reaching its lane's candidate register.
From the third cycle of such work, ``stuck_hold`` closes ``adm_open`` until
the work issues, so the top holds ``ing_adm_ready`` low for a few cycles. A
late drop then reaches its macro within about ten cycles of its acceptance,
well inside the 16 cycles after which a request must count it (DR-20). A
configuration access waits at most 16 cycles for a free slot and is then
served ahead of admissions, so the management ring keeps forwarding, and an
alternating incast stops the transmit ports only for the few cycles that
drain the counts of 16 (DR-15).
