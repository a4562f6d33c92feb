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

What this build does not show
-----------------------------

``signoff run --release`` was not run on any level in this session, since
the top had not reached its sign-off. The release bars allow nothing open,
and the top's two IR rows in ``signoff/pending`` stand open with 'tool:'
reasons, so the top's release run can end no better than SIGNOFF FAIL until
the command feeds a partition's current over its supply pins.
