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

Stronger cells in the third ECO round (run P15)
-----------------------------------------------

Run P15 is P13 rebuilt on a new machine from commit ``e7cc88a``, whose
third ECO round also tries a stronger cell of each family on every path still
under 8 ps of setup and on the drivers of pins over 310 ps of slew
(``flow/openroad/eco_sizing.tcl``; An Efficient Timing Closure Methodology in
ASIC ECO Step, section 3.3.2, on raising a cell's size so that the next cell
sees a faster transition). The partitions of that build (B20, T17) equal B19
and T16 to the digits that the sign-off command prints, and every top stage
up to the third ECO round repeated P13's figures (global route +9.1 ps, the
third round's register swaps to -21.8 ps). The round's timing session then
chose four cells on the counter's path:

::

   _17729_: INVx1_ASAP7_75t_SL to INVx2_ASAP7_75t_SL, ...count[2]/D from -21.8 to -18.0 ps
   _17581_: AND4x1_ASAP7_75t_SL to AND4x2_ASAP7_75t_SL, ...count[2]/D from -18.0 to -15.7 ps
   _17737_: NOR2x1_ASAP7_75t_SL to NOR2x2_ASAP7_75t_SL, ...count[2]/D from -15.7 to -14.6 ps
   _17728_: OR4x1_ASAP7_75t_SL to OR4x2_ASAP7_75t_SL, ...count[2]/D from -14.6 to -12.1 ps
   eco: no stronger master for place6276 (BUFx24_ASAP7_75t_SL), kept

The sign-off command's slack and electrical checks on P15's final database
(``signoff run signoff/pbm.toml --only slack,electrical``):

::

   fail setup/func/SS: -0.011775 ns (at least 0), u_walker.g_rcl_credit[3].u_credit.count[0]$_SDFF_PN0_/QN to
        u_walker.g_rcl_credit[3].u_credit.count[2]$_SDFF_PN0_/D; 2 of 6848 endpoints miss, by 0.01702 ns in all
   fail slew/func/SS: 3 pins over; worst _17603_/A2 0.3246 ns (at most 0.32), place6275/A 0.3246 ns (at most 0.32)

Sizing took 10 ps off the miss, and the session's reading (-12.1 ps) was
within 0.4 ps of sign-off's. The three slew pins hang on a net that a BUFx24
already drives across the partitions' row: the wire, not the driver, sets
their slew, so no size serves. The cause stays the counter's place.

The session's whole-design reading after the trial swaps (``eco3_sized_setup_wns_ps
-769.6``) is the timer's known fault after swaps in one session (the same
fault that made the check and hold sessions of ``eco_vt.tcl`` separate); each
trial is judged on its own endpoint and on total negative slack, and sign-off
read -11.8 ps, so the figure is not taken as a measure.

The credit counters moved at placement (run P16)
------------------------------------------------

Global placement leaves each reclaim credit counter where its pull balances,
and for counter 3 that point fell north of the partitions' row, although
every pin that the counter reaches outside itself lies south of it. The
netlist's counts on P13's spare-placed database, for each counter's group
(its five registers by name and the cells whose loads or drivers all lie in
the group, scan and nets of more than 16 pins left out):

.. list-table::
   :header-rows: 1

   * - counter
     - cells
     - pins outside
     - group centre (um)
     - median of the pins outside (um)
     - apart (um)
   * - 0
     - 39
     - 11
     - 183.3, 5.2
     - 268.3, 6.8
     - 85.1
   * - 1
     - 36
     - 19
     - 197.8, 43.8
     - 198.8, 20.1
     - 23.8
   * - 2
     - 43
     - 20
     - 213.4, 38.4
     - 251.2, 14.5
     - 44.7
   * - 3
     - 45
     - 9
     - 253.3, 101.1
     - 269.5, 8.3
     - 94.2

Counter 3's pins outside are the walker's arbitration (x 266 to 272 um,
y 7 to 16 um) and ``u_bank3/rcl_credit`` on the bank's south edge; none lies
north of the partitions. Commit ``7c63172`` moves each group that lies more
than 40 um from that median onto it before the placement stage's repair and
legalization (``relocate_credit_counters`` in
``flow/openroad/top_place.tcl``), and leaves every other cell where global
placement put it. Counters 0, 2 and 3 moved; counter 1 stayed.

Run P16 is the top of that commit from its placement stage on, on P15's
floorplan, grid, scan and global placement (the stages before it are the
same files), with the partitions B20 and T17:

.. list-table::
   :header-rows: 1

   * - stage
     - P13 and P15 (ps at SS)
     - P16 (ps at SS)
   * - placement, after repair
     - +0.3
     - +0.3
   * - global route, after setup repair (to a 40 ps margin)
     - +9.1
     - +17.6
   * - global route, after hold repair
     - +9.1
     - -16.7
   * - first ECO round, check session (after 27 swaps)
     - -28.6
     - +15.7
   * - second round
     - -27.5
     - +5.6
   * - third round, after sizing
     - -21.8 (P13), -12.1 (P15)
     - +13.7

The sign-off command's whole run on P16 (``signoff run signoff/pbm.toml
--record -j 4``, commit ``7c63172``):

::

   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst _26344_/B 0.3558 ns (at most 0.32), place7791/A 0.3395 ns (at most 0.32)
   FAIL  slack        30 of 31 items passed
         fail pending/setup/func/SS: nothing fails under the pending row pbm:slack:setup/func/SS: remove the row
   SIGNOFF FAIL pbm (not signed off): 27 passed; failed: slack; open: electrical

Setup at SS met at +16.9 ps and hold at FF at +4.0 ps (``setup_slack_ns``
0.016881, ``hold_slack_ns`` 0.003978); the slack check failed only on the
pending row, which no miss now fills, and the rows of both tops are removed.
``make flat-timing`` on P16 with B20 and T17 reads no negative endpoint in
either mode at either corner (func at SS: the top +0.3 ps, ``u_tally``
+1.9 ps, the banks +22.2 to +29.6 ps; at FF the worst +2.4 ps), and fails
only on the clock match of ``top_clock_match``.

The three pins over the slew limit at SS (within it at TT and FF) are the far
ends of nets that the banks' output pins ``u_bank1/free_index[9]``,
``u_bank1/free_index[0]`` and ``u_bank0/free_index[8]`` drive about 70 um into
the north corridor. The third round's session had listed them
(``reports/eco3_slew.rpt``: 355.83, 339.45 and 333.21 ps against its 310 ps)
and skipped them, since its slew step sizes the top's own drivers and a
partition's pin has none.

Buffers at the partitions' pins (run P17)
-----------------------------------------

Commit ``2569dee`` gives the third round a buffer (BUFx4f) at each partition
output pin whose net is over the slew limit, placed at the pin and driving
the net's loads (An Efficient Timing Closure Methodology in ASIC ECO Step,
section 3.3.2, on a buffer at the previous cell's output where the wire is
long). Run P17 is P16's third round and final stage again from P16's second
round, which that change does not touch:

::

   buffering u_bank1/free_index[9] ahead of 1 loads
   buffering u_bank0/free_index[8] ahead of 1 loads
   buffering u_bank1/free_index[0] ahead of 1 loads
   FIGURE eco3_cells_sized 2
   FIGURE eco3_pin_buffers 3
   FIGURE eco3_drc_violations 0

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

The sign-off command's whole run on P17 (``signoff run signoff/pbm.toml
--record -j 6``, commit ``4aa5f13``, whose only change over ``2569dee`` is
the removal of the two slew rows from ``signoff/pending``):

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS pbm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS +16.9 ps (``setup_slack_ns`` 0.016863), hold at FF +4.0 ps
(0.003973), cell area 3,286.5 um2, power 398.21 mW. A first run on P17 with
the slew rows still pending failed electrical on them alone (``nothing fails
under the pending row``) and was stopped. The project's checks on P17: flat
timing finds no negative endpoint in either mode at SS or FF (func at SS: the
top +0.4 ps) and fails on the clock match of ``top_clock_match`` alone
(``make clock-trees``: the partitions 18.2 to 32.1 ps after the top's
603.6 ps, four of them over 20); the IR sum is 1.521% (VDD) and 1.373% (VSS)
against 3%, and the IR spread 0.313% and 0.399% against 1.5%; scan shift
(25 chains, longest 837), four-state reset, outline and the base-layer XOR
against both B0 tops pass; two spare pins have no VIA12 (``spare_pin_vias``).

B0's top on P17 (database from P17's DEF over the abstracts of E17 and E18,
``signoff run signoff/pbm_b0.toml --record -j 5``) and B0 without the bank
change (``-D revision=b0_bank_a0 --only function,equiv,frozen,timing``):

::

   SIGNOFF PASS pbm_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PARTIAL pbm_b0_bank_a0 (not signed off): 15 passed; not run: lock, size, rtl, structure, ...

B0's top reads setup +16.8 ps at SS and hold +4.0 ps at FF. The partial
run passes every check it runs; a first one, started before the slew rows
came out of ``signoff/pending``, failed electrical on those rows alone.

.. figure:: img/pbm_p16.png

   The top of run P16, routed and filled, with the abstracts of B20 and T17
   (``flow/openroad/picture.py`` on its final DEF). P17's third round adds
   three buffers to it at the banks' pins.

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
