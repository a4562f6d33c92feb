Tally admission fixes and every level laid out again
====================================================

Three faults changed the tally's RTL, B0's tally patch and the B0 margin
check together, so every level of both revisions was laid out again from
synthesis on a new machine: the bank B21, the tally T18, B0's partitions E19
and E20, and the top P18 with its B0 top. The partitions and the top were
built by the flow of commit ``2e428cc``.

Lane work during an incast
--------------------------

An admission always won its tally macro (``grant = cand_valid && !adm_hit``),
and only a waiting late drop closed ``adm_open`` (DR-20). While admissions to
one macro arrived on every edge, a configuration access to a queue of that
macro never issued, and the ring node held ``mgmt_in_ready`` low, so every
packet behind it waited too. An incast that alternates between two queues of
a macro leaves no side drain, so the candidate's drain never issued either,
a pending count reached 16 and ``pending_full`` held both transmit ports.

Each lane now raises ``cand_wait`` when its candidate gets no slot and is a
late drop, a configuration access, or a drain while a pending count of the
macro is 16 or more. The tally adds a configuration access that has waited 16
cycles without reaching its lane, and from the third such cycle
``stuck_hold`` closes ``adm_open`` (commit ``0c0f943``). The testbench's
``incast_access`` phase of run ``config`` (commit ``dc6c8eb``) sends a read of
``COUNT`` of queue 396, a read of ``SCRATCH`` and six packets for other nodes
100 cycles into an incast to queue 192, both in macro 3, and then runs an
incast alternating between the two queues with transmit events of queue 165:

.. list-table::
   :header-rows: 1

   * - figure
     - tally of ``3f1b5fd``
     - tally of ``0c0f943``
   * - ``COUNT`` read answered (quiet block: 44 cycles)
     - not in 1,000 cycles
     - 52 cycles
   * - ``SCRATCH`` read, last packet out
     - not in 1,000 cycles
     - 83 and 100 cycles
   * - longest transmit hold, alternating incast
     - 1,000 cycles (the whole window)
     - 7 cycles
   * - transmit events a cycle, alternating incast
     - 0.000
     - 1.258
   * - run ``config``
     - ``BENCH FAIL 3 errors``
     - ``BENCH PASS``

Every other run passes on both, with ``incast_admission_rate`` 1.000 and
``late_drop_incast_misses`` 0 after the change. The tally unit testbench has
the same case (read answered after 15 and 21 cycles).

B0 short queues and the port limit
----------------------------------

B0's tally patch floored the class threshold at 16 cells, but the verdict was
``request_valid && queue_ok && port_ok``, so a port at its limit still refused
a queue below 16. The patch now admits a request whose compared count
(``pick_base``, or ``pick_alt_base`` after an admit) is below 16, whatever the
threshold and the port limit, and drops the floor (commit ``6d6c646``). A0
keeps both merged counts as nets (``(* keep *)``), where ABC had folded them
into the compare. The ``small_queue`` run holds the port at its limit and adds
three cases (``PORT_LIMIT`` = 0 with every ``SHIFT`` at 1, a port at its limit
of 3 with a queue of 15, and ``FREE`` = 0 with ``SHIFT`` = 15 and
``PORT_LIMIT`` = 0):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``small_queue``
   * - A0
     - ``BENCH FAIL 10 errors``
   * - B0 of ``3f1b5fd`` (threshold floor)
     - ``BENCH FAIL 10 errors``, the first a request to queue 377 dropped at a
       count of 0 with a port limit of 0
   * - B0 of ``6d6c646``
     - ``BENCH PASS``, 88 admissions below 16 cells and no miss

The spare-cell change (``eco/b0_pbm_tally.tcl``) is a zero detect of bits 13
to 4 of each count (9 gates each), a mux on ``verdict_admit`` (2), the short
request (2), and two gates to join it to the verdict and to each of the eight
lanes' copies, which synthesis builds apart: 40 spare gates in all, against
the requirements' estimate of about 10.

The B0 margin check
-------------------

``scripts/b0_slack.tcl`` and the repair bound found the bank's stage by
``u_arbiter.*``, which matched only the turn flop, since synthesis renames
the arbiter's gates. They now find it by every grant net and the flop, and the
tally's by the verdict net and the flops that take it, the compare stage's and
each lane's copy (commit ``3f1b5fd``, ``b0_stage_groups``). Global placement
took the buffer on ``grant_tx0`` out with its name, so the stage's nets are
kept from placement on (``keep_b0_stage_nets``). On the synthesized bank at SS
with ideal clocks:

::

   pbm_bank through grant_tx0 363.7
   pbm_bank through grant_tx1 373.5
   pbm_bank through grant_reclaim 398.6
   pbm_bank through grant_config 327.8
   pbm_bank through grant_pop 302.2
   pbm_bank from u_arbiter.* 409.4
   pbm_bank to u_arbiter.* 515.1

Routed and extracted (``make check-b0-slack-LEVEL``):

::

   FIGURE b0_pbm_bank_slack_ss_ps 328.9 (worst, through grant_tx0)
   PASS
   FIGURE b0_pbm_tally_slack_ss_ps 298.3 (through u_compare.admit)
   FIGURE b0_pbm_tally_slack_ss_ps 298.3 (to u_compare.*)
   FIGURE b0_pbm_tally_slack_ss_ps 239.6 (to g_macro*.u_lane.admitted*)
   FAIL: B0 stage slack 239.6 ps, under 300.0 ps

The bank meets 300 ps. The tally misses it, listed in ``signoff/pending``
(``pbm_tally_b0_margin``). Its placed report already read 250 ps. The worst
path runs from ``g_macro[6].u_lane.compare_alt_base[0]`` through the
threshold compare (an OR4 of 101.6 ps) and lane 6's copy of the verdict
across the tally. The bound applies at placement, tree and global route only.

Layout runs
-----------

The partitions were built by ``make build/LEVEL/final.gds`` at the flow's
fixed thread counts (bank 4, tally 8), and signed off with
``signoff run signoff/LEVEL.toml --record -j 4``:

.. list-table::
   :header-rows: 1

   * - run
     - level
     - verdict
     - setup at SS
     - hold at FF
     - power
   * - B21
     - ``pbm_bank``
     - SIGNOFF PASS, 28 passed
     - +14.0 ps
     - +3.2 ps
     - 73.99 mW
   * - T18
     - ``pbm_tally``
     - SIGNOFF OPEN, 27 passed; open: electrical
     - +7.7 ps
     - +3.1 ps
     - 90.52 mW

T18's open item::

   fail slew/func/SS: 1 pins over; worst _112801_/B1 0.3279 ns (at most 0.32)

The pin is on the QN net of the lane register
``g_macro[4].u_lane.w_word_other[58]``, an SDFHx1. The ECO stage's slew pass
had listed it at 327.7 ps and kept the register, for which it found no
stronger master, since the flow's don't-use list keeps scan flops out of
repair (the BUFx12 that the same pass made of ``place20383`` served another
pin). T19 below mends it. The project's checks on the two partitions:

::

   PASS: 2 chains of pbm_bank shift, longest 837 flops
   PASS: 7 control outputs of pbm_bank known after reset, from x and one
   PASS: spares of pbm_bank in build/pbm_bank/final.odb
   PASS: outline and channels of pbm_bank in build/pbm_bank/final.odb
   PASS: 12 chains of pbm_tally shift, longest 732 flops
   PASS: 5 control outputs of pbm_tally known after reset, from x and one
   FAIL: 40 spare pins without a VIA12 and a legal M1 enclosure
   PASS: outline and channels of pbm_tally in build/pbm_tally/final.odb
   FIGURE utilization_pct 49.8   (bank, placed)
   FIGURE utilization_pct 58.5   (tally, placed; FAIL over 56.0%)

The mutants check of both runs left the survivors of run M-T9 (bank 17, 30,
96, 100 and 108, tally 24 and 31), answered in :doc:`mutants`.

.. image:: img/pbm_tally_t18.png

B0's partitions and the top
---------------------------

E19 (B0's bank on B21), built by the flow of ``5b84b69``, uses 9 spares,
changes no instance and leaves no new marker; its changed paths read
247.7 ps of setup slack at SS. ``signoff run signoff/pbm_bank_b0.toml
--record`` ends in SIGNOFF PASS, 29 passed (setup +14.0 ps, hold +3.2 ps,
``reclaim_share`` 0.407).

E20 (B0's tally on T18), built by the flow of ``5b84b69``, uses 40 spares and
reroutes 95 nets, and ends its fourth and last route round with 3 markers that
A0 lacks: a corner spacing on M2 between ``_000488_`` and ``net20505``, and an
end-of-line keep-out and a corner spacing at the output stub of the unused
``spare_258_NAND2x1``, beside its group's tie net, which the change rewired.
It was not signed off, and neither was the B0 top, whose database needs it.

P18, the top over B21 and T18 (flow of ``2e428cc``, three ECO rounds),
ends in SIGNOFF OPEN under ``signoff run signoff/pbm.toml --record``, 28
passed, open only on the levels check, since the tally's run is OPEN: setup
+12.3 ps at SS, hold +3.5 ps at FF, 398.27 mW; ir and drc pass. The project's
checks on it: scan shift through 25 chains, four-state reset, outline and
corridors pass; three spare pins lack a VIA12, and the clock match misses
(``u_bank0``, ``u_bank2`` and ``u_tally`` 22.6 to 32.1 ps after the top's
614.9 ps at SS). Flat timing, the IR sums and the base-layer XOR were not run
on this build.

.. image:: img/pbm_p18.png

The tally's third ECO round: T19
--------------------------------

T19 is T18 with a third ECO round (``5_eco3``, flow of commit ``44be459``),
as the top has had: its session on T18's routed and extracted second round
found no setup miss and no endpoint under the 8 ps sizing target, and its slew
pass took the lane register to its faster flavour and then, since a scan
register now may take its stronger scan twin when no other driver helps, to
SDFHx2 SLVT, which brought the listed pins to 181.8 ps at SS with 14.5 ps of
hold kept. The register was legalized beside its place and its nets routed
again (no marker); the final stage and the views followed. Figures from the
stage's log::

   FIGURE eco3_register_swaps 0
   FIGURE eco3_cells_sized 0
   g_macro\[4\].u_lane.w_word_other\[58\]$_SDFF_PP0_: slew driver SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL (faster)
   g_macro\[4\].u_lane.w_word_other\[58\]$_SDFF_PP0_: scan register SDFHx1_ASAP7_75t_SL as SDFHx2_ASAP7_75t_SL, worst listed pin 181.8 ps, hold 14.5 ps
   FIGURE eco3_flavour_swaps 1
   FIGURE eco3_cells_sized 1
   FIGURE eco3_drc_violations 0

``signoff run signoff/pbm_tally.toml --record -j 4`` on T19 ends in SIGNOFF
PASS, 28 passed: setup +7.3 ps at SS, hold +3.1 ps at FF, 90.52 mW; the
worst slew at SS is 309 ps at ``g_macro[1].u_lane.pending[38]$_SDFF_PN0_/SI``
(limit 320 ps). The tally's pending slew rows were removed, since the run
named them as matching nothing. The project's checks on T19: 12 chains shift
(longest 732), five control outputs known after reset, outline and channels
pass; spares fail on the same 40 pins without a VIA12 (row
``spare_pin_vias``); the B0 margin reads 298.4 ps through the verdict and
239.6 ps into the lanes' copies (row ``pbm_tally_b0_margin``). T19's Liberty
views differ from T18's, so the top is laid out again over them.

.. image:: img/pbm_tally_t19.png


The top over T19, B0's tally on it, and what was not reached
------------------------------------------------------------

P19, the top laid out again over B21 and T19 (flow of ``44be459``, three ECO
rounds), ends in SIGNOFF PASS under ``signoff run signoff/pbm.toml --record``,
29 passed: setup +12.3 ps at SS, hold +3.5 ps at FF, 398.27 mW. The project's
checks on P19: 25 chains shift (longest 837), twelve control outputs known
after reset, outline, channels and corridors pass; three spare pins lack a
VIA12 (row ``spare_pin_vias``); the clock match fails as on P18 (``u_bank0``
637.5 ps, ``u_bank2`` 647.0 ps and ``u_tally`` 645.2 ps against the top's
614.9 ps at SS; row ``top_clock_match``).

E19 (B0's bank) was built again by the flow of ``00981fd``; its DEF and
netlist equal the earlier build's, and ``signoff run
signoff/pbm_bank_b0.toml --record`` ends in SIGNOFF PASS, 29 passed.

E21, B0's tally on T19 (flow of ``00981fd``), leaves spare group 258 out,
uses 40 spares and reroutes 96 nets; its changed paths read 104.0 ps of setup
slack at SS. Its first round drew the marked stubs of the unused
``spare_156_NAND2x1`` and ``spare_156_AOI22x1`` again (margin -10 to -7 nm)
and routed six neighbours again over six rounds. It ends its sixth and last
round with 4 markers that A0 lacks: one corner spacing on M2 between
``net20505`` and ``net23255``, left by the chain of promotions that began
at ``_000488_``, and three end-of-line keep-outs on M3 of the touched net
``net13534`` alone, of the kind that A0's own zone holds in number. The corner
spacing stands in ``signoff/pending``. The sign-off of ``pbm_tally_b0`` on
E21 was started and had not ended when this record was written; the B0 top
(``pbm_b0``) and B0 without the bank change (``pbm_b0_bank_a0``) were not
signed off, and flat timing, the IR sums and the base-layer XOR were not run
on this build.

.. image:: img/pbm_p19.png

E21's sign-off and the operand bits without a route
---------------------------------------------------

``signoff run signoff/pbm_tally_b0.toml --record`` on E21 ended in SIGNOFF
FAIL, 27 passed: the frozen check found 11 changes on M1, each a new VIA12
that the B0 stage had added on the output of an INV cell. Each INV drives a
bit of the compare operands ``pick_base`` (bits 4, 5, 7, 8, 10 and 13) or
``pick_alt_base`` (bits 4, 5, 10, 11 and 12) that nothing loads in A0, so
its net has no wire and its pin no VIA12 (for example ``_114335_`` for
``pick_alt_base[10]``). Routing was open on the corner spacing above; every
other check passed. The base-layer XOR of E21 against T19 read 0 differences.

The flow of commit ``2ac3066`` mends the cause, not the 11 pins: the tally's
change list takes such a bit from its driver's input, through a spare INV
where the driver is an INV (``b0_pick_base_N``, ``b0_pick_alt_base_N``) and
directly where it is a BUF; the stage stops on a pin without an A0 VIA12
rather than add one, counts any new VIA12 as a moved one, leaves out a spare
whose input lacks its tie net's VIA12 (``b0_spares_left_unreached``, 0 at
both partitions), and runs up to eight route rounds. E19, built again by
that flow, has the same DEF and netlist, and ``signoff run
signoff/pbm_bank_b0.toml --record`` on it ends in SIGNOFF PASS, 29 passed.

On P19 with B21 and T19 (sign-off netlists and SPEF), the project's IR sum
passes (VDD 1.252%, VSS 1.338%) and so does its spread (VDD 0.365%, VSS
0.478%). ``make flat-timing`` fails in func mode at SS with 44 negative
endpoints, all on input-port paths at the top (worst -12.5 ps at
``u_reorder1.u_rsp_out.skid_data[19]`` from ``egr_rsp1_ready``): the input
budgets count from the register whose clock arrival is nearest the mean, and
in the flat netlist that mean takes in the partitions' later registers, so
the reference (``u_tally/g_macro[1].u_lane.h_word[35]``, 677.4 ps) is
24.8 ps later than the top's own (``u_reorder0.u_rsp_out.out_data[0]``,
652.6 ps). It follows from the clock match miss (row ``top_clock_match``);
func at FF and shift at both corners have no negative endpoint. The row
``flat_timing`` names P19.

Every level again on a new machine
----------------------------------

The machine was new, so ``make -k -j 3 signoff SIGNOFF_JOBS=4`` laid every
level out again from synthesis by the flow of commit ``2ac3066`` (thread
counts as pinned: bank 4, tally 8, top 8, B0 stage 4).

- B21 (bank) ends in SIGNOFF PASS under ``signoff run --record``, 28
  passed: setup +14.0 ps at SS, hold +3.2 ps at FF, 73.99 mW. Its checks:
  2 chains shift (longest 837), seven control outputs known after reset,
  spares pass (0 pins without a VIA12), outline and channels pass, B0 margin
  328.9 ps through ``grant_tx0`` (PASS).
- E19 (B0 bank on B21) has the same DEF and netlist as the earlier builds
  (SHA-256 ``ca48cc31621e...`` and ``d98721cc01c9...``) and ends in SIGNOFF
  PASS, 29 passed.
- T19 (tally) repeats the earlier build's third ECO round (one flavour swap,
  one cell sized, no DRC violation). Its checks: 12 chains shift (longest
  732), control outputs known after reset, outline and channels pass; spares
  fail on the same 40 pins without a VIA12; the B0 margin reads 298.4 ps
  into the compare flops and 239.6 ps into the lanes' verdict copies, as
  before (rows ``spare_pin_vias`` and ``pbm_tally_b0_margin``). Its
  sign-off ends in SIGNOFF PASS, 28 passed, with the earlier build's
  figures (setup +7.3 ps at SS, hold +3.1 ps at FF; ``runs/signoff.csv``
  unchanged for ``pbm_tally``).
- E22, B0's tally on T19 by the flow of ``2ac3066``, uses 51 spares, the 11
  operand inverters among them, and reroutes 112 nets; its first route round
  found 33 new markers (30 once the marked stubs were drawn again), its
  second 15, its third 15 and its fourth 7, as on the earlier machine; its
  rounds take about 45 minutes here, beside the top's layout, and it was in
  its fifth round when this was written. The fourth round's markers: a corner
  spacing on M2 between ``_000488_`` and ``net20505``, which the fifth round
  routes again, three corner spacings on M3 (``net21568``/``net23129``,
  ``_000866_``/``net21511``, ``_000678_``/``net23084``) and three end-of-line
  keep-outs on M3 of ``net13534`` alone.
- The base-layer XOR of E19 against B21 reads 0 differences, and
  ``make check-cases`` passes: every project check fails its bad input.
- P19 (top) was in its second ECO round; the B0 tops were not reached.

``runs/signoff.csv`` holds, for ``pbm_tally_b0``, the figures of E21's
failed run on the earlier machine.

``.ci/run`` passed on a clean clone of commit ``9043895`` with an empty HOME
("ci: 1 passed, 0 failed").

P19 and E22 resumed on the same machine
---------------------------------------

The same machine kept the build folder, so ``make -k -j 3 signoff
SIGNOFF_JOBS=4`` went on from the saved stages: the top from its second ECO
round, and E22's B0 stage, which is a single stage, from its start.

- P19 (top over B21 and T19) took three ECO rounds (the third: one pin
  buffer, no hold buffer, no rerouted net, 0 DRC violations) and ends in
  SIGNOFF PASS under ``signoff run signoff/pbm.toml --record``, 29 passed:
  setup +12.3 ps at SS, hold +3.5 ps at FF, 398.27 mW, the earlier machine's
  figures (``runs/signoff.csv`` unchanged for ``pbm``). Its mutants check
  passes with survivors 5, 14, 26, 98, 100 and 102, those answered in
  ``runs/mutants.rst``.
- Its checks: 25 chains shift with the partitions' (longest 837 flops), 12
  control outputs known after reset from X and from all ones, outline and
  channels pass (607.716 x 130.140 um, aspect 4.67), corridor density passes
  (peaks 30.5% south, 29.6% north), and spares fail on 3 pins without a
  VIA12 (``spare_4_NAND2x1/Y``, ``spare_18_AOI21x1/Y``,
  ``spare_29_NAND2x1/Y``; row ``spare_pin_vias``).
- ``make clock-trees``: bank and tally pass at both corners (bank skew 69.0
  and 50.3 ps, tally 51.5 and 43.8 ps); the top fails the clock match as in
  row ``top_clock_match``, with the same arrivals (top 614.9 ps at SS;
  ``u_bank0`` 637.5, ``u_bank2`` 647.0, ``u_tally`` 645.2 ps; at FF
  ``u_tally`` 394.7 against 373.8 ps).
- ``make flat-timing`` reads as in the section above: 44 negative endpoints
  in func mode at SS, all at the top (worst -12.5 ps at
  ``u_reorder1.u_rsp_out.skid_data[19]``), partition copies met (``u_bank0``
  +3.1 ps, ``u_tally`` +14.1 ps); func and shift at FF pass; shift at SS has
  no negative endpoint and fails the clock match alone (row ``flat_timing``).
- ``make check-ir-sum`` passes (VDD 1.252%, VSS 1.338%) and ``make
  check-ir-spread`` passes (VDD 0.365%, VSS 0.478%).
- E22 (B0 tally on T19, flow of ``2ac3066``, started again from its first
  round) repeats the earlier rounds (33, 15, 15 and 7 new markers) and goes
  on: its fifth round leaves 5 (a corner spacing on M3 between
  ``_060044_`` and ``net20505``, the corner spacing on M2 between
  ``net20505`` and ``net23255`` that E21 ended with, and ``net13534``'s
  three end-of-line keep-outs), its sixth 4 (that M2 corner spacing and the
  keep-outs; ``net23255`` is routed again), and its seventh and eighth 3,
  the three end-of-line keep-outs on M3 of the touched net ``net13534``
  alone, of the kind that A0's zone holds (642 markers in A0's box). Stage
  figures: 51 spares used, 112 nets rerouted, 9 neighbours rerouted, 3
  stubs marked, 8 rounds, 0 VIA12 moved, 0 instances changed; at SS the
  changed paths' setup slack is 49.1 ps and the block's 7.7 ps, at FF hold
  1.7 ps. The base-layer XOR of E22 against T19 reads 0 differences.
- ``signoff run signoff/pbm_tally_b0.toml --record`` on E22 had passed
  lock, size, structure, placement, grid, design, frozen (8 of 8, where E21
  failed), macros, crossings, lvs, electrical, parasitics, slack (36 of 36),
  corners, equiv and bench when this was written, 70 minutes in; routing,
  the gate-level runs, drc and mutants had not reported (constrained, clocks and sdc passed at 72 minutes). The B0 tops' databases
  (``build/b0/pbm``, ``build/b0_bank_a0/pbm``) were built; their sign-offs
  wait for this one, and their base-layer XORs had not ended.
- Its routing check then reported 6 of 7 items passed: nothing on E22
  fails under the pending row for E21's corner spacing on M2, and the
  command asks for the row to be removed. The row is removed; routing was not
  checked again without it before this was written. At 88 minutes the run
  had also passed coverage, power, rtl and ir; gatesim, drc and mutants had
  not reported.

Every level again on a third machine, with B0 signed off
--------------------------------------------------------

The machine was new and ``build/`` empty, so ``make -k -j 3 signoff
SIGNOFF_JOBS=4``, started at 21:20 UTC on 2026-12-25, laid every level of
both revisions out again from synthesis by the flow of commit ``2ac3066``
(no flow file has changed since; thread counts as pinned: bank 4, tally 8,
top 8, B0 stage 4). GDS times: B21 21:48, E19 21:50, T19 23:17, P19 00:51,
E22 01:28 (its B0 stage 23:17 to 01:28, 14 to 19 minutes a route round),
the B0 tops 01:31.

At 01:23, with E22 in its eighth round and the A0 top's sign-off running,
that make was stopped (its process alone, so that both runs went on), and
the B0 sign-offs were made by ``make -k -j 3
build/signoff/pbm_tally_b0.done build/b0/pbm/final.gds
build/b0_bank_a0/pbm/final.gds SIGNOFF_JOBS=10`` once E22's session had
ended, and then ``make -k -j 2 build/signoff/pbm_b0.done
build/signoff/pbm_b0_bank_a0.done SIGNOFF_JOBS=6``, which gave the B0 runs
the cores that the first make left idle. The A0 top's run ended under the
same test that its recipe applies (the last line SIGNOFF PASS or OPEN), and
its stamp was then written. ``make -k own-checks`` ran after.

- B21, E19, T19 and P19 end as on the earlier machines, with the same
  figures (``runs/signoff.csv`` unchanged for them): B21 SIGNOFF PASS, 28
  passed; E19 SIGNOFF PASS, 29 passed; T19 SIGNOFF PASS, 28 passed (setup
  +7.3 ps at SS, hold +3.1 ps at FF); P19 SIGNOFF PASS, 29 passed (setup
  +12.3 ps, hold +3.5 ps, 398.27 mW; mutant survivors 5, 14, 26, 98, 100
  and 102).
- E22 repeats its stage figures: 51 spares, 112 nets rerouted, 9
  neighbours, 3 stubs, route rounds leaving 33 (30 after the stubs), 15,
  15, 7, 5, 4, 3 and 3 new markers, 0 VIA12 moved, 0 instances changed;
  at SS the changed paths' setup slack 49.1 ps and the block's 7.7 ps, at
  FF hold 1.7 ps. The three markers left are the router checker's
  end-of-line keep-outs on M3 of the touched net ``net13534`` alone, at
  (99.720 to 99.738, 48.173 to 48.199) um.
- ``signoff run signoff/pbm_tally_b0.toml --record -j 10`` on E22, 30
  minutes: SIGNOFF PASS, 29 passed (setup +7.9 ps at SS, hold +3.2 ps at FF,
  90.58 mW), with frozen 8 of 8, routing 6 of 6 and drc 3 of 3 among them,
  and the mutant survivors 24 and 31 of run M-T9. The deck ran on 46 of the
  die's 230 windows, and window 21, (95.58 to 108.81, 45.50 to 55.89) um,
  holds ``net13534``'s three keep-outs: the window's report
  (``drc/window21.lyrdb``) has no marker within 0.2 um of them, in the
  judged rules or in the 14 stock ones. ``runs/signoff.csv`` now holds this
  run's figures for ``pbm_tally_b0`` in place of E21's failed run.
- The base-layer XORs read 0 differences: E22 against T19, E19 against
  B21, and both B0 tops against P19 (``--blocks pbm_bank --blocks
  pbm_tally``, each partition once and the top without them).
- ``signoff run signoff/pbm_b0.toml -D revision=b0_bank_a0 --only
  function,equiv,frozen,timing -j 6`` (P19 over B21 and E22): SIGNOFF
  PARTIAL, 15 passed, none failed.
- ``signoff run signoff/pbm_b0.toml --record -j 6`` (P19 over E19 and
  E22), 61 minutes: SIGNOFF PASS, 30 passed (setup +12.3 ps at SS, hold
  +3.5 ps at FF, 398.46 mW), with frozen 9 of 9, routing 6 of 6 and drc 3
  of 3 (the deck on 171 of the die's 854 windows) among them. Its mutants
  check passes with survivors 5, 14, 26, 98, 100 and 102, as in A0's run,
  and 109, ``u_bank2.u_arbiter.transmit_request`` stuck at 1 in the B0
  arbiter, which no test catches (README, Open). ``runs/signoff.csv`` now
  holds this run's figures for ``pbm_b0``.
- ``make -k own-checks`` reads as in the section above: flat timing fails
  func mode at SS on the 44 input-port endpoints (worst -12.5 ps) and the
  clock match (rows ``flat_timing``, ``top_clock_match``); bank and tally
  clock trees pass at both corners; spares fail on 40 tally pins and 3 top
  pins without a VIA12 (row ``spare_pin_vias``) and the B0 margin reads
  239.6 ps (row ``pbm_tally_b0_margin``); scan, four-state reset, outline,
  IR sum and spread, corridors, ``check-cases`` and the base-layer XORs
  pass.
- The whole run for B0 without the bank change, ``signoff run
  signoff/pbm_b0.toml -D revision=b0_bank_a0 --record -j 12 --out
  build/signoff/pbm_b0_bank_a0_full`` (P19 over B21 and E22), 35 minutes:
  SIGNOFF PASS, 30 passed (setup +12.3 ps at SS, hold +3.5 ps at FF, 398.39
  mW), drc 3 of 3 on 171 of 854 windows. Its mutants check passes with
  survivors 5, 14, 26, 98, 100 and 102 as in A0's run; 105, which the
  ``lanes`` run catches and this bench leaves out (README, Open); and 1,
  ``u_tally.g_macro[0].u_lane.nonzero[8]`` (``pbm_tally_lane.sv`` line
  252 of the patched copy), which was not looked at. Its figures are in
  ``runs/signoff.csv`` under ``pbm_b0_bank_a0``.
