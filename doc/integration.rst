Integration notes
=================

These notes are for the chip team that places Edson-PBM once in each of the 16
shared-buffer slices. The ports and their behaviour are in :doc:`interface`,
and the port budgets in :doc:`constraints`.

Placement and pins
------------------

The block is a strip about 5:1. Put it with its north edge toward the ingress
buffer writer and its south edge toward the egress queue manager; every
``ing_*`` pin is on the north edge and every ``egr_*`` pin on the south edge,
both gathered around the tally in the middle of the strip. The ``mgmt_*`` pins
and ``mgmt_clk`` are on the west edge, ``test_mode``, ``scan_en`` and the scan
pins on the east edge, and ``clk`` and ``rst_n`` at the centre of the north
edge. The block routes signals on M2 to M7 and has its supply straps on M7; the
chip may route over it on M8 and above.

Clocks
------

``clk`` must reach the block's pin at 1.125 GHz with the chip's own latency
budget; the block's budgets count from the mean arrival of ``clk`` at its
registers, so the chip's tree should aim at the block's insertion delay, which
the run table lists once the tree is built. ``mgmt_clk`` runs at 400 MHz and
has no phase relation to ``clk``; every path between the two goes through the
block's own synchronizers.

Resets
------

``rst_n`` and ``mgmt_rst_n`` are asynchronous, active low, and each may be
asserted alone. The block synchronizes both edges of each. Hold ``rst_n`` low
for at least 16 ``clk`` cycles and ``mgmt_rst_n`` for at least 8 ``mgmt_clk``
cycles. Admission opens at most 96 cycles after ``rst_n`` rises, while the
tally clears its queue array.

Management ring
---------------

Give every slice's block a different ``mgmt_node_id`` and keep the strap
constant while ``mgmt_rst_n`` is high. The ring is a daisy chain: connect each
block's ``mgmt_out_*`` to the next node's ``mgmt_in_*``. A node forwards every
packet that is not for it, so the ring master can reach every slice.

Test
----

``test_mode`` must be 0 in operation. For scan, set ``test_mode`` and
``scan_en`` to 1 and shift at up to 100 MHz on both clocks. The block has 25
chains, each on its own ``scan_in`` and ``scan_out`` pin: chains 0 to 23 shift
on ``clk`` and chain 24 on ``mgmt_clk``. Chains 0 to 7 run through the banks
(two each, ``u_bank0`` first), 8 to 19 through the tally, and 20 to 24 through
the top's own flops.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, on M7 straps
0.544 um wide that run the height of the die, a VDD and a VSS strap every
5.4 um. The static IR-drop budget inside the block is 3% of the supply, shared
1.5% to the partitions and 1.5% to the top, at 2.5 mW for each of the 40 SRAM
macros, and counts from the points where the chip's grid lands on the M7
straps. Those points must lie at most 20 um apart along every strap, since the
straps carry the current between them within the top's share.

Hand-off views
--------------

``make handoff`` builds the views that the chip needs into
``build/handoff/LEVEL``: GDS, LEF, Liberty at the slow, typical and fast
corners, the netlist, SPEF and the SDC of each mode with the files they source.
Each Liberty view is written from the routed database and its parasitics in a
session of its own corner, from the SDC without its driving cells, so that
the chip adds its own driver to every arc. The SDC sources the sign-off
command's ``sdc.tcl`` for the port budgets against the mean clock arrival, so
you need that file, or its procedures, where you read them. Figures that rest
on the typical-only SRAM models are estimates.
