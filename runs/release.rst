Release 1.0 build
=================

The release build runs ``make -j4 signoff`` on a clean checkout of commit
``f38d52c`` with an empty ``build/`` folder, on a new machine, so every
level of both revisions is made again from synthesis. The stages keep their
thread counts (bank 4, tally and top 8, B0 stages and views 4), and each
sign-off run is the command of ``make build/signoff/LEVEL.done``
(``signoff run signoff/LEVEL.toml --record -j 4``). It started at 09:18 UTC
on 2026-12-22.

Partitions
----------

The partitions came out as runs B17 and T14 and their B0 runs E12 and E11 had
them: every figure that the sign-off command records in ``runs/signoff.csv``
is the same to the last digit, so the recorded file did not change. The
routed databases of this build are runs B18 and T15, and their B0 runs E13
and E14.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - GDS at (UTC)
     - verdict
     - setup at SS (ps)
     - hold at FF (ps)
   * - B18
     - ``pbm_bank``
     - 09:53
     - SIGNOFF PASS, 28 checks
     - +18.7
     - +1.6
   * - E13
     - ``pbm_bank_b0``
     - 09:58
     - SIGNOFF PASS, 29 checks
     - +18.6
     - +1.5
   * - T15
     - ``pbm_tally``
     - 11:08
     - SIGNOFF PASS, 28 checks
     - +5.3
     - +2.4
   * - E14
     - ``pbm_tally_b0``
     - 11:21
     - SIGNOFF PASS, 29 checks
     - +5.1
     - +2.4

The B0 stage of the tally used 12 spares, routed 27 nets again and pinned 129
pins to their A0 VIA12s (18 on M2), with no new marker after three route
rounds and no instance changed. Its own timing on the new nets' parasitics
reads the changed paths at +367.1 ps of setup at SS and +41.5 ps of hold at
FF (A0 +411.2 and +20.8 ps).

Top
---

The top (run P11) went from its floorplan through the three ECO rounds to
GDS by 13:00. Its ECO stage made the same changes as P10's third round (2
register swaps, 1 clock pin moved, 8 hold buffers, no marker after routing).
The sign-off command's whole run ended at 13:45 (68 minutes):

::

   SIGNOFF FAIL pbm (not signed off): 26 passed; failed: slack, clocks; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

   fail pending/setup/func/SS: nothing fails under the pending row pbm:slack:setup/func/SS: remove the row
   fail pending/slew/func/TT: nothing fails under the pending row pbm:clocks:slew/func/TT: remove the row
   fail pending/slew/shift/TT: nothing fails under the pending row pbm:clocks:slew/shift/TT: remove the row

The setup and clock slew misses of P9 are gone (setup +2.6 ps at SS, hold
+5.1 ps at FF), and the slack and clocks checks failed only on the rows that
still listed them, which are now removed. The ir check stays open on its two
'tool:' rows, with the same figures as P9 (1.71% and 1.75%), since the top's
grid and the partitions' power did not change.

After commit ``f889366`` removed those rows, the whole run was made again
on the same databases (``signoff run signoff/pbm.toml --record -j 5``, started at
14:19 UTC):

::

   SIGNOFF OPEN pbm (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

B0 top and B0 without the bank change
-------------------------------------

The B0 top's whole run (``signoff run signoff/pbm_b0.toml --record -j 5``,
beside the top's) ended in SIGNOFF FAIL, 28 passed, on two checks:

::

   ERROR frozen  error run: frozen.start is the final layout itself
   FAIL  ir      fail drop/VDD: 1.7144 % (at most 1.5), 12 mV at u_bank1 (151.902, 65.193)
                 fail drop/VSS: 1.7464 % (at most 1.5), 12.2 mV at u_bank3 (561.888, 64.809)

The B0 top's own layout is A0's, so its database and the ``[frozen]`` start
are one layout, and the command refuses to compare a layout with itself. The
ir figures are A0's, and ``signoff/pending`` lists them only under ``pbm``,
not under ``pbm_b0``. Neither is fixed yet.

B0 without the bank change (``-D revision=b0_bank_a0 --only
function,equiv,frozen,timing -j 2``) passed equiv and timing and failed
bench, coverage, mutants and gatesim on one run, and frozen as above:

::

   fail run/test=backpressure: BENCH FAIL [cycle 12543, 11147.78 ns] reclaim took 0.000 of the bank's
        decrements while transmits waited in every cycle, after: FIGURE reclaim_share 0.000

The B0 bench ends ``backpressure`` with the reclaim phase, which checks the
bank change, so it cannot pass on A0 banks. That configuration needs the B0
tally's bench without the bank's reclaim check.

Own checks
----------

On the release build (``make`` targets run by hand from ``/work/release``'s
commit, after the GDS):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, every level
     - PASS: bank 2 chains (longest 837), tally 12 (732), top 25 (837)
   * - four-state reset, every level
     - PASS
   * - outline and channels, every level
     - PASS
   * - spares
     - FAIL: pins without a VIA12, bank 1, tally 35, top 5 (as before, row ``spare_pin_vias``)
   * - clock trees
     - bank and tally PASS at SS and FF (insertion 293.1 ps, skew 65.6 and 53.8 ps at SS); top PASS at FF, FAIL at SS: the partitions' registers see ``clk`` at 637.2 to 650.5 ps against the top's 616.6 ps, and the top's arrivals spread 80.9 ps (limit 80)
   * - base-layer XOR of A0 and B0
     - PASS, 0 differences, on the bank, the tally and the top (with each partition XORed as a block of its own)

Flat timing, the IR sum and the IR spread were not run on P11 before these
figures were written.

What this build does not show
-----------------------------

``signoff run --release`` was not run on any level. Its bars allow nothing
open, and the top's two IR rows stand open with 'tool:' reasons, so release
1.0 is not recorded.
