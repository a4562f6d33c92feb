Mutants
=======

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
