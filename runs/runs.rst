Runs
====

One row for each run that decided something, in order. Timing is from
``flow/openroad/report.tcl`` on the placed database with placement parasitics
and ideal clocks: setup at SS, hold at FF, in ps. Overflow is the number of
congestion markers that global routing reports after placement. No run has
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
     - 
     - 
     - 
     - 
     - 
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
