Bank partition placement
========================

Four runs of ``pbm_bank`` from synthesis to detailed placement, each judged by
``flow/openroad/report.tcl`` on the placed database with placement parasitics,
ideal clocks, setup at SS and hold at FF (run table rows B1 to B4).

Outline
-------

The netlist has 7,884 cells (1,237 um2 with scan flops), 24.7 um2 of spares
reserved, about 78 um2 of taps and 2,247 um2 of macros. At 54% that needs
6,642 um2 of core, only about 76 um wide at the common partition height of
92.07 um. Two back-to-back macro pairs, each with a 10 um pin column, and the
middle band need 83.4 um, so the macros set the width: the outline is
83.484 x 92.070 um at 49.1%.

B1: the arbiter's grant path
----------------------------

Setup met at SS (+39 ps) but the B0 stage showed 246 ps, short of the 300 ps
that the design review asks for:

::

   Startpoint: u_arbiter.tx1_turn$_SDFFE_PN0P_
   Endpoint: issue_macro[0]$_SDFF_PN0_
     82.10   82.10 v u_arbiter.tx1_turn$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     63.74  293.35 v place1529/Y (BUFx2_ASAP7_75t_L)        fanout 21
     82.80  491.73 ^ _10087_/Y (NAND2x1_ASAP7_75t_R)
     37.58  592.17 v _10500_/Y (AND3x1_ASAP7_75t_R)
    246.13   slack (MET)

The last levels decoded the granted index into the one-hot macro select. Each
source's macro is now decoded beside the arbitration, so the grant only enables
an AND-OR into the issue flops (commit ``6331aca``).

B2 to B4
--------

B2 gave 314 to 349 ps on the arbiter, with setup at -2 ps. B3 added
``repair_timing -setup`` to the placement stage. B4 is the run after the
flow's changes for the tally's B0 stage: synthesis maps the arbiter for speed
at 250 ps, and placement repairs the B0 stages against a bound 300 ps short of
the period (without it, an interim run of the same netlist read 226 ps, since
repair sees a positive slack as nothing to fix):

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS
     - TNS
     - hold WNS at FF
     - ``b0_arbiter_slack_ps``
     - overflow
   * - B1
     - +39 ps
     - 0
     - -5 ps
     - 246
     - not run
   * - B2
     - -2 ps
     - -2 ps
     - -5 ps
     - 314
     - 0
   * - B3
     - +4 ps
     - 0
     - -5 ps
     - 349
     - 0
   * - B4
     - +2 ps
     - 0
     - -5 ps
     - 351
     - 0

The worst setup path of B3 and B4 runs from a macro's read data through the parity
tree into ``writeback_parity`` (+4 ps). The hold misses are the scan inputs,
left for hold repair after the clock tree. Global routing on M2 to M6 shows no
overflow.

.. image:: img/pbm_bank_place.png
   :width: 400
