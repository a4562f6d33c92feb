Mutants
=======

Top level
---------

The sign-off command draws 30 mutants over all modules and 20 more in control
logic (``signoff run signoff/pbm.toml --only lock,design,bench,mutants``, part
of ``make ci``). The first run caught 25 of 30, one short of the 26 needed, and
15 of 20. The ``parity`` run of the testbench then gained a sweep of every
queue, bank and macro (commit ``f89b1d9``), and the same draw gave 27 of 30
and 17 of 20, which passes. The sweep caught these survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 1
     - the tally's drain picker never sees one queue's pending count
     - that queue's pending count fills and the transmit ports stall
   * - 17
     - bank 0's link credit reads one short
     - ``ing_link_ready`` falls during a link burst to bank 0
   * - 103
     - write-backs to one macro of bank 3 are never written
     - the cells are never freed, so ``BANK_HELD`` and the final count differ
   * - 105
     - a tally lane's read-stage valid stuck at 1
     - one queue's ``COUNT`` and ``WATERMARK`` read back wrong

Six survivors remain. None was answered by changing the design:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test catches it
   * - 5
     - a free-list pop flag ignored when fresh cells are counted out
     - no output changes: a pop is requested only after every fresh cell has
       been handed out, so the term is already 0 whenever the flag is set
   * - 13
     - the configuration engine's status rewritten while idle
     - no output changes: it is rewritten with the value it already holds, and
       read only with its answer
   * - 26
     - the top's own units never see the core reset's last pipeline stage
     - the readies rise 4 cycles after reset instead of 5; the specification
       allows up to 16, so a bench written from it cannot tell
   * - 98
     - a bank's configuration access becomes urgent after 1 cycle, not 16
     - only the instant of the read changes, which the specification leaves
       free
   * - 100
     - the ring crossing's command data register loads in every cycle
     - the engine always takes a command in the cycle it arrives, so the data
       is read before any later load
   * - 102
     - the 64x64 macro model reads while idle
     - the read data is not used; the command sets such mutants aside when its
       analysis finishes, which it did not on this design

Mutants 26 and 98 show two freedoms of the specification that a tighter
statement (an exact reset-release cycle, an exact configuration slot) would
let a test check.

Tally partition
---------------

The tally's sign-off configuration runs the top-level testbench with the tally
as ``dut.u_tally``, so a tally mutant counts as caught only when it shows at
the top's ports. The tally unit testbench reads signals inside the design and
is not part of the configuration. Run T6 caught 23 of 30 and 12 of 20. The tally
RTL changed after T6 (the area rework of the lanes and the scan-chain width),
so the same check was run again on commit ``a0aa17f`` as the starting point::

   signoff run signoff/pbm_tally.toml --only lock,design,bench,mutants -j 3

::

   FAIL  mutants      1 of 3 items passed, 1851 s
           fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent)

Control logic gave 15 of 20 (75%), one more proved equivalent. Every one of the
14 survivors sat in the tally lanes or the compare, and each needed stimulus
that the bench never made: its only incast (run ``backpressure``) is in macro
3 with no other request or late drop to the macro, no read of a macro arrived
while its queues were flooded with transmits, ``PENDING`` was read only after
another operation on the row had taken the count, back-to-back admitted
requests reached 512 cells only in macro 3, and the ``config`` run read back
only the field that it had written.

Commit ``a9b4a1f`` adds the run ``lanes`` to the testbench and extends the runs
``threshold`` and ``config`` (see the bench table of the plan). Each check
compares outputs with the reference model or with a rule of the specification:
the 16-cycle sampling of admission operands, the 16-cycle wait of a
configuration access and the full transmit rate during an incast. No RTL was
changed.

.. list-table::
   :header-rows: 1
   :widths: 8 40 32 20

   * - mutant
     - change
     - why no test caught it
     - caught by
   * - 12
     - macro 2 never offers row 36 (queue 290) to the drain pick while its
       pending count is 1 to 3
     - the count stays pending and only ``PENDING`` shows it
     - ``lanes``: ``PENDING`` of queue 290 reads 1
   * - 13
     - bit 9 of the admitted version of a count in macro 1 is lost after an
       admitted request to the same queue
     - no back-to-back admissions passed 512 cells in macro 1
     - ``lanes``: ``COUNT`` of queue 268 reads 0x07e for 0x87e
   * - 16
     - macro 6 offers row 13 (queue 106) to the drain pick at counts of 0 to
       3 and never at 4 or more; once it holds 4, no count of 1 to 3 in the
       macro is drained
     - row 13 was drained before it reached 4
     - ``lanes``: ``PENDING`` of queue 6 reads 1
   * - 18
     - bit 1 of the watermark is lost when a request in macro 7 follows an
       admitted one to its queue and is dropped
     - macro 7's pair at the threshold was two cycles apart
     - ``threshold``: ``WATERMARK`` of queue 251 reads 133 for 135
   * - 22
     - macro 2 stops draining while a configuration access waits less than 16
       cycles
     - no read arrived while a macro's queues were flooded
     - ``lanes``: transmit ports held off beside the read
   * - 24
     - during an incast to queue 300, macro 5 may load its candidate with a
       drain of the incast's own row, which waits until the incast ends; a
       late drop of the macro then holds the late drops of other macros
     - no late drop arrived during an incast
     - ``lanes``: request to queue 150 dropped, although its late drop was
       accepted more than 100 cycles earlier
   * - 25
     - every configuration write to a queue of macro 1 also writes ``DROPS``
     - ``config`` read back only the field it wrote, on four random queues
     - ``config``: ``DROPS`` of queue 333 reads the data written to another
       field
   * - 28
     - macro 7 loses 4 from row 63 (queue 511) in every cycle that the row
       holds 4 to 7 and is not drained
     - queue 511 took late drops only
     - ``lanes``: a request to queue 511 at a threshold of 1 is dropped
   * - 31
     - macro 7 loads its candidate in every free slot, with a drain of row 0
       when nothing waits, so a late drop cannot enter during an incast
     - as for 24
     - ``lanes``: request to queue 166 dropped
   * - 97
     - macro 3: an operation issued on a row one cycle after its side drain
       does not take over the side drain's pending count
     - the incast had no requests to other queues of the macro
     - ``lanes``: ``COUNT`` of queue 3 reads 0xc7 for 0xbc
   * - 99
     - macro 0 never side-drains
     - the incast was in macro 3
     - ``lanes``: transmit ports held off during the incast to macro 0
   * - 100
     - macro 3 may start a side drain on a row whose own update is in the
       compare stage, and overwrites that update
     - it needs a request to the row three cycles ahead, both ports on the row
       in the two cycles from it and a higher row at 4
     - ``lanes``: ``COUNT`` of queue 3 reads 0x4b for 0xbc
   * - 103
     - the compare always takes the count as if the request just decided was
       admitted
     - it differs only when the request ahead, to the same queue, was dropped
       and this one is admitted, which an exact count allows only through the
       port limit
     - ``threshold``: second request to queue 403 dropped
   * - 110
     - macro 1 loads a fresh configuration access ahead of a late drop, which
       is lost, and keeps an aged one behind every drain
     - no read of a macro arrived during an incast followed by transmits
     - ``lanes``: the read after the incast to macro 1 is not answered before
       the watchdog

The same command on commit ``a9b4a1f``, with the same draw of mutants::

   PASS  all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   PASS  control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - run
     - all
     - control logic
     - survivors
   * - T6, whole sign-off before the RTL changes
     - 23 of 30 (76.7%)
     - 12 of 20 (60%)
     - 7 and 8
   * - commit ``a0aa17f``
     - 21 of 30 (70%)
     - 15 of 20 (75%)
     - 14, listed above
   * - commit ``a9b4a1f``
     - 30 of 30 (100%)
     - 20 of 20 (100%)
     - none

The twelve runs take 11.9 s together in the bench check of the second run
(``lanes`` 1.5 s, ``parity`` 5.0 s), against 40 s. Another draw of the same
bench (``--seed 2``) caught 26 of 30 (86.7%) and 17 of 20 (85%), which passes.
Its seven survivors (a clock-gate pin, the port counts, a configuration data
register and four in the lanes) were not examined. Only mutants were run:
coverage, the gate-level runs and the top's own configuration were not run
again with the new bench.

Survivors of T9 and B13 (run M-T9)
----------------------------------

The mutants check of the tally's sign-off run T9 passed with three survivors,
and that of the bank's run B13 with five. Run M-T9 repeats both checks with
the default draw, first on commit ``870347f`` and then on commit ``6179db4``,
which adds one case to the testbench's ``lanes`` run::

   signoff run signoff/pbm_tally.toml --only mutants -j 3 --out build/mut_tally
   signoff run signoff/pbm_bank.toml --only mutants -j 3 --out build/mut_bank

On ``870347f`` both runs gave the survivors of T9 and B13, in the same words::

   PASS  mutants      2 of 2 items passed, 1113 s
           note: survivor 24 (all): rtl/pbm_tally_lane.sv:289: g_macro[5].u_lane.repeat_row_hot[37] stuck at 0 in '~repeat_row_hot', ...
           note: survivor 31 (all): rtl/pbm_tally_lane.sv:326: g_macro[7].u_lane.pick_late stuck at 1 in 'pick_cfg || pick_late', ...
           note: survivor 111 (control): rtl/pbm_tally_lane.sv:311: g_macro[0].u_lane.cfg_aged inverted in 'cfg_aged || (!late_here && !drain_any)', in the logic of g_macro[1].u_lane.pick_cfg

   PASS  mutants      2 of 2 items passed, 1180 s
           note: survivor 17 (all): rtl/pbm_bank_registers.sv:115: u_registers.waited[3] stuck at 1 in 'waited == 4'd15', ...
           note: survivor 30 (all): bit 2 of a constant inverted in 'memwr_v2', in the logic of u_tx0.slot (Yosys's $memwr_v2, pin ADDR, bit 2 of 3)
           note: survivor 96 (control): rtl/pbm_bank_link.sv:154: u_arbiter.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_link.slot_index
           note: survivor 100 (control): rtl/pbm_bank_link.sv:145: 'read_pointer == 3'(i)' stuck at 0, in the logic of u_link.slot_live
           note: survivor 108 (control): rtl/pbm_bank_queue.sv:61: u_arbiter.grant_reclaim inverted in 'if (!rst_n) begin', in the logic of u_reclaim.credit

On ``6179db4`` the same draw left 24 and 31 in the tally (900 s) and the same
five in the bank (1,109 s). The new case caught 111 in run ``lanes``.

Each survivor was then run through the 12 bench runs on the command's
mutated design (``mutants/mutated.v``, with ``+signoff_mutant=N``), built
with a copy of the testbench that printed every output of the top in every
cycle. That copy is not kept. Each mutant's outputs were compared with
those of the same bench with no mutant on, which shows where a mutant reaches
the ports at all.

Mutant 111 answered by a test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Net ``cfg_age[4]`` is named after lane 0, but the mutant sits in lane 1, the
lane of tally macro 1. There, a fresh configuration access is loaded into the
candidate ahead of late drops and drains, and an aged one only when no late
drop or drain waits, while the late-drop and drain picks still give way to the
aged access. An access that has waited 16 cycles therefore blocks every drain
of the macro. Since DR-20 a late drop no longer sits in the candidate through
a whole incast, so the read of the ``lanes`` case with late drops finds an
empty candidate and is loaded fresh, as it is without the mutant.

Commit ``6179db4`` adds a case to ``lanes`` for every macro. An incast of 120
requests holds the macro, and two transmits of another queue early in it put a
drain in the lane's candidate. A read sent as the incast starts reaches the
tally long before the incast ends and waits beside the drain for more than 16
cycles. Both ports flood four queues of the macro from the incast's last
cycles for 150 more, and the read must be answered while the flood lasts. On
the unchanged design every read is answered 148 cycles after its incast began.
With mutant 111 the aged read is never loaded and the drains stop, so the
pending counts fill and the transmit ports stay held off::

   BENCH FAIL [cycle 33426, 29708.58 ns] watchdog: gave up waiting for a read of a macro that waited through its incast; ...

Survivors that no test from the specification can catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - mutant
     - change
     - why no test catches it
   * - 24
     - tally macro 5 may pick row 37 (queue 300) to drain while that row is
       taken by repeated admissions, so during an incast to queue 300 with
       transmits of it the candidate holds a drain of row 37 instead of
       staying empty
     - The drain takes row 37's pending count after the incast, which keeps
       every count exact. A late drop of the macro during the incast then
       waits at the head of the late-drop FIFO instead of in the candidate,
       so the DR-20 pause begins one cycle sooner and ends one cycle sooner,
       and the drop issues in the same cycle. In ``lanes`` (macro 5, incast
       with late drops) ``ing_adm_ready`` is low at edges 40491 to 40494
       instead of 40492 to 40495, and the verdicts keep their values and
       order. The 11 other runs give the same outputs in every cycle. The
       unchanged lane pauses at the same edges whenever its candidate already
       holds a drain of another row, and the specification says only that
       ``ing_adm_ready`` is low for a few cycles, so no check at the ports can
       tell the two apart.
   * - 31
     - tally macro 7 loads its candidate on every load, with a drain of the
       picked row (row 0 when nothing is pending) when nothing waits
     - The drain issues in every slot that no admission takes and drains
       what is pending, or writes back the row unchanged. The ports see the
       same one-cycle shift of the DR-20 pause as for 24, at edges 46347 to
       46350 instead of 46348 to 46351 in macro 7's case of ``lanes``, for
       the same reason. The 11 other runs give the same outputs in every
       cycle.
   * - 17
     - a bank configuration access takes the next slot ahead of traffic after
       8 cycles of waiting, not 16
     - Only the instant of the access changes, and with it the order of
       the bank's slots. So ``workload`` hands out another cell at edge
       3160, ``hazards`` moves the transmit readies from edge 847, and
       ``parity`` also differs, while the other 9 runs give the same outputs.
       The specification leaves the instant of an access and the order of
       free cells open, as for top-level mutant 98.
   * - 30
     - the reset of slot 1 of a bank's transmit-0 queue clears slot 5, so
       slot 1 keeps its old value through a reset
     - No output changes. A slot is read only as the queue's head while
       ``queued`` is set, and only after an arrival has written it since
       reset, so its reset value is never used. All 12 runs give the same
       outputs in every cycle.
   * - 96
     - the entries of a bank's link queue keep their values through a reset
     - No output changes. An entry is compared or written to its macro only
       while its live bit, which is reset, is set, and the head moves only
       while the queue's count, also reset, is not 0. The stale head does
       reach the macro's write address and data in every cycle, but only
       with the write enable low. All 12 runs give the same outputs in every
       cycle.
   * - 100
     - one entry of a bank's link queue stays live after its link is written
       to its macro
     - No output changes under the interface's rules. The stale entry holds
       exactly what its macro was given, and every change of that entry in
       the macro (a decrement, a pop or a configuration access) first reads
       the entry, and that read retires the stale copy, as it would a waiting
       link. Only a second link of the same cell without a free in between
       could show it, and the writer links each cell it holds exactly once.
       All 12 runs give the same outputs in every cycle.
   * - 108
     - a bank returns a reclaim credit in every cycle that it does not grant
       a reclaim, and none when it does
     - The walker's 4-bit credit count for the bank runs on and wraps, so a
       reclaim to the bank waits a cycle whenever the count passes 0. The
       queue never overflows, since each of the 4 walks has at most one
       reclaim in flight. Walks end a cycle later now and then, which moves
       ``egr_drop_ready`` (edge 856 in ``latency``), then the free cells
       and all later traffic, in 10 of the 12 runs. The specification states
       no walk duration, and a walk returns no response, so a bench cannot
       tell when a walk should end.

The command proved none of these equivalent, and its proof logs are empty, so
the reason was not read. Its proofs cut instances out, which leaves a macro's
read data free, and under that model 100 does change the chain responses.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - all
     - control logic
     - survivors
   * - M-T9 on ``870347f``, as T9
     - tally
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 24, 31, 111
   * - M-T9 on ``6179db4``
     - tally
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
     - 24, 31
   * - M-T9 on ``870347f``, as B13
     - bank
     - 28 of 30 (93.3%)
     - 17 of 20 (85%)
     - 17, 30, 96, 100, 108
   * - M-T9 on ``6179db4``
     - bank
     - 28 of 30 (93.3%)
     - 17 of 20 (85%)
     - 17, 30, 96, 100, 108

``make bench`` passes all 12 runs on ``6179db4``, with ``lanes`` at 61,523
cycles against 57,466 before, and ``make unit`` passes. In the tally's
mutants check the twelve unmutated runs took 8.2 s together (``lanes``
1.5 s), against 40 s. ``eco/b0_bench.patch`` still applies to the
changed testbench without change (``make b0-src``), and ``make b0-bench``
passes its 12 runs, which do not include ``lanes``. Only the mutants check was
run: coverage, the gate-level runs and other draws (``--seed``) were not run
with the new case.

B0 tally survivor 28
--------------------

The B0 tally's mutants check (``signoff/pbm_tally_b0.toml``, run E11) left
mutant 28, which clears bit 2 of ``g_macro[7].u_lane``'s pending count on row
63. The sweep of the ``lanes`` run holds 4 decrements on that row for 33
cycles, and the mutant drops them. ``PENDING`` reads 0 with or without the
mutant once the hold ends, so only the count shows it. On A0 the verdict
check catches it at queue 511, because the lost decrements lift the count
over the threshold. On B0 the 16-cell floor admits the request either way,
so no B0 check read the count.

Commit ``0d4a3ce`` adds a phase at the end of ``lanes`` that reads ``COUNT``
of rows 56 to 63 of every macro and compares each with the reference model.
The mutant, emulated in a copy of the RTL, then fails ``lanes`` on A0 and on
B0, and so do the same fault on macro 0 row 63, macro 3 row 56 and macro 5
row 60. All twelve runs pass on A0 and on B0 without it, and ``lanes``
grows from 61,523 to 64,046 cycles (about 1.1 s). The mutants checks of
both revisions on this bench are in the release build's runs.

While the phase was tried over seeds, ``lanes`` failed at ``+seed=2`` (and
the bench before it at seed 102, 1 of 120 seeds each). The cause is the
reference model's order at an empty queue, not the block: see the row
``bench_seed_lanes`` in ``signoff/pending``.

Queue order at an empty queue
-----------------------------

The ``lanes`` run failed at ``+seed=2``. Its record was::

   BENCH FAIL [cycle 42435, 37716.62 ns] read 0x0001062c: 0x00000001, expected 0x00000002 under mask 0xffffffff

The read is ``COUNT`` of queue 395 after ``lanes_incast_mixed`` of macro 1.
Queue 395 held 1 cell when a request of 2 cells and a transmit event of the
queue were both accepted at edge 41906, and a second transmit event followed
at edge 41911. The model took a transmit off the count at the edge where it
was accepted, but added a request's cells only when its verdict was taken,
six cycles or more later. It took the count to 0, held it at 0 for the second
transmit and then added 2. The block read 1, which is right. Requests and
transmit events reach the tally lanes two edges after they are accepted. A
row's decrements that arrived before a request are taken off together, never
below 0, and the request's cells are then added. Decrements accepted at the
request's edge or later stay pending behind it, so the tally counted
1 + 2 - 1 - 1.

Commit ``5e9c2db`` changes the model to hold each transmit and late-drop
decrement of a queue behind every request to that queue accepted at or
before it. The bench gives the model the edge of each accepted request.
After each verdict the model applies the held decrements accepted before the
next request, or all of them when no request is waiting, one at a time in
edge order and never below 0. That gives the tally's count, since decrements
alone reach the same floor in any grouping. A verdict that matches no waiting
request is a bench error. No comparison was widened, and the verdict window
is unchanged. No RTL was changed. The B0 patches
``eco/b0_model.patch``, ``eco/b0_bench.patch`` and
``eco/b0_bench_reclaim.patch`` still apply without fuzz at offsets of 37 and
1 lines, and the B0 sources that they produce differ from the old ones by
this change alone.

Each run of ``designs/pbm.json`` was run by hand as the bench rule runs it
(``build/testbench/Vpbm_tb +test=NAME +seed=N +period_ns=0.8888
+verilator+quiet``, four at a time). The runs before the fix used a bench
built from the previous commit.

.. list-table::
   :header-rows: 1

   * - run
     - seeds
     - failing before
     - failing after
   * - ``lanes``
     - 1 to 120
     - 1 (seed 2)
     - 0
   * - ``lanes``
     - 121 to 1000
     - 0
     - 0
   * - ``core_reset``
     - 1 to 120
     - 31
     - 31, the same seeds
   * - the other ten runs
     - 1 to 120 each
     - 0
     - 0

``make bench`` passes all 12 runs at the default seed. ``make b0-bench``
passes its 12 runs and ``make B0_BANK=a0 b0-bench`` its 11. By hand at
``+seed=2``, every run of both B0 benches passes except ``core_reset``, and
so do ``lanes`` and ``small_queue`` on both and ``reclaim`` on B0. ``lanes``
on B0 also passes at seeds 1 to 120. The B0 benches were not run at seed 2
before the fix, and ``make b0-directed`` was not run.

``core_reset`` fails at 31 of 120 seeds, the same before and after the fix.
In each, a ring command taken while ``rst_n`` is low, 0 to 15.2 ns before it
rises, gets status 0 where the interface gives it status 1. This miss is
listed as ``bench_seed_core_reset`` in ``signoff/pending`` and was not
diagnosed further. For example, at seed 2::

   BENCH FAIL [cycle 11740, 10434.12 ns] command tag 20 opcode 1 address 0x00000000 length 2: status 0, allowed mask 0010 (accepted at 10391.62 ns; core reset 10319.86 to 10391.85 ns)

The top's mutants check on this commit
(``signoff run signoff/pbm.toml --only bench,mutants -j 4``) reads::

   PASS  bench        16 of 16 items passed, 180 s
   PASS  mutants      2 of 2 items passed, 728 s
   SIGNOFF PARTIAL pbm (not signed off): 2 passed; not run: lock, design, coverage, ...

It caught 27 of 30 (90%) and 16 of 20 in control logic (80%). Survivors 5,
26, 98, 100 and 102 are the changes answered above, and 14 is the
configuration engine's status, like 13 above. Survivor 105 is macro 7's
read-stage valid stuck at 1 (``pbm_tally_lane.sv`` line 433). It is the same
kind of change as the 105 above, which the sweep of the ``parity`` run
caught. The mutant was run on the sign-off command's mutant bench, built once
with this commit's testbench and once with the previous one, and it passes
all 12 runs on both, so this change is not its cause. It has no test yet and
is a miss of this run.

One gap stays open in the model. The tally applies a late drop only when
its lane is free, so requests accepted up to two edges after the drop, and
more during an incast, can reach the row before it. The model applies the
drop behind the requests accepted at or before its own edge. The two counts
differ only where the drop's cells are more than the count. No run was seen
to do this, and no run was made to try it.

Core reset and the ring node's start
------------------------------------

``core_reset`` failed at 31 of 120 seeds on ``d33e0d5``. At seed 2 the
bench built from that commit reads::

   BENCH FAIL [cycle 13475, 11976.62 ns] command tag 61 opcode 1 address 0x00000010 length 2: status 0, allowed mask 0010 (accepted at 11919.12 ns; core reset 11867.26 to 11921.48 ns)

The block is right, and the interface and the bench were wrong. The ring
node decides a command's status when it starts the command, from the
register ``side_rst_n`` of its side of the crossing (``pbm_mgmt_node``, state
``SLOT_ISSUE``). The ring input slice holds two words, so a read command is
taken whole on ``mgmt_in`` while the node still sends the response ahead of
it. In this run ``mgmt_out_ready`` was high half of the time. Tag 61 was taken
2.4 ns before ``rst_n`` rose, the crossing left reset 12.6 ns after the rise
(edge 11934.12 ns), and the node started tag 61 at 11941.62 ns, once the
response ahead had gone into the output slice. The command was executed after
the reset and answered with status 0. Every one of the 31 failures is such a
command, taken 0 to 15.2 ns before ``rst_n`` rose.

The RTL gives these bounds, with T the ``clk`` period and P the ``mgmt_clk``
period. ``pbm_reset_sync`` takes ``rst_n`` in two flops. On the rise,
``pbm_mgmt_reset`` on the core side drops its request three edges later
(``clear_n`` low, ``cleared``, ``request`` low), so the request falls 4T to 5T
after ``rst_n`` rises. The ring side takes it in two flops, drops
``acknowledge`` and then raises ``side_rst_n``, 3P to 4P later. On the fall,
the request rises one edge after the synchronizer, 2T to 3T after ``rst_n``
falls, and ``side_rst_n`` falls two ring flops and one edge later. A start at
the edge that loads ``side_rst_n`` still reads the old value. So every start
edge more than 3T + 3P after ``rst_n`` falls and no more than 4T + 4P after
it rises gets status 1, and every start edge more than 5T + 4P after the rise
is executed. The window between is T wide and holds at most one ring edge.
The node starts a command from A + 2P to the later of A + 2P and B + LP,
where A is the edge that takes its last word on ``mgmt_in``, B the edge that
takes the last word of the last packet ahead of it on ``mgmt_out`` and L its
length.

Commit ``17b0ff9`` writes this rule in the interface's section on resets and
checks it in the bench. The bench counts the packets that the node owes on
``mgmt_out`` and notes for each command the edge at which the last packet
ahead of it went out. It classifies each answer with the core reset's edges.
The old check, which gave status 1 to every command taken 25 ns after
``rst_n`` fell while it was low and allowed status 1 for 250 ns after the
rise, is gone. The bench also drives ``rst_n`` up to 0.4 cycles after the
falling edge of ``clk``, so that its phase against the synchronizer varies.
No RTL was changed.

The bounds were checked in a scratch build of the previous bench with a
monitor bound into ``pbm_mgmt``, which printed every start and every change of
``side_rst_n``. Over seeds 1 to 120 of ``core_reset``, all 51,171 starts fell
between the bench's earliest and latest start. 7,235 fell on the earliest
and 41,251 of the 44,794 delayed ones on the latest. All 1,080 releases
after the first fell inside 4T + 3P to 5T + 4P after the rise. That bench
drove ``rst_n`` on the falling edge only, and the releases came 1.10 to
2.78 ns after the earliest bound.

Each run was made by hand as the bench rule makes it
(``Vpbm_tb +test=NAME +seed=N +period_ns=0.8888 +verilator+quiet``, at most
three at a time).

.. list-table::
   :header-rows: 1

   * - run
     - seeds
     - failing on ``d33e0d5``
     - failing after
   * - ``core_reset``
     - 1 to 120
     - 31
     - 0
   * - ``core_reset``
     - 121 to 1000
     - not run
     - 0
   * - ``ring_reset`` and ``lanes``
     - 1 to 120 each
     - not run
     - 0
   * - the other nine runs
     - 1 to 6 each
     - not run
     - 0
   * - ``core_reset`` on B0 and on B0 without the bank change
     - 1 to 120 each
     - not run (seed 2 failed)
     - 0

To see the check fail, a scratch copy of the bench moved one bound at a time:

.. list-table::
   :header-rows: 1

   * - bound moved
     - seeds
     - failing
   * - executed from 5T + 3P after the rise, one ring cycle early
     - 1 to 120
     - 8 (seed 4 first)
   * - the latest start one ring cycle early
     - 1 to 120
     - 63 (seed 1 first)
   * - status 1 up to 5T + 4P after the rise, one core cycle late
     - 1 to 1000
     - 1 (seed 819)
   * - executed from 4T + 4P after the rise, one core cycle early
     - 1 to 1000
     - 0
   * - status 1 from 3T + 2P after the fall, one ring cycle early
     - 1 to 120
     - 0

For example, with the earlier bound for execution::

   BENCH FAIL [cycle 13396, 11906.62 ns] command tag 58 opcode 1 address 0x00000010 length 2: status 1, allowed mask 0001 (accepted at 11881.62 ns; core reset 11819.54 to 11873.55 ns)

Two bounds were not seen to fail when moved. A start inside the T-wide
window, or within one ring cycle of the fall bound, is rare in these runs,
and the bench's ``rst_n`` lands only in the first 0.4 cycles after a falling
edge of ``clk``. The one-flop uncertainty of a synchronizer in silicon,
which the interface notes, is not simulated.

``make bench`` passes all 12 runs at the default seed. ``make b0-bench``
passes its 12 runs and ``make B0_BANK=a0 b0-bench`` its 11. The B0 patches
apply without change.

Survivor 105 on the top
-----------------------

Mutant 105 holds ``r_valid`` of ``u_tally.g_macro[7].u_lane`` at 1
(``pbm_tally_lane.sv`` line 433). Every later stage of the lane is then valid
in every cycle, so an idle lane sends a drain through the pipeline each cycle
and writes it back. With no pending count in the macro, the drain pick, and
with it the idle candidate, is row 0, and the drain's pending count is 0, so
the drain writes the row back as it found it, as long as it takes the row from
a forward. After four or more
operations on other rows nothing ahead holds row 0, and the drain takes the
read port's output instead, which still holds the last row read. Row 0 of
the macro (queue 7) then takes another queue's count, watermark and drop
count. A monitor in a scratch copy of the RTL with the mutant saw such writes
in 6 of the 12 runs at seed 1 (15 in ``workload``, 8 in ``lanes``), and every
run passed, since none of them read queue 7 exactly afterwards. The sweep of
the ``parity`` run, which caught the same change on another macro, made no
such write on macro 7.

Commit ``3d05cd0`` adds a phase to ``lanes``. It writes a drop count of its
own to row 0 of every macro, sends eight admissions that alternate between
two other rows of the macro on consecutive cycles, so that each reads its own
row, and reads row 0 and both rows back once the lane is idle. The mutant,
emulated in a copy of the RTL under the build folder, fails ``lanes``::

   BENCH FAIL [cycle 31980, 28424.12 ns] read 0x0001001c: 0x00000002, expected 0x00000001 under mask 0xffffffff
   BENCH FAIL [cycle 32059, 28494.12 ns] read 0x0001001e: 0x00000000, expected 0x0d000007 under mask 0xffffffff

The other 11 runs pass with it. Without it all 12 pass, ``lanes`` at seeds 1
to 120, and ``lanes`` grows from 64,046 to 68,521 cycles.

The top's mutants check on this testbench (``signoff run signoff/pbm.toml
--only bench,mutants -j 3``) reads::

   PASS  bench        16 of 16 items passed, 380 s
   PASS  mutants      2 of 2 items passed, 842 s
   SIGNOFF PARTIAL pbm (not signed off): 2 passed; not run: lock, design, coverage, ...

.. list-table::
   :header-rows: 1

   * - testbench
     - all modules
     - control logic
     - survivors
   * - ``d33e0d5``
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - 5, 14, 26, 98, 100, 102, 105
   * - ``3d05cd0``
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 5, 14, 26, 98, 100, 102

Mutant 105 is caught by ``test=lanes``. The other survivors are the changes
answered above. Coverage, the gate-level runs and other draws were not run
with this testbench.
