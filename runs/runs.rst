Runs
====

One row for each run that decided something, in order. Timing is from
``flow/openroad/report.tcl`` on the placed database with placement parasitics
and ideal clocks: setup at SS, hold at FF, in ps. Overflow is the total
overflow that global routing reports after placement. No run has
reached detailed routing, so no DRC count exists yet. Area is the standard-cell
area of the synthesized netlist with scan flops, macros aside.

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

The figures of the current databases come from B4, T5 and P3, on the flow of
commit ``7f2d28c`` with the report changes of the commit that adds this table.
