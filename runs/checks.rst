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
