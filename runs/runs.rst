Runs
====

One row for each run that decided something, in order. Up to P3, timing is
from ``flow/openroad/report.tcl`` on the placed database with placement
parasitics and ideal clocks: setup at SS, hold at FF, in ps. From B5 on,
timing is the sign-off command's, on the routed database with extracted
parasitics, where it ran, and otherwise the repair's own view at the stage
reached. Overflow is the total overflow that global routing reports. DRC is the
count of the sign-off deck's markers outside the classes that stock blocks
break too, or the router's count where no sign-off run was made. Area is the
standard-cell area of the synthesized netlist with scan flops, macros aside,
or the sign-off figure ``cell_area_um2`` of the routed database.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - all
     - synthesis at three sizes
     - none
     - none
     - none
     - none
     - none
     - see record
     - :doc:`trial_synthesis`
   * - B1
     - ``pbm_bank``
     - detailed placement
     - +39
     - 0
     - -5
     - not run
     - not run
     - 1,230
     - :doc:`bank_placement`
   * - B2
     - ``pbm_bank``
     - detailed placement
     - -2
     - -2
     - -5
     - 0
     - not run
     - 1,237
     - :doc:`bank_placement`
   * - B3
     - ``pbm_bank``
     - detailed placement
     - +4
     - 0
     - -5
     - 0
     - not run
     - 1,237
     - :doc:`bank_placement`
   * - B4
     - ``pbm_bank``
     - detailed placement
     - +2
     - 0
     - -5
     - 0
     - not run
     - 1,239
     - :doc:`bank_placement`
   * - T1
     - ``pbm_tally``
     - detailed placement
     - -283
     - -220,543
     - -8
     - 0
     - not run
     - 6,471
     - :doc:`tally_placement`
   * - T2
     - ``pbm_tally``
     - detailed placement
     - -159
     - -69,200
     - -10
     - not read
     - not run
     - 7,616
     - :doc:`tally_placement`
   * - T3
     - ``pbm_tally``
     - detailed placement
     - -210
     - -146,533
     - -1
     - 0
     - not run
     - 8,264
     - :doc:`tally_placement`
   * - S2
     - all
     - synthesis at three sizes
     - none
     - none
     - none
     - none
     - none
     - see record
     - :doc:`trial_synthesis`
   * - T4
     - ``pbm_tally``
     - detailed placement
     - -9
     - -244
     - +1
     - 0
     - not run
     - 8,806
     - :doc:`tally_placement`
   * - T5
     - ``pbm_tally``
     - detailed placement
     - -17
     - -242
     - -3
     - 0
     - not run
     - 8,822
     - :doc:`tally_placement`
   * - P1
     - ``pbm``
     - detailed placement
     - -118
     - -841
     - 0
     - 34,673
     - not run
     - 2,190 of its own
     - :doc:`top_placement`
   * - P2
     - ``pbm``
     - detailed placement
     - +5
     - 0
     - +1
     - 805
     - not run
     - 2,190 of its own
     - :doc:`top_placement`
   * - P3
     - ``pbm``
     - detailed placement
     - +4
     - 0
     - +1
     - 805
     - not run
     - 2,190 of its own
     - :doc:`top_placement`
   * - B5
     - ``pbm_bank``
     - detailed routing, stopped in the first pass (DRT-0255)
     - +1
     - 0
     - +8
     - 0
     - none
     - 1,241
     - :doc:`partition_route`
   * - B6
     - ``pbm_bank``
     - detailed routing, stopped after seven passes
     - +1
     - 0
     - +8
     - 0
     - 3,562 (router)
     - 1,241
     - :doc:`partition_route`
   * - B7
     - ``pbm_bank``
     - GDS, sign-off run stopped after its routing check
     - met
     - 0
     - met
     - 0
     - 2 (routing check)
     - 1,389
     - :doc:`partition_route`
   * - B8
     - ``pbm_bank``
     - ECO stage, GDS, sign-off run
     - +5.8
     - 0
     - +5.9
     - 0
     - 2
     - 1,390
     - :doc:`partition_route`
   * - T6
     - ``pbm_tally``
     - ECO stage, GDS, sign-off run
     - -26.7
     - -288
     - +2.7
     - 0
     - 5 (27 in the routing check)
     - 11,261
     - :doc:`partition_route`
   * - P4
     - ``pbm``
     - ECO stage, GDS, sign-off run
     - -659.7
     - -45,920
     - -288.9
     - 0
     - 24 (34 in the routing check)
     - 2,960 of its own
     - :doc:`top_layout`
   * - B9
     - ``pbm_bank``
     - ECO stage, GDS, sign-off run
     - +9.2
     - 0
     - -1.5
     - 0
     - 0
     - 1,374
     - :doc:`bank_closure`
   * - B12
     - ``pbm_bank``
     - ECO stage with threshold-voltage swaps, GDS, sign-off timing
     - -0.9
     - -0.9
     - met
     - 0
     - not run
     - 1,374
     - :doc:`bank_closure`
   * - B13
     - ``pbm_bank``
     - ECO stage (swaps read on SPEF, dead drivers, spare stubs), GDS, sign-off run: SIGNOFF PASS
     - +9.0
     - 0
     - +0.4
     - 0
     - 0
     - 1,374
     - :doc:`bank_closure`
   * - B14
     - ``pbm_bank``
     - ECO stage with hold buffers (68), GDS, sign-off run: SIGNOFF PASS
     - +8.9
     - 0
     - +0.5
     - 0
     - 0
     - 1,379
     - :doc:`bank_closure`
   * - B15
     - ``pbm_bank``
     - ECO stage with the 15 ps setup pass and 25 ps macro hold target (476 hold buffers), GDS, sign-off run: SIGNOFF PASS
     - +20.0
     - 0
     - +0.4
     - 0
     - 0
     - 1,409
     - :doc:`bank_closure`
   * - B16
     - ``pbm_bank``
     - whole flow; ECO stage with the clock and hold sessions (one root delay buffer off, 478 hold buffers), GDS, sign-off run: SIGNOFF PASS
     - +18.6
     - 0
     - +1.4
     - 0
     - 0
     - 1,409
     - :doc:`bank_closure`
   * - T7
     - ``pbm_tally``
     - global routing; detailed routing stopped out of memory
     - +7 (global route)
     - 0
     - +8 (global route)
     - 0
     - not run
     - see record
     - :doc:`tally_layout`
   * - T8
     - ``pbm_tally``
     - detailed routing (0 violations), ECO stage
     - not read (the stage's own reading was wrong, see record)
     - see record
     - +8.0 (global route)
     - 0
     - not run
     - see record
     - :doc:`tally_layout`
   * - D1
     - ``pbm``
     - trunk and repair on global-route parasitics, on early views
     - -51.7 (global route)
     - see record
     - +8.0 (global route)
     - 0
     - not run
     - see record
     - :doc:`top_clock`
   * - T9
     - ``pbm_tally``
     - T8's route through the ECO and final stages of B13, sign-off run
     - -2.1
     - -2.1
     - -14.3
     - 0
     - 0 judged
     - 9,724
     - :doc:`tally_layout`
   * - T10
     - ``pbm_tally``
     - T8's route through the ECO stage with hold buffers (473), sign-off run: FAIL on slack only
     - -2.1
     - -2.1
     - -0.6
     - 0
     - 0 judged
     - see record
     - :doc:`tally_layout`
   * - T11
     - ``pbm_tally``
     - T8's route through the ECO stage with the 15 ps setup pass and 25 ps macro hold target (882 hold buffers), two scan nets named after three DRT-1231 stops; sign-off run: FAIL on slack only
     - +7.0
     - 0
     - -1.1
     - 0
     - 0 judged
     - 9,789
     - :doc:`tally_layout`
   * - T12
     - ``pbm_tally``
     - whole flow; ECO stage with the clock and hold sessions (one root delay buffer off, 884 hold buffers), GDS, sign-off run: SIGNOFF OPEN (slack: one input path)
     - +5.5
     - 0
     - -0.3
     - 0
     - 0
     - 9,789
     - :doc:`tally_layout`
   * - T13
     - ``pbm_tally``
     - T12 with the ECO stage's second round (34 hold buffers at 17 pins), final stage; sign-off run not ended, its slack check OPEN (eight macro write-mask pins)
     - see record
     - see record
     - -3.9
     - 0
     - not run
     - not run
     - :doc:`tally_layout`
   * - D2
     - ``pbm``
     - channel drops and padding on global-route parasitics, on the views of B12 and T8
     - -30.8 (global route)
     - see record
     - +8.0 (global route)
     - 0
     - not run
     - see record
     - :doc:`top_clock`
   * - P5
     - ``pbm``
     - first top on the final views (B13, T9), detailed routing; ECO stage stopped
     - -38.4 (routed, SPEF of the ECO stage)
     - see record
     - -18.0 (same)
     - 0
     - not run
     - see record
     - :doc:`top_clock`
   * - P6
     - ``pbm``
     - top on the views of B14 and T10, detailed routing; ECO stage stopped (DRT-1231)
     - -34.6 (routed, SPEF of the ECO stage)
     - see record
     - -22.8 (same)
     - 0
     - not run
     - see record
     - :doc:`top_clock`
   * - P7
     - ``pbm``
     - trial top from P6's spare stage on the views of B14 and T10, partitions' pins held to 320 ps in repair, ECO stage with resizing, GDS; sign-off run (own folder)
     - passes (sign-off's slack check)
     - 0
     - passes (same)
     - 0
     - see record
     - see record
     - :doc:`top_clock`
   * - R1
     - B0, all
     - synthesis, testbench, sign-off lock, design and bench
     - none
     - none
     - none
     - none
     - none
     - see record
     - :doc:`b0_function`
   * - G1
     - ``pbm``
     - power grid on early partition views, IR drop estimates
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`top_power_grid`
   * - G2
     - ``pbm``
     - stand-in IR check on the early tops, estimates
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`top_power_grid`
   * - E1
     - B0, ``pbm_bank``
     - B0 stage on A0's routed bank, GDS; sign-off routing, frozen, rtl and slack
     - +9.3
     - 0
     - -1.4
     - none
     - 0 (routing check); base-layer XOR 55 on M1
     - as A0
     - :doc:`b0_layout`
   * - E2
     - B0, ``pbm_bank``
     - B0 stage with held neighbours and pinned VIA12s, GDS, XOR; sign-off frozen
     - +8.9
     - 0
     - +0.5
     - none
     - base-layer XOR 0; ``frozen`` M1 failed on one moved VIA12
     - as A0
     - :doc:`b0_layout`
   * - E3
     - B0, ``pbm_bank`` (on B13)
     - B0 stage, GDS, XOR; sign-off design, equiv, rtl, frozen, timing, routing, lvs, drc
     - +8.9
     - 0
     - +0.4
     - none
     - 0 (deck, 36 of 90 windows); base-layer XOR 0
     - as A0
     - :doc:`b0_layout`
   * - E4
     - B0, ``pbm_tally`` (on T10)
     - B0 stage, GDS, XOR; sign-off subset: equiv and frozen failed (gates of an older netlist)
     - -2.4
     - -2.4
     - -0.6
     - none
     - base-layer XOR 0
     - as A0
     - :doc:`b0_layout`
   * - E5
     - B0, ``pbm_tally`` (on T10)
     - B0 stage, GDS, XOR; sign-off design, equiv, rtl, frozen, timing, routing, lvs, drc: FAIL on A0's slack only
     - -2.4
     - -2.4
     - -0.6
     - none
     - 0 (deck, 46 of 230 windows); base-layer XOR 0
     - as A0
     - :doc:`b0_layout`
   * - E6
     - B0, ``pbm_bank`` (on B14)
     - B0 stage, GDS, XOR; sign-off design, equiv, rtl, frozen, timing, routing, lvs, drc
     - +8.8
     - 0
     - +0.5
     - none
     - 0 (deck, 36 of 90 windows); base-layer XOR 0
     - as A0
     - :doc:`b0_layout`
   * - P8
     - ``pbm``
     - trial on B16 and T12: route with no violation, ECO clock session (53 pads); stopped in the ECO route
     - not run
     - not run
     - not run
     - 0
     - 5 (ECO route, stopped)
     - not run
     - :doc:`top_clock`
   * - E7
     - B0, ``pbm_bank`` (on B15)
     - B0 stage, GDS, XOR, sign-off run: SIGNOFF PASS
     - +19.9
     - 0
     - +0.4
     - none
     - 0 (deck, 36 of 90 windows); base-layer XOR 0
     - 1,409
     - :doc:`b0_layout`
   * - E8
     - B0, ``pbm_tally`` (on T11)
     - B0 stage, GDS, XOR; no sign-off run
     - +7.1 (stage's own)
     - see record
     - -1.2 (stage's own, A0's miss)
     - none
     - base-layer XOR 0
     - as A0
     - :doc:`b0_layout`
   * - E9
     - B0, ``pbm_bank`` (on B16)
     - B0 stage, GDS, XOR, sign-off run: SIGNOFF PASS
     - +18.5
     - 0
     - +1.4
     - none
     - 0 (deck, 36 of 90 windows); base-layer XOR 0
     - 1,409
     - :doc:`b0_layout`
   * - B17
     - ``pbm_bank``
     - B16's first ECO round, the second round (1 hold buffer), GDS, sign-off run: SIGNOFF PASS
     - +18.7
     - 0
     - +1.6
     - 0
     - 0
     - 1,409
     - :doc:`bank_closure`
   * - T14
     - ``pbm_tally``
     - T12's first ECO round, the second round (106 hold buffers at 89 pins), GDS, sign-off run: SIGNOFF PASS
     - +5.3
     - 0
     - +2.4
     - 0
     - 0
     - 9,796
     - :doc:`tally_layout`
   * - E12
     - B0, ``pbm_bank`` (on B17)
     - B0 stage, GDS, XOR, sign-off run: SIGNOFF PASS
     - +18.6
     - 0
     - +1.5
     - none
     - 0 (deck); base-layer XOR 0
     - 1,409
     - :doc:`b0_layout`
   * - E11
     - B0, ``pbm_tally`` (on T14)
     - B0 stage, GDS, XOR, sign-off run: SIGNOFF FAIL (mutants, bench without ``lanes``); again with A0's twelve runs: SIGNOFF PASS
     - +5.1
     - 0
     - +2.4
     - none
     - 0 (deck); base-layer XOR 0
     - 9,796
     - :doc:`b0_layout`
   * - P9
     - ``pbm``
     - top on the views of B17 and T14, whole flow from the floorplan, ECO stage with useful skew in its second round, GDS, sign-off run: SIGNOFF FAIL (ir, slack, clocks)
     - -1.8
     - -2.7
     - +5.8
     - 0
     - see record
     - see record
     - :doc:`top_clock`
   * - P10
     - ``pbm``
     - third ECO round on P9 (register swaps, a clock pin moved off a branch net, hold buffers), GDS; sign-off run stopped with the machine, databases lost
     - see record
     - see record
     - see record
     - 0
     - 0 (router)
     - see record
     - :doc:`top_clock`
   * - B18
     - ``pbm_bank``
     - release build from an empty folder, commit ``f38d52c``, sign-off run: SIGNOFF PASS (every recorded figure equal to B17's)
     - +18.7
     - 0
     - +1.6
     - 0
     - 0 (deck)
     - 1,409
     - :doc:`release`
   * - E13
     - B0, ``pbm_bank`` (on B18)
     - B0 stage, GDS, XOR, sign-off run: SIGNOFF PASS
     - +18.6
     - 0
     - +1.5
     - none
     - 0 (deck); base-layer XOR 0
     - 1,409
     - :doc:`release`
   * - T15
     - ``pbm_tally``
     - release build, sign-off run: SIGNOFF PASS (every recorded figure equal to T14's)
     - +5.3
     - 0
     - +2.4
     - 0
     - 0 (deck)
     - 9,796
     - :doc:`release`
   * - E14
     - B0, ``pbm_tally`` (on T15)
     - B0 stage, GDS, XOR, sign-off run: SIGNOFF PASS, mutant 28 caught
     - +5.1
     - 0
     - +2.4
     - none
     - 0 (deck); base-layer XOR 0
     - 9,796
     - :doc:`release`
   * - P11
     - ``pbm``
     - release build on B18 and T15, three ECO rounds, GDS, sign-off run: SIGNOFF FAIL (slack and clocks on stale pending rows only; ir open on 'tool:' rows)
     - +2.6
     - 0
     - +5.1
     - 0
     - 0 (deck)
     - 3,274
     - :doc:`release`
   * - B19
     - ``pbm_bank``
     - release 1.0 build from an empty folder, commit ``4dfcd10``, ``signoff run --release``: SIGNOFF PASS (every recorded figure equal to B17's)
     - +18.7
     - 0
     - +1.6
     - 0
     - 0 (deck)
     - 1,409
     - :doc:`release`
   * - E15
     - B0, ``pbm_bank`` (on B19)
     - B0 stage, GDS, XOR, ``signoff run --release``: SIGNOFF PASS
     - +18.6
     - 0
     - +1.5
     - none
     - 0 (deck); base-layer XOR 0
     - 1,409
     - :doc:`release`
   * - T16
     - ``pbm_tally``
     - release 1.0 build, ``signoff run --release``: SIGNOFF PASS (every recorded figure equal to T14's)
     - +5.3
     - 0
     - +2.4
     - 0
     - 0 (deck)
     - 9,796
     - :doc:`release`
   * - E16
     - B0, ``pbm_tally`` (on T16)
     - B0 stage, GDS, XOR, ``signoff run --release``: SIGNOFF PASS
     - +5.1
     - 0
     - +2.4
     - none
     - 0 (deck); base-layer XOR 0
     - 9,796
     - :doc:`release`
   * - P12
     - ``pbm``
     - release 1.0 build on B19 and T16, three ECO rounds, GDS, ``signoff run --release``: SIGNOFF FAIL, ir only (its 'tool:' rows, open, count as failures under the release bars)
     - +2.6
     - 0
     - +5.1
     - 0
     - 0 (deck)
     - 3,274
     - :doc:`release`
   * - P12 B0
     - B0, ``pbm`` (P12 over E15 and E16)
     - database from P12's DEF over the B0 abstracts, GDS, XOR, ``signoff run --release``: SIGNOFF FAIL, ir only, frozen passes; B0 without the bank change: function, equiv, frozen and timing pass
     - +2.6
     - 0
     - +5.1
     - none
     - 0 (deck); base-layer XOR 0
     - 3,274
     - :doc:`release`
   * - P13
     - ``pbm``
     - power grid with the centre-column straps (``cc731b3``, ECO fix ``f3c235c``) on B19 and T16, three ECO rounds, GDS, ``signoff run``: SIGNOFF FAIL on slack, electrical (three slew pins) and record; ir and drc pass
     - -21.8
     - -37.0
     - +5.5
     - 0
     - 0 (deck)
     - 3,281
     - :doc:`top_setup`
   * - P13 B0
     - B0, ``pbm`` (P13 over E15 and E16)
     - database from P13's DEF over the B0 abstracts, GDS, XOR, ``signoff run``: SIGNOFF FAIL on slack, electrical and record, as P13; frozen, ir and drc pass
     - -21.8
     - -37.0
     - +5.5
     - none
     - 0 (deck); base-layer XOR 0
     - 3,281
     - :doc:`top_setup`
   * - P14
     - ``pbm``
     - P13 with the walker's registers fenced for a second global placement (``fe6caf5``), stopped at detailed routing
     - -51.8 (global route)
     - -1,052 (global route)
     - +12.6 (global route)
     -
     -
     -
     - :doc:`top_setup`
   * - V1
     - ``pbm_bank``, ``pbm_tally``, both B0
     - sign-off runs of B19, T16, E15 and E16 unchanged, with the testbench of ``7e46ec1`` (model order, core-reset rule, row-0 check), ``signoff run --record``
     - as B19, T16, E15, E16
     - 0
     - as B19, T16, E15, E16
     -
     - 0 (deck)
     -
     - ``runs/signoff.csv``
   * - B20, T17
     - ``pbm_bank``, ``pbm_tally``
     - the partitions rebuilt on a new machine from commit ``13ede3f`` (flow of B19 and T16), GDS, ``signoff run --record`` on commit ``e7cc88a``: SIGNOFF PASS, 28 passed each
     - bank +18.7, tally +5.3
     - 0
     - bank +1.6, tally +2.4
     - 0
     - 0 (deck)
     - 1,408.9; 9,796.5
     - ``runs/signoff.csv``
   * - E17, E18
     - B0, ``pbm_bank``, ``pbm_tally``
     - B0 stages on B20 and T17, ``signoff run --record``: SIGNOFF PASS, 29 passed each
     - bank +18.6, tally +5.1
     - 0
     - bank +1.5, tally +2.4
     - none
     - 0 (deck); base-layer XOR 0
     - 1,408.9 (bank)
     - ``runs/signoff.csv``
   * - P15
     - ``pbm``
     - P13 rebuilt on B20 and T17 with the third ECO round's sizing (``e7cc88a``), GDS, ``signoff run --only slack,electrical``: setup and three slew pins miss
     - -11.8
     - -17.0
     - +5.2
     - 0
     - not run
     - 3,281
     - :doc:`top_setup`
   * - P16
     - ``pbm``
     - P15 from the placement stage with the credit counters moved (``7c63172``), three ECO rounds, GDS, ``signoff run --record``: SIGNOFF FAIL on the stale setup rows only, electrical open (three slew pins on banks' output nets); ir and drc pass; flat timing meets
     - +16.9
     - 0
     - +4.0
     - 0
     - 0 (deck)
     - 3,286
     - :doc:`top_setup`
   * - P17
     - ``pbm``, B0 ``pbm``
     - P16's third ECO round and final stage again with buffers at the banks' pins (``2569dee``), GDS, B0 top from its DEF, ``signoff run --record`` on commit ``4aa5f13``: SIGNOFF PASS, 29 passed; B0's top SIGNOFF PASS, 30 passed; B0 without the bank change PARTIAL, 15 passed, none failed
     - +16.9
     - 0
     - +4.0
     - 0
     - 0 (deck); base-layer XOR 0
     - 3,286.5
     - :doc:`top_setup`
   * - B21, T18
     - ``pbm_bank``, ``pbm_tally``
     - the partitions laid out again from synthesis with the tally's incast hold and the B0 stage found by net (flow of ``2e428cc``), GDS, ``signoff run --record``: bank SIGNOFF PASS, 28 passed; tally SIGNOFF OPEN, 27 passed, open: electrical (one slew pin at 327.9 ps)
     - bank +14.0, tally +7.7
     - 0
     - bank +3.2, tally +3.1
     - 0
     - 0 (deck)
     - 1,411.3; 9,816.4
     - :doc:`admission_relayout`
   * - E19, E20, P18
     - B0 ``pbm_bank``, B0 ``pbm_tally``, ``pbm``
     - E19 on B21, ``signoff run --record``: SIGNOFF PASS, 29 passed; E20 on T18 built with 3 new markers, not signed off; P18 over B21 and T18 (flow of ``2e428cc``), three ECO rounds, GDS, ``signoff run --record``: SIGNOFF OPEN, 28 passed, open: levels
     - E19 +14.0; P18 +12.3
     - 0
     - E19 +3.2; P18 +3.5
     - 0
     - 0 (deck) at E19 and P18
     - P18 3,266.1
     - :doc:`admission_relayout`

   * - T19, P19, E21
     - ``pbm_tally``, ``pbm``, B0 ``pbm_tally``
     - T19: T18 with a third ECO round (flow of ``44be459``), ``signoff run --record``: SIGNOFF PASS, 28 passed; P19 over B21 and T19, three ECO rounds, ``signoff run --record``: SIGNOFF PASS, 29 passed; E21 on T19 (flow of ``00981fd``) built with one new corner spacing (pending), its sign-off not ended
     - T19 +7.3; P19 +12.3
     - 0
     - T19 +3.1; P19 +3.5
     - 0
     - 0 (deck) at T19 and P19
     - 9,816.4; P19 3,266.1
     - :doc:`admission_relayout`
   * - B21, E19, T19, E22, P19
     - every level, B0 ``pbm_bank`` and ``pbm_tally``
     - all laid out again from synthesis on a new machine (flow of ``2ac3066``), ``signoff run --record``: B21 SIGNOFF PASS, 28 passed; E19 SIGNOFF PASS, 29 passed, DEF and netlist equal to the earlier builds'; T19 SIGNOFF PASS, 28 passed; P19 (three ECO rounds, resumed on the same machine) SIGNOFF PASS, 29 passed; E22 (eight route rounds, base-layer XOR 0) built, its sign-off not ended when recorded
     - B21 +14.0; T19 +7.3; P19 +12.3
     - 0
     - B21 +3.2; T19 +3.1; P19 +3.5
     - 0
     - 0 (deck) at B21, E19, T19 and P19
     - 1,411.3; 9,816.4; P19 3,266.1
     - :doc:`admission_relayout`
   * - B21, E19, T19, E22, P19, B0 tops
     - every level of both revisions
     - all laid out again from synthesis on a new machine (flow of ``2ac3066``), ``signoff run --record``: B21 SIGNOFF PASS, 28 passed; E19 SIGNOFF PASS, 29 passed; T19 SIGNOFF PASS, 28 passed; P19 SIGNOFF PASS, 29 passed; E22 SIGNOFF PASS, 29 passed; B0 top (P19 over E19 and E22) SIGNOFF PASS, 30 passed; B0 without the bank change SIGNOFF PARTIAL, 15 passed, none failed (make signoff), and SIGNOFF PASS, 30 passed, in its whole run; base-layer XORs 0
     - B21 +14.0; T19 +7.3; E22 +7.9; P19 and B0 top +12.3
     - 0
     - B21 +3.2; T19 +3.1; E22 +3.2; P19 and B0 top +3.5
     - 0
     - 0 (deck) at every level
     - 1,411.3; 9,816.4; P19 3,266.1
     - :doc:`admission_relayout`

Each record names the flow commit that made its databases; the rows above
say which runs are the current databases of each level.

The RTL freeze, its netlist counts and the outline at 54% are in :doc:`rtl_freeze`,
and the checks of the project's own scripts on bad inputs in :doc:`checks`.
B0's patches, their size and its testbench on both revisions are in
:doc:`b0_function`, and B0's layout of both partitions in :doc:`b0_layout`.
