Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding below was worked as a concrete failing case, and the plan was changed
to fix it. The last column names the test or run that covers the fix; a run
that has not been made yet is marked as open.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - Each crossing FIFO was reset from one side only. A core reset alone
       cleared the read pointer and kept the write pointer, so the core replayed
       stale words as commands after release, and the full FIFO stopped
       forwarding. A ring reset in mid-command let the core read half a packet.
     - Each reset is also synchronized into the other domain, and either reset
       clears both sides of every crossing before either side leaves reset. A
       partial command is dropped. The ring node answers not-ready from the
       synchronized core-reset flag.
     - bench runs ``core_reset`` and ``ring_reset``, each in mid-command, with
       an access in the first cycle after reset
   * - DR-2
     - high
     - The queue counts live in SRAM and nothing cleared them, so after a core
       reset a queue kept its old count, and gate simulation from all ones
       dropped every admission.
     - After reset the tally clears its eight macros in parallel (64 cycles)
       with ``ing_adm_ready`` low until done.
     - bench run ``core_reset``; ``scripts/reset_four_state.py`` (Icarus, gate
       netlists) from X and from all ones in every flop and macro word: no
       control output unknown after reset in the bank and the tally
       (``make checks``)
   * - DR-3
     - high
     - A late-drop walk followed a ``next`` with bad parity, freed a live cell
       of another packet or wrapped a free cell's count, and held a walk slot
       for good.
     - A walk ends at ``eop``, after ``egr_drop_cells`` cells, or on an error.
       A decrement never frees a cell whose ``copies`` fails parity or reads 0.
       Early ends and lost cells are counted.
     - bench run ``parity``
   * - DR-4
     - high
     - At 2,560 cells a bank the pointer needs 14 bits and the entry 33, and a
       macro select of ``index[2:0]`` misses macros; at 1,536 it selects macros
       that do not exist.
     - ``macro = index / 256``, ``row = index[7:1]``, ``half = index[0]``,
       pointer ``2 + clog2(BANK_CELLS)`` bits, two parity bits at 14-bit
       pointers.
     - trial synthesis at 1,536, 2,048 and 2,560 (``make trial``, runs S1
       and S2); bench at 2,048
   * - DR-5
     - high
     - Ingress-port counts rose by the packet's cells for each admitted queue
       and fell by one per freed cell, so multicast packets left counts behind
       until they wrapped.
     - The count is of cells held: plus one per linked cell (``ing_link_port``),
       minus one per freed cell.
     - bench run ``multicast`` reads every ``PORT_COUNT`` back to 0
   * - DR-6
     - high
     - A read two cycles behind a write of the same entry missed the forward,
       because the SRAM returns the old word on a same-edge read and write and
       the write-back stage already held another update.
     - The last write is held one more cycle as a forward source, link writes
       included, in the banks and the tally.
     - bench run ``hazards`` with decrement gaps of 0, 1, 2 and 3 cycles
   * - DR-7
     - high
     - Per-source decrement FIFOs in the tally lost a slot on every macro
       collision, and transmit settled near 1.8 a cycle against 2.
     - A 5-bit pending count per queue in flops takes both ports every cycle,
       each macro drains one count whole when no admission uses it, and the
       verdict subtracts the pending count.
     - bench run ``spread`` (random queues, 2.0 transmit events a cycle), and
       the queue sweep in run ``parity``, which stalls if any queue's pending
       count is never drained
   * - DR-8
     - medium
     - Merged admissions gave one verdict for two requests at the threshold and
       paired later verdicts with the wrong packet.
     - Admissions are never merged; each has its own compare and verdict.
     - bench run ``threshold``, back-to-back requests at the threshold
   * - DR-9
     - medium
     - A link write waiting behind a busy macro was forwarded to a decrement and
       then written late over the newer count or a free-list link.
     - A read that takes its fields from a waiting link write retires it.
     - bench run ``hazards``, link burst behind busy write-backs
   * - DR-10
     - medium
     - The bank's read stage in RVT at SS, done serially, took about 610 ps
       after a 240 ps read and missed the cycle.
     - One-hot selects registered at issue, forward sources folded into the
       select, zero detected as ``copies == 1`` in parallel; LVT allowed.
     - placed timing of the bank at SS (runs B1 to B4: the modify stage's
       worst path keeps +2 ps in B4)
   * - DR-11
     - medium
     - The south corridor under the tally could not hold the egress steering's
       flops and repeaters at a 10 um height.
     - South corridor about 14 um, north about 12 um, reorder buffers spread
       along the corridor.
     - global routing of the placed top (runs P1 and P2: corridors widened
       to 18 and 20 um after 34,673 overflow; run P4: no overflow);
       ``scripts/check_corridors.tcl`` on the placed top of run P4: mean
       density 12.2% in the south corridor and 12.8% in the north, peaks of
       29.7% and 28.6% in 20 um windows
   * - DR-12
     - medium
     - With pins on the left edge only, facing the pins to the middle band
       needed R90, which no longer fits the bank.
     - R0/MY pairs in the north band and MX/R180 pairs in the south band, with
       a pin column of about 10 um at each pin edge.
     - floorplan script and floorplan check (orientation by band, flush
       within one M4 pitch, pin columns clear), layout picture; the macros
       sit on the M4 and M5 tracks since run B6
   * - DR-13
     - medium
     - B0 adds two gate levels on spares, about 185 ps at 30 um; 150 ps of A0
       slack would not have been enough.
     - At least 300 ps of A0 slack on both B0 stages, reported as figures; a
       spare group within 10 um of each bank arbiter and the tally compare.
     - ``scripts/b0_slack.tcl`` (``make check-b0-slack-LEVEL``) on the
       routed and extracted partitions, over every grant of the bank's
       arbiter and every copy of the tally's verdict: bank 328.9 ps in run
       B21; tally 239.6 ps in run T18, a miss listed in ``signoff/pending``;
       the placed figures ``b0_arbiter_slack_ps`` (331) and
       ``b0_compare_slack_ps`` (250); ``scripts/check_spares.py``
   * - DR-14
     - medium
     - The partition outlines counted only cells and macros; spares and taps
       pushed utilization over the target.
     - Outlines recomputed from the trial netlist, with spares and taps.
     - ``scripts/check_util_vt.py`` and ``scripts/check_floorplan.tcl`` on
       the placed partitions (the tally reads 56.0% in run T5, listed in
       ``signoff/pending``)

Second review of the plan
-------------------------

A second reading of the plan against the requirements gave five more cases.
Each was turned into a directed test or assertion and run on the design. Two
held and were fixed, two were already handled by the design, and one was
already settled by the specification but not checked by the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-15
     - high
     - Admissions every cycle to one queue over its threshold held every slot
       of its tally macro, so the macro's other queues never drained their
       pending transmit counts, ``pending_full`` rose and both transmit ports
       stopped for as long as the incast lasted (0.13 transmit events a cycle
       in the unit testbench, none at the top).
     - An admission that repeats the queue ahead needs no read, and the write
       ahead of it is redundant. The lane uses both free slots to drain
       another row of the macro whose pending count is 4 or more (a side
       drain). Admissions that alternate between queues of one macro leave
       no free slot, so a lane whose candidate is a drain while a pending
       count of its macro is 16 or more, a late drop or a configuration
       access, and gets no slot, closes ``adm_open`` from the third such
       cycle (as for DR-20). A configuration access that has waited 16 cycles
       without reaching its lane counts too. The top then lowers
       ``ing_adm_ready`` for a few cycles, the work issues, and the ring and
       the transmit ports go on during the incast.
     - tally unit testbench ``incast`` cases (2.00 transmit events a cycle);
       the incast phase of bench run ``backpressure``
       (``incast_transmit_rate`` 2.000); bench run ``lanes``, an incast in
       every tally macro with side drains, late drops and a read; the
       ``incast_access`` phase of bench run ``config``, a read of a queue of
       a macro under incast with ring traffic behind it (answered 52 cycles
       after it is sent, 44 on the quiet block), and an alternating incast
       with transmit events (ports held off at most 7 cycles in a row); the
       tally unit testbench's ``incast_access`` case
   * - DR-16
     - high
     - Two admissions to one queue on consecutive cycles could decide and
       write the second on a count that lacks the first verdict, and a
       combinational verdict forward would use up the B0 margin.
     - Already handled: the lane computes the second update for both outcomes
       of the first and selects with a registered copy of the first verdict
       after the arithmetic, so the compare stage keeps its margin.
     - tally unit testbench ``back_to_back`` patterns and its check of every
       written count; the burst phase of bench run ``threshold``
       (``admission_burst_misses`` 0 over 9 bursts)
   * - DR-17
     - high
     - A link accepted without bank credit could wait at the top while its
       transmit event, 8 cycles later, read the old entry and freed the cell
       early.
     - Already handled: the top holds no link, since ``ing_link_ready`` is
       high only while every bank has credit for a link taken on that edge.
       The bank forwards a waiting link from its arrival flop, its link queue
       and its write flop to every read of the cell.
     - ``tests/cases/top_link_visibility_tb.sv`` (visible 1 cycle after
       acceptance at most, fails at 8); the bank unit testbench's full link
       queue case; the overtake phase of bench run ``hazards``
       (``link_overtake_on_time`` 32)
   * - DR-18
     - high
     - A late drop that obeyed the 8-cycle rule for its own cell could walk on
       to cells whose links were newer, read their old entries and free a cell
       that the writer still held.
     - The specification's ordering rule already covers every cell a walk
       reaches. The testbench now asserts it for every such cell, not only for
       the cell named in the drop.
     - bench assertion in ``monitor_drop``, seen to fire on
       ``+test=drop_walk +drop_early``; the drop phase of bench run
       ``hazards`` (``drop_walk_late`` 0, 20 drops exactly 8 cycles after the
       last link)
   * - DR-19
     - high
     - A core reset alone dropped a command that was waiting for the core, so
       its sender waited for ever (7 responses lost in 7 resets).
     - The ring node answers every command taken whole exactly once. A
       command caught by the reset gets status 1 and data 0, an answer whose
       first word is out is always finished, and forwarding goes on without
       interleaving. Answers were never cut short, since the node holds their
       words in its own clock domain.
     - ring node unit testbench, core reset at every word of an answer and
       swept over a command's life; bench run ``core_reset``
       (``core_reset_ring_lost`` 0)

Findings after freeze
---------------------

This case was found after the RTL freeze with a directed check in the
testbench, and the tally's RTL was changed for it, with the failing run as
the reason.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-20
     - high
     - An incast gives a tally lane an admission in every cycle, so
       ``grant`` (candidate valid and no admission) stays low. The candidate
       register keeps the drain it loaded at the start of the incast, and
       ``cand_load`` stays low, so a late drop of another queue of the macro
       stays at the head of the late-drop FIFO with ``late_take`` low. Side
       drains use only the read and write slots that repeated admissions
       leave, and never the candidate. A request to the dropped queue then
       issues as a fresh admission, reads the row without the drop and is
       decided on the old count. In run ``lanes``, macro 0: the incast to
       queue 260 starts at edge 45276, the candidate loads a drain of row 3
       at 45279, the late drop of 4 cells to queue 350 is accepted at 45288,
       and the request to queue 350 accepted at 45324 reads a count of 33
       against a threshold of 31 (8,184 free cells, shift 8). It is refused
       where the specification admits on 29. The drop enters the candidate
       at edge 45398, when the incast has ended.
     - Fixed in the tally: each lane flags a candidate that must issue and
       gets no slot (``cand_wait``), and the tally counts the cycles in which
       such a flag, or a late drop at the FIFO head that no lane takes,
       persists (``lane_stuck``). From the third such cycle ``stuck_hold``
       closes ``adm_open``, so the top lowers ``ing_adm_ready`` and the lanes
       get free slots; the readiness rule of ``ing_adm_ready`` names the case.
       Three flops and about 25 gates. DR-15 extends the same hold to
       configuration accesses and drains. The drop of the example reaches its
       read stage 10 cycles after acceptance, with ``ing_adm_ready`` low for
       4 cycles; ``incast_admission_rate`` stays 1.000.
     - bench run ``lanes``, a late drop during an incast in every tally
       macro with requests to its queue 8 cycles before it and 36 after it
       (``late_drop_incast_misses`` 8 of 8 before the fix, 0 after)
