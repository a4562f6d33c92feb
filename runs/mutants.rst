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
