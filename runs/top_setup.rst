Top setup on the grid with centre-column straps
===============================================

Run P13 is the top of commit ``cc731b3`` and its ECO fix ``f3c235c``, built
from the power-grid stage on the partitions of the release 1.0 build (B19 and
T16) at eight threads. Its grid is the one of :doc:`top_power_grid` with the
eight straps at the partitions' centre columns. The sign-off command's whole
run on it (``signoff run signoff/pbm.toml -j 4``, no ``--record``):

::

   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  slack        29 of 30 items passed
         fail setup/func/SS: -0.02182 ns (at least 0), u_walker.g_rcl_credit[3].u_credit.count[1]$_SDFF_PN0_/QN to
              u_walker.g_rcl_credit[3].u_credit.count[2]$_SDFF_PN0_/D; 3 of 6848 endpoints miss, by 0.03701 ns in all
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 3 pins over; worst _17603_/A2 0.3246 ns (at most 0.32), place6275/A 0.3246 ns (at most 0.32)
   FAIL  record       28 of 29 items passed
         fail setup_slack_ns: -0.02182, recorded as 0.002577 (within 0.0178)
   SIGNOFF FAIL pbm (not signed off): 27 passed; failed: slack, electrical, record

The straps pass the deck and the grid check, and the ir check passes on the
routed top. Setup at SS fails on the walker's reclaim credit counter, the
path that P9 to P12 met only after the ECO stage's useful skew and register
swaps. The three slew misses lie on one net of the same path.

Cause
-----

The straps take a little M7 capacity, and the routability-driven global
placement then gives a different placement. In it, as in P9, the placer
pulls ``g_rcl_credit[3]``'s four flops and their next-state logic into the
north corridor (x 231 to 236 um, y 114 to 117 um), while the walker's
arbitration logic that the counter's update passes through stays in the south
corridor. The path crosses the partitions' row twice, with 852 ps of data path
at sign-off, and its launch and capture hang under different taps of the
trunk. The credit counters' paths read 33 to 64 ps at placement with ideal
clocks, but lose 68 ps to the clock and the routed wires by the ECO stage:

.. list-table::
   :header-rows: 1

   * - stage of P13
     - worst setup at SS (ps)
   * - global route, after repair
     - +9.1
   * - first ECO round, check session
     - -28.6
   * - second round, after useful skew on three registers
     - -27.5
   * - third round, two counter flops to SLVT
     - -21.8
   * - sign-off
     - -21.8

The ECO stage cannot mend a path whose launch and capture flops belong to one
counter, since a useful-skew buffer on the capture also delays its own
launches, which miss too. The cause is placement.

The ECO stage's third round first stopped on P13 (``invalid command name
NULL``). Looking for the leaf buffer nearest a slow clock pin, it took a
buffer whose output drives nothing. Commit ``f3c235c`` skips such buffers,
and P13's third round and final stage were run again from its second round,
which that change does not touch.

A fence for the walker (run P14)
--------------------------------

Run P14 (branch commit ``fe6caf5``) placed the top twice. After the first
global placement it fenced the walker's 203 registers (74 um2) in 34 rows at
40% under the partitions' row, centred on the median x of those already in
the south corridor (283.8 to 304.0 um), and placed again. The fence came off
before legalization, because the detailed placer crashes on a region once
padding is set (a segmentation fault in its padding check), and an inclusive
region over the whole corridor left the spare cells unplaced (``DPL-0036``).
At placement all sixteen counter flops lay within 6 um of each other and the
counters' worst setup with ideal clocks rose from 33 to 64 ps to 44 to 75 ps.
At global route, however, setup repair ended at -51.8 ps with 90 endpoints
short, the worst at ``u_reorder1.u_rsp_out.skid_data[20]``, against +9.1 ps
in P13. The second placement moved the rest of the top as well. The run was
stopped at detailed routing, and the fence is not kept in the flow.

Only the walker's registers keep their module's name after flat synthesis,
so the fence held the registers and left the combinational cells to follow
them. A fence over the counters and their next-state logic, found from the
netlist's fan-in, with the top's first placement kept for every other cell,
is the next attempt.

Clock figures of P13
--------------------

``make clock-trees`` on P13 at SS: the top's 2,667 registers at a mean of
597.7 ps (581.0 to 637.7 ps, a spread of 56.7 ps, now within the bank's
65.6 ps), and the partitions' registers at 613.0 (``u_bank1``) to 625.6 ps
(``u_bank2``), of which ``u_bank0``, ``u_bank2`` and ``u_tally`` lie more
than 20 ps after the top's. At FF the check passes.

The base-layer XOR of P13 and its B0 top (``make xor-check-pbm``) is empty:

::

   FIGURE xor_base_differences 0
   PASS: build/b0/pbm/final.gds matches build/pbm/final.gds on M1 and every layer under it

.. figure:: img/pbm_p13.png

   The top of run P13, routed and filled, with the abstracts of B19 and T16
   (``flow/openroad/picture.py`` on its final DEF). The straps at the
   partitions' centre columns are too close to the pattern's to show apart at
   this scale.

B0's top on P13 (database from P13's DEF over the B0 abstracts, ``signoff
run signoff/pbm_b0.toml -j 5``, with the testbench of ``f3c235c``) fails as
A0's does and passes the frozen, ir and deck checks:

::

   PASS  frozen       9 of 9 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL pbm_b0 (not signed off): 28 passed; failed: slack, electrical, record

Its mutants check passes with survivors 105 and 109 among others. That
testbench predates the ``lanes`` run's row-0 check, which catches 105 on A0
(:doc:`mutants`); 109 (``u_bank2.u_arbiter.transmit_request`` stuck at 1 in
the B0 arbiter) was not looked at.

An earlier B0 run in this build read the release's B0 top by mistake, since
make had been told to take A0's final database as old and did not write the
B0 database again. It failed frozen and ir on that stale database and was
stopped; the run above is on the database written from P13.
