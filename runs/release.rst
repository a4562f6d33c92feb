Release 1.0
===========

Release 1.0 is commit ``4dfcd10``. Its build ran on a new machine, from a
clean clone of that commit with an empty ``build/`` folder:

::

   make -k -j4 signoff SIGNOFF_FLAGS=--release

which makes every level of both revisions from synthesis to GDS and then
runs ``signoff run signoff/LEVEL.toml --release -j 4`` on each of them, so
each level's sign-off run is its release run, with the release bars (nothing
may be open). B0 without the bank change has its top's function,
equivalence, frozen and timing checks (``signoff run signoff/pbm_b0.toml -D
revision=b0_bank_a0 --only function,equiv,frozen,timing``), which ``--release``
does not allow, since a release runs every check. The stages keep their
thread counts (bank 4, tally and top 8, B0 stages and views 4). The build
started at 17:06:21 UTC on 2026-12-22.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - GDS at (UTC)
     - sign-off run (UTC)
     - verdict of ``signoff run --release``
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``pbm_bank``
     - B19
     - 17:40
     - 17:40 to 18:14
     - SIGNOFF PASS, 29 passed
     - +18.7
     - +1.6
   * - ``pbm_bank_b0``
     - E15
     - 17:45
     - 18:14 to 18:57
     - SIGNOFF PASS, 30 passed
     - +18.6
     - +1.5
   * - ``pbm_tally``
     - T16
     - 18:58
     - 18:58 to 19:41
     - SIGNOFF PASS, 29 passed
     - +5.3
     - +2.4
   * - ``pbm_tally_b0``
     - E16
     - 19:12
     - 19:41 to 20:35
     - SIGNOFF PASS, 30 passed
     - +5.1
     - +2.4
   * - ``pbm``
     - P12
     - 20:36
     - 20:38 to 21:56
     - SIGNOFF FAIL, 29 passed; failed: ir
     - +2.6
     - +5.1
   * - ``pbm_b0``
     - P12 over E15 and E16
     - 20:36
     - 20:38 to 22:09
     - SIGNOFF FAIL, 30 passed; failed: ir
     - +2.6
     - +5.1
   * - ``pbm_b0_bank_a0``
     - P12 over B19 and E16
     - 20:36
     - 20:38 to 21:11
     - SIGNOFF PARTIAL, 15 passed, none failed (function, equiv, frozen, timing)
     -
     -

The partitions came out as in the first release build below (B18 and T15,
E13 and E14), which had them as B17 and T14: the figures that the sign-off
command prints are the same to the digits printed. The B0 stage of the tally
again used 12 spares, pinned 129 pins to their A0 VIA12s and routed in three
rounds.

The make ended at 22:09:24 with status 2, since the two top levels' runs
end in SIGNOFF FAIL. Every figure that the partitions' runs print equals its
row in ``runs/signoff.csv`` to the digits printed, and the record check passed
at every level that runs it (all but B0 without the bank change).

Top
---

The top (run P12) went from its floorplan through the three ECO rounds to
GDS by 20:36, with the same changes as P11 in the first release build (ECO
stage, third round: 2 register swaps, 1 clock pin moved, 8 hold buffers, no
marker after routing; final stage: 7 spare stubs on markers, 2 moved and 5
taken off). The B0 top's database and B0 without the bank change's were written from P12's DEF over
the B0 abstracts (738,066 instances, 23,238 nets, 369 ports each, every
partition at A0's place and orientation).

::

   SIGNOFF FAIL pbm (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL pbm_b0 (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults
   SIGNOFF PARTIAL pbm_b0_bank_a0 (not signed off): 15 passed; not run: lock, size, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

Both tops fail the release bars on ir alone, whose two rows stand open in
``signoff/pending`` with 'tool:' reasons; a release allows nothing open, so
the rows count as failures there:

::

   FAIL  ir  fail drop/VDD: 1.7141 % (at most 1.5), 12 mV at u_bank1 (151.902, 65.193) [open: tool: ...]
             fail drop/VSS: 1.7461 % (at most 1.5), 12.2 mV at u_bank3 (561.888, 64.809) [open: tool: ...]

The B0 top read 1.7144% and 1.7464% at the same places. Every other check
passed on both tops, frozen among them on the B0 top (9 of 9 items). The B0
top's bench reads ``reclaim_share`` 0.407 and 52 admissions below 16 cells
with no miss; B0 without the bank change passes its 11 runs and the
``small_queue`` figures, with equiv, frozen and timing.

Own checks
----------

Run from the release clone after the GDS (``make -k`` with the finished
databases held as they are: ``clock-trees corridors xor-check check-cases``,
the scan, reset, spare and outline checks of every level, the B0 slack checks,
then ``flat-timing check-ir-sum check-ir-spread`` after the top's run, and
``make handoff``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, every level
     - PASS: bank 2 chains (longest 837), tally 12 (732), top 25 (837)
   * - four-state reset, every level
     - PASS, from X and from all ones
   * - outline and channels, every level; the top's corridors
     - PASS
   * - spares
     - FAIL: pins without a VIA12, bank 1, tally 35, top 5 (row ``spare_pin_vias``)
   * - B0 stage slack at A0
     - PASS: bank 331.7 ps, tally 319.1 ps
   * - clock trees
     - bank and tally PASS at SS and FF (insertion 293.1 ps, skew 65.6 and 53.8 ps at SS); top PASS at FF, FAIL at SS: the partitions' registers see ``clk`` at 637.2 to 650.5 ps against the top's 616.6 ps, and the top's arrivals spread 80.9 ps (limit 80) (row ``top_clock_match``)
   * - flat timing
     - hold PASS at FF in both modes; setup at SS in func mode: the top's own paths +2.6 ps, the tally +13.7 ps, one endpoint at -16.9 ps (``u_bank0/u_tx0.slot[1][16]`` SI, from ``scan_in[1]`` on a 10 ps func-mode budget), and the clock match as above (row ``flat_timing``)
   * - IR sum, top and worst partition
     - PASS: 2.308% (VDD) and 2.396% (VSS) against 3%
   * - IR spread
     - PASS: 0.399% (VDD) and 0.413% (VSS) against 1.5%, with each partition's power on its M6 supply pins
   * - base-layer XOR of A0 and B0
     - PASS, 0 differences, on the bank, the tally, the top and B0 without the bank change (each partition XORed as a block of its own at the top)
   * - bad inputs of the own checks (``check-cases``)
     - PASS: every check failed its bad input, the hand-off on a missing SPEF and the XOR on a moved M1 rail included
   * - ``make handoff``
     - A0 41 files, B0 47 files, each with its manifest


First release build
-------------------

The first release build ran ``make -j4 signoff`` on a clean checkout of
commit ``f38d52c`` from 09:18 UTC on 2026-12-22, with ``signoff run --record``
on each level. Its partitions (B18, T15) and their B0 runs (E13, E14) passed
(28 and 29 checks), and its top (P11, with the ECO stage's third round: 2
register swaps, 1 clock pin moved, 8 hold buffers) met setup (+2.6 ps at SS),
hold (+5.1 ps at FF) and the clock slew limit. Three findings of that build
are fixed in commit ``4dfcd10``:

- The top's run failed only on three pending rows that no longer matched a
  miss; commit ``f889366`` removed them, and the whole run made again on the
  same databases ended in SIGNOFF OPEN, 28 passed, open: ir.
- The B0 top's frozen check stopped with ``frozen.start is the final layout
  itself``: its database was a copy of A0's top database. The B0 top's
  database is now written by ``flow/openroad/b0_top.tcl`` from A0's top DEF
  over the B0 partitions' abstracts. Tried first on the bank of this
  release build (A0's DEF read back over the same LEF, against A0's final
  database): the frozen check passed all 9 items with 0 changes, ``netlist``
  among them.
- B0 without the bank change failed ``backpressure`` (``reclaim took 0.000 of
  the bank's decrements while transmits waited in every cycle``), since the
  B0 bench ended that run with the reclaim phase, which tests the bank
  change. The bank change's runs are now a patch of their own
  (``eco/b0_bench_reclaim.patch``), which B0 without the bank change leaves
  out; its 11 runs pass on it (``make B0_BANK=a0 b0-bench``), and B0's
  patched testbench is the same file as before, byte for byte.

The ir rows of the B0 top (``pbm_b0:ir:drop/VDD`` and ``VSS``) joined
``signoff/pending`` with the same 'tool:' reason as A0's top, on that
build's B0 figures (1.7144% and 1.7464%).
