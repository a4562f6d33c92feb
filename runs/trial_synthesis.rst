Trial synthesis and the bank size
=================================

Commit ``c8c2e54`` (RTL as committed at ``a27404c`` for the bank and top, with
the first tally), ``make trial``: each level synthesized on its own at SS with
``BANK_CELLS`` at 1,536, 2,048 and 2,560, from a copy of the package in
``build/trial``. Counts are standard cells of the synthesized netlist,
macros and partitions aside; the block count adds four banks, the tally and
the top's own cells.

.. list-table::
   :header-rows: 1

   * - ``BANK_CELLS``
     - bank
     - tally
     - top's own
     - block
     - macros
   * - 1,536
     - 7,563
     - 51,414
     - 15,808
     - 97,474
     - 32
   * - 2,048
     - 7,884
     - 50,842
     - 15,762
     - 98,140
     - 40
   * - 2,560
     - 8,559
     - 50,842
     - 16,311
     - 101,389
     - 48

The plan's size is about 118,000 cells and 40 macros. At 2,560 the cell count
comes 1.7% nearer to it but the macro count misses by 20%, and at 1,536 both
fall further away, so ``BANK_CELLS`` stays at 2,048 (pointer 13 bits, three
parity bits).

Every level is off its estimate, and nothing was padded or cut to close the
gap:

- The bank has 7,884 cells against 22,000. Its function is a read-modify-write
  pipeline, five small FIFOs and a free list; the macros hold the state.
- The tally has 50,842 cells against 20,000. The 512 pending transmit counts,
  the per-queue drain pickers and the eight update lanes hold 6,843 flops. The
  timing restructure that followed (see the tally placement record) took it to
  about 65,000.
- The top has 15,762 cells of its own against 10,000, mostly the two reorder
  buffers (3,100 cells each) and the allocation path.

The locked size limits (44,000 a bank, 40,000 for the tally, 20,000 for the
top, each allowing 1.5 times in the synthesized netlist) hold at every level.
