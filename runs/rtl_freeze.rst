RTL freeze
==========

The RTL is frozen at commit ``5c73801``. From here on, an RTL change needs a
reason from a report, a review or a failing test, and the commit that makes it
names that reason. The freeze follows the first pass of every level through
routing (run table rows B5 to B8, T6 and P4), the five cases of the second plan
review (DR-15 to DR-19) and the bank's entry decode that the sign-off
structure check found (run B7).

Netlists at freeze
------------------

Counts are from ``make synth`` on the frozen RTL (``build/LEVEL/cells.txt``);
cells include buffers, area includes the scan flops that the flow swaps in.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - buffers
     - macros
     - cell area (um2)
   * - ``pbm_bank``
     - 7,896
     - 1,634
     - 887
     - 8
     - 1,241
   * - ``pbm_tally``
     - 72,305
     - 9,347
     - 5,516
     - 8
     - 9,858
   * - ``pbm``, its own
     - 15,830
     - 2,964
     - 2,009
     - 5 partitions
     - 2,191

The tally's size check of the sign-off command fails at freeze: 66,787 cells
without buffers and ties, against the 60,000 that the specification's 40,000
planned cells allow. The side drains of DR-15 added about 7,500 of them. The
miss is listed in ``signoff/pending``. After the freeze, with that report as the
reason, the tally's lanes were reworked to share the side drain's pick and
pending read with the ordinary drain and to drop duplicated registers: 56,833
cells without buffers and ties, with every unit and bench run passing (commit
``0adf5b1``). That RTL has not been laid out yet.

Outline at 54%
--------------

Each partition's outline comes from its netlist at 54% utilization, spares,
taps and macros included, at the common height of 92.07 um
(``build/LEVEL/reports/outline.rpt``):

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - area (um2)
     - utilization at the outline
     - utilization placed and routed, spares included
   * - ``pbm_bank``
     - 83.484 x 92.070
     - 7,686
     - 49.1%, set by the macros
     - 50.5% (sign-off figure ``utilisation_pct``, run B8)
   * - ``pbm_tally``
     - 250.830 x 92.070
     - 23,094
     - 54.0%
     - see run T6
   * - die
     - 634.770 x 130.140
     - 82,609
     - 4.9:1
     -

The die is 20 um of ring-node region, four banks and the tally with channels
of 6 to 6.4 um, and corridors of 20 um (south) and 18 um (north). These figures
are the outline goal that joins the specification's limits at freeze.

Outline of the reworked tally
-----------------------------

The tally's size check at freeze is the reason for its rework (``0adf5b1`` and
the DR-20 fix after it), and the outline at freeze no longer fits that
netlist: at 54% it would leave the reworked tally at 48%. Its outline was
derived again from the netlist that run T8 laid out (61,950 cells, 5,096 of
them buffers, cell area 8,594.4 um2 with scan flops; the floorplan stage's
outline report), by the same rule:

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - area (um2)
     - utilization at the outline
   * - ``pbm_tally``
     - 224.100 x 92.070
     - 20,633
     - 54.0%
   * - die
     - 608.040 x 130.140
     - 79,130
     - 4.7:1

The top's floorplan reads the tally's width from its abstract, so the die
shrank with it; the bank is unchanged. These are the outlines that the
project's outline check (``scripts/check_outline.py``) holds each level to.
The specification's goal on ``die_area_um2`` stays that of the freeze
(23,094 um2 for the tally, 82,609 um2 for the top), which both outlines meet.

