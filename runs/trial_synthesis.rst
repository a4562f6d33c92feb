Trial synthesis and the bank size
=================================

``make trial`` synthesizes each level at SS with ``BANK_CELLS`` at 1,536,
2,048 and 2,560, from a copy of the package in ``build/trial``. Counts are
standard cells of the synthesized netlist, macros and partitions aside; the
block count adds four banks, the tally and the top's own cells. It was run
twice (run table rows S1 and S2): first on the RTL of commit ``c8c2e54``, and
again after the tally's restructure, on the RTL of commit ``7f2d28c``.

.. list-table::
   :header-rows: 1

   * - ``BANK_CELLS``
     - bank
     - tally
     - top's own
     - block
     - macros
   * - 1,536 (S1)
     - 7,563
     - 51,414
     - 15,808
     - 97,474
     - 32
   * - 2,048 (S1)
     - 7,884
     - 50,842
     - 15,762
     - 98,140
     - 40
   * - 2,560 (S1)
     - 8,559
     - 50,842
     - 16,311
     - 101,389
     - 48
   * - 1,536 (S2)
     - 7,554
     - 64,711
     - 15,808
     - 110,735
     - 32
   * - 2,048 (S2)
     - 7,879
     - 64,831
     - 15,762
     - 112,109
     - 40
   * - 2,560 (S2)
     - 8,614
     - 64,831
     - 16,311
     - 115,598
     - 48

The plan's size is about 118,000 cells and 40 macros. At 2,560 the cell count
comes nearer to it (2% short in S2) but the macro count misses by 20%, and at
1,536 both fall further away, so ``BANK_CELLS`` stays at 2,048 (pointer 13
bits, three parity bits): 112,109 cells, 5% short, and exactly 40 macros.

Each level is off its own estimate, and nothing was padded or cut to close the
gap:

- The bank has 7,879 cells against 22,000. Its function is a read-modify-write
  pipeline, five small FIFOs and a free list; the macros hold the state.
- The tally has 64,831 cells against 20,000. The 512 pending transmit counts,
  the per-queue drain pickers and the eight update lanes hold 6,843 flops in
  S1, and the timing restructure of the lanes (see the tally placement record)
  added a second set of count arithmetic and about 1,870 flops.
- The top has 15,762 cells of its own against 10,000, mostly the two reorder
  buffers (about 3,100 cells each) and the allocation path.

The sign-off command's size check passes on the tally's netlist of S2, whose
locked size of 40,000 allows 1.5 times that in logic cells; the other levels
lie well inside theirs.
