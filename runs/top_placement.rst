Top-level placement
===================

The top ``pbm`` is placed over the five partitions as abstracts: each
partition's LEF from ``write_abstract_lef`` and a timing model from
``write_timing_model``, one corner a session, with ideal input drivers (run
table rows P1 to P3). Figures of the top rest on those models and on the
typical-only SRAM views, so they are estimates.

P1: the partitions' clock insertion
-----------------------------------

The first setup repair started from -5.3 ns on a scan input of the tally:

::

   Endpoint: u_tally (rising edge-triggered flip-flop clocked by clk)
     861.80 ^ u_tally/clk (pbm_tally)
   -5448.56 -4586.76   macro clock tree delay
   -5331.91   slack (VIOLATED)

The partitions have no clock tree yet, and the timing model counted the wire
delay of the unbuffered clock net (2.2 ns in the bank, 5.4 ns in the tally) as
insertion delay. ``flow/openroad/abstract.tcl`` now zeroes the clock-tree arcs
of the view until a tree is built, and stops if it finds none to zero.

The run then reached -118 ps, all of it on scan paths: the west banks' chains
cross the die to the scan pins on the east edge, and the SDC had given the scan
ports the egress budget of 400 ps in func mode. The scan pins carry no traffic
in that mode, so they are now timed over nearly the whole cycle (10 ps of
budget); shift mode holds them to 2 ns. Global routing of the placed top, run
on its own with five congestion iterations, overflowed badly in the corridors:

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        574194   208284     36.27%        6 /  1 / 17546
   M3        707758   115332     16.30%        1 /  4 / 10618
   M4        550281   217998     39.62%        5 /  0 / 4983
   Total    3022088   688950     22.80%       15 /  7 / 34673

P2: wider corridors
-------------------

The north corridor went from 12 to 18 um and the south one from 14 to 20 um,
and the top's cells are placed at a density of 0.35 so that they spread along
the corridors instead of packing round the tally. The die grew from
596 x 118 um to 613 x 130 um (4.7:1). Global routing then left 805 overflow,
all vertical (M3 644, M5 161), with usage at 25% on M2 and 28% on M4:

::

   M2        770669   193299     25.08%        0 /  0 / 0
   M3        973725   101919     10.47%        0 /  1 / 644
   M5        710092    18457      2.60%        0 /  1 / 161
   Total    4114229   629374     15.30%        0 /  2 / 805

Setup at SS came to +5 ps and hold at FF to +1 ps. The remaining overflow is
vertical, where signals cross between the corridors; M7, the top's own layer,
carries no signal yet. It has to be cleared before detailed routing.

P3
--

P3 is the same flow on the final partition databases (B4 and T5) with the
func-mode scan budget of 10 ps; its figures are in the run table.

.. image:: img/pbm_place.png
   :width: 700
