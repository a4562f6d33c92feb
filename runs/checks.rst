The project's own checks, seen to fail
======================================

Each check that the project writes was run once on a bad input and failed, on
the placed databases of the runs in :doc:`runs`.

Utilization and Vt share
------------------------

``scripts/check_util_vt.py`` sums standard cells, the 2% spare reserve, taps
and macros over the core, and counts SLVT cells. On the tally of run T4, with
its default limits and then with a limit tightened on purpose:

::

   $ python3 scripts/check_util_vt.py build/pbm_tally/reports/instances.tsv
   FIGURE utilization_pct 56.1
   FIGURE slvt_share_pct 1.3
   FAIL: utilization 56.1% is over 56.0%
   $ python3 scripts/check_util_vt.py build/pbm_tally/reports/instances.tsv --slvt-max -0.01
   FAIL: SLVT share 1.3% is over -1.0%

The first failure is a real miss of that run; the tally record follows it.

Floorplan and scan
------------------

``scripts/check_floorplan.tcl`` holds a placed partition to its utilization,
macro orientations (R0 and MY in the north band, MX and R180 in the south),
keep-outs, pin sides, routing layers and scan chains. On the bank of run B3
it passes; with the limit tightened, and on the database from before the
scan stage, it fails:

::

   $ UTIL_MAX=0.30 openroad ... scripts/check_floorplan.tcl
   FAIL: utilization 49.2% is over 30.0%
   $ DB=build/pbm_bank/2_pdn.odb openroad ... scripts/check_floorplan.tcl
   FAIL: chain 0 does not reach scan_out[0]
   FAIL: chain 1 does not reach scan_out[1]
   FAIL: chain 2 does not reach scan_out[2]
   FAIL: chain 3 does not reach scan_out[3]

Run on the globally placed bank, before legalization, it also failed, with 93
cells inside macro keep-outs; CI therefore runs it on the detailed placement.

Clock tree
----------

``scripts/clock_tree.tcl`` reads a level's routed database and parasitics at
one corner, and reports each clock's register arrivals and the macros' clock
pins. It holds the spread of arrivals to a bound and, at SS, a partition's mean
to the common insertion target. On the routed bank of run B8 it passes with
``SKEW_PS=80 INSERTION_PS=300 INSERTION_TOLERANCE_PS=15``; with the target and
the bound tightened on purpose it fails:

::

   $ LEVEL=pbm_bank CORNER=ss SKEW_PS=40 INSERTION_PS=200 ... scripts/clock_tree.tcl
   FAIL: clk arrivals spread 62.1 ps, over 40.0
   FAIL: mean insertion 310.6 ps, target 200.0 +- 15.0
   FAIL: clock tree of pbm_bank at ss, 2 failures

Scan shift, four-state reset, spares, outline and IR sum
--------------------------------------------------------

``make check-cases`` runs each of ``scripts/scan_shift.py``,
``scripts/reset_four_state.py``, ``scripts/check_spares.py``,
``scripts/check_outline.py`` and ``scripts/ir_sum.py`` on its bad input in
``tests/cases/`` and passes only if each fails for the stated reason.
``check_spares_via.def`` is a routed spare group whose NAND2 output has a net
but no VIA12 (``spare_0_NAND2x1/Y has no VIA12 on its M1``); it also lacks
most kinds of a group, which the case does not depend on.
``scripts/ir_sum.py`` adds the top's static IR drop to the worst partition's
on each rail, from the ``ir`` items of each level's ``report.json``. Its two
cases are an over-budget sum and a partition report without its VSS item:

::

   check-cases: scan_shift.py pbm_bank tests/cases/check_scan_enable_tied.v
     FAIL: chain 1: 55 of 128 bits wrong
   check-cases: reset_four_state.py pbm_bank tests/cases/check_reset_missing.v
     FAIL: 1 control outputs of pbm_bank unknown after reset
   check-cases: check_spares.py tests/cases/check_spares_sparse.def
     FAIL: 1 spare flops not clocked or not on a chain
     FAIL: 1 tiled squares without every spare kind
   check-cases: check_spares.py tests/cases/check_spares_via.def
     FAIL: 1 spare groups lack a kind, for example spare_0
     FAIL: 1 tiled squares without every spare kind
     FAIL: 1 spare pins without a VIA12 and a legal M1 enclosure
   check-cases: check_outline.py tests/cases/check_outline_sliver.def
     FAIL: width 100.000 um is more than 2% from the planned 83.484 um
     FAIL: 2.000 um sliver between the backs of north_0 and north_1
   check-cases: ir_sum.py --top tests/cases/ir_sum_over/pbm --partition tests/cases/ir_sum_over/pbm_bank --partition tests/cases/ir_sum_over/pbm_tally
     FAIL: VDD: 3.100% from the top's pins to the cells, over 3.0% (pbm 1.800% + pbm_bank 1.300%)
   check-cases: ir_sum.py --top tests/cases/ir_sum_missing/pbm --partition tests/cases/ir_sum_over/pbm_bank --partition tests/cases/ir_sum_missing/pbm_tally
     FAIL: pbm_tally: no drop/VSS item in its ir check
   check-cases: PASS: every check failed its bad input

Top IR drop with the partitions' current on their pins
------------------------------------------------------

``scripts/ir_spread.py`` has two bad inputs in ``make check-cases``, both on a
small top in ``tests/cases/ir_spread_over/``: one partition with two M6 supply
straps of each net, 19.44 um long, under M7 straps every 10.8 um with one cut a
crossing. Its report gives 14 mW, ten times the power at which the same top
passes. The second case gives a partition report without a power check:

::

   check-cases: ir_spread.py tests/cases/ir_spread_over/pbm.def ... --partition tests/cases/ir_spread_over/pbm_bank ...
     FAIL: VDD: 9.259% (64.81 mV at u_bank0, 22.95 8.46 um) over the top's 1.5%
     FAIL: VSS: 8.740% (61.18 mV at u_bank0, 4.05 11.16 um) over the top's 1.5%
   check-cases: ir_spread.py tests/cases/ir_spread_over/pbm.def ... --partition tests/cases/ir_spread_missing/pbm_bank ...
     FAIL: tests/cases/ir_spread_missing/pbm_bank: the report holds no power check

At 1.4 mW, in a copy made for the purpose, the same top passes with 6.48 mV
(0.926%) on VDD. Worked by hand for that strap (1 mA spread over 19.44 um, two
cuts of 8.2 ohm, 7.15 um of strap beyond the last cut), the drop is 6.39 mV.
OpenROAD's own solution of the small top equals the ngspice one.

Corridor density
----------------

``scripts/check_corridors.tcl`` cuts the top's corridors into 20 um windows
and holds each window's cell area over its row area to ``DENSITY_MAX``
(default 70%). On the placed top of run P4 it passes; with the limit set to
20% on purpose it fails:

::

   FIGURE corridor_south_density_pct mean 12.2 peak 29.7 at x 321 um
   FIGURE corridor_north_density_pct mean 12.8 peak 28.6 at x 341 um
   $ DENSITY_MAX=0.2 openroad ... scripts/check_corridors.tcl
   FAIL: the south corridor reaches 29.7% at x 321 um, over 20.0%
   FAIL: the north corridor reaches 28.6% at x 341 um, over 20.0%

Flat timing
-----------

``scripts/flat_timing.tcl`` reads every level's routed netlist and
parasitics in ``sta``, one corner and mode a session, and fails on any
negative slack or on a loaded driver without parasitics. Its run on the top of
P4 fails on real misses (``runs/top_layout.rst``); with the bank's SPEF read
onto the tally's copy it also fails on the annotation:

::

   parasitics: 87549 drivers without, 83384 of them with loads; 331 partly without
   FAIL: 83384 loaded drivers without parasitics and 331 partly without

Base-layer XOR
--------------

``scripts/xor_base_layers.py`` XORs two streams of one level on M1 and every
layer under it, as the kit's layer-properties file ``asap7.lyp`` names them
(wells, fins, active, implants and Vt layers, gate, gate cut, LIG, LISD, V0 and
M1, with their pin, label and blockage purposes), and fails on any difference
or on a cell layer missing from the A0 stream. ``make xor-check-case``
generates a small A0 stream from two kit cells with ``tests/cases/xor_streams.py``,
a B0 stream that moves only an M2 wire and a V1 via, and one that also moves
an M1 rail by one track. The first passes and the second fails:

::

   $ make xor-check-case
   xor-check-case: b0_upper.gds
   xor-check-case: b0_moved_m1.gds
     FAIL: M1/drawing 19/0 differs: 2 XOR polygons, 0 texts, first at (0.000, 0.800) um
   xor-check-case: PASS: the XOR passed the V1 and M2 change and failed the moved M1 rail

With ``--blocks NAME`` (repeatable) the script XORs each named cell on its
own and the rest of the top without those cells, and checks that each
block's placements agree in both streams. The top's XOR uses it for the two
partitions, since a flat XOR of the whole top did not end in 25 minutes. The
same case run with the NAND2 cell as a block fails on the moved rail too:

::

   xor-check-case: b0_moved_m1.gds with the NAND2 cell as a block
   xor-check-case: PASS: the XOR passed the V1 and M2 change and failed the moved M1 rail, flat and with a block

Its first run on a real pair, the bank's A0 and B0 streams, failed too; the
record is :doc:`b0_layout`.
