Tally on the reduced RTL
========================

Run T6 laid out the frozen tally of 66,787 cells without buffers and ties,
over the size check's limit of 60,000. The tally's RTL was reduced after
freeze with that report as the reason (runs/rtl_freeze.rst) and then changed
once more for DR-20. Runs T7 and T8 lay the reduced tally out with the flow of
this session: input ports buffered at placement, chains balanced at about
800 flops, every chain ending on a buffer from the scan stage, and the
threshold-voltage swaps of the ECO stage.

Outline
-------

The floorplan stage sizes the core at 54% utilization from the netlist, spares
and taps included, at the partitions' common height:

::

   cells 61943, area 8558.7 um2 with scan flops
   spares 171.2 um2, taps about 135.9 um2, macros 1872.6 um2
   outline 223.344 x 92.070 um, utilization 54.0%

That is 20,563 um2 against the specification's 23,094 um2 at freeze, an
aspect of 2.4:1 for the tally, and it leaves the die about 4.7:1. The top's
floorplan reads the partitions' sizes from their views, so it follows.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - T6
     - T7
   * - logic cells without buffers and ties
     - 66,787
     - 56,833
   * - input ports driving logic directly
     - 9
     - 0 (167 buffered at placement)
   * - placed utilization (floorplan check, ceiling 56%)
     - 58.1%
     - 58.4% (cells 70,499 with repair buffers)
   * - setup WNS at SS after placement, ideal clocks
     - -17 ps (T5)
     - -9 ps (``side_row`` to ``pending``)
   * - setup WNS after the tree and after global-route repair
     - not recorded
     - +14 ps and +7 ps
   * - B0 compare slack at placement
     - 328 ps (T5)
     - 327 ps

The placed utilization stays over the floorplan check's ceiling: placement
repair adds 8,556 cells (13.8%) to the synthesized netlist, which the outline
at 54% does not count. It is listed in signoff/pending.

The -71 ps on the drain candidate that the unplaced netlist showed did not
appear after placement repair; the worst placed path runs from a side drain's
row register through the row decode to a pending count.

Global placement spent 25 routability passes at a weighted congestion of
1.076 to 1.105 before it stopped on three passes without improvement (about
45 minutes). Global routing then had no overflow, with M2 at 56% and M3 at 45%
of their resources and M5 at 7%.

Detailed routing
----------------

Detailed routing of T7 was stopped twice by the kernel's out-of-memory killer
at 22 GB, at 70% and at 30% of its first pass, with 12,553 and 17,122
violations open, while other runs held the rest of the 47 GB. T7's RTL
predates the DR-20 fix, so it was not routed again; T8 routes the fixed RTL
with the machine's memory kept for it.

T8
--

T8 lays out the RTL with the DR-20 fix (61,950 cells, 5,096 of them buffers)
on an outline of 224.100 x 92.070 um. Setup after placement repair was
+207 ps with ideal clocks, +28 ps after the tree and -0.4 ps on one endpoint
after global-route repair; hold +8.0 ps. The tree reached its registers at
305.5 ps with two root buffers.

Detailed routing ended with no violation after 1 h 40 min at eight threads,
peaking at 22.9 GB:

::

   Completing 100% with 16254 violations.     (first pass)
   Completing 100% with 2773 violations.
   Completing 100% with 1899 violations.
   ...
   Completing 100% with 0 violations.
   FIGURE route_drc_violations 0

On the routed database, extracted before fill, setup at SS is +70.5 ps
(``adm_queue[2]`` to ``adm_repeat_q[2]``). The ECO stage's swap analysis
then read -285.7 ps of setup after its 94 swaps, which the swaps cannot
explain, since each slowed cell kept 100 ps of setup; this is not understood
and is the first thing to read on T8's sign-off run. No sign-off run of T8 was
made in this session.
