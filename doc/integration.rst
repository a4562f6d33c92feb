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
5.4 um, and eight more beside the partitions' centres (four of each net), so
that the pitch is not regular there. The static IR-drop budget inside the block is 3% of the supply, shared
1.5% to the partitions and 1.5% to the top, at 2.5 mW for each of the 40 SRAM
macros, and counts from the points where the chip's grid lands on the M7
straps. Those points must lie at most 20 um apart along every strap, since the
straps carry the current between them within the top's share.

Hand-off views
--------------

``make handoff`` gathers the views of both revisions into ``build/handoff/a0``
and ``build/handoff/b0``. Each revision has one folder for each kind of view,
and each folder holds every level: the top ``pbm`` and the two partitions
``pbm_bank`` and ``pbm_tally``, which the top places four times and once. The
views are copied from the build, and make first runs every stage that is out of
date or whose output is missing, so a hand-off from a clean checkout runs the
whole flow. When a view that a stage writes beside its database is missing
although the stage is up to date, the hand-off stops and names the file.
``make handoff-a0`` and ``make handoff-b0`` gather one revision.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - stage in the manifest
     - written by
   * - layout
     - ``gds/LEVEL.gds``
     - ``stream``
     - KLayout's ``def2stream.py``, from the final stage's DEF and the kit's
       cell GDS
   * - abstract
     - ``lef/LEVEL.lef``
     - ``abstract-ss``
     - ``flow/openroad/abstract.tcl`` in its SS session
   * - timing model
     - ``lib/LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``abstract-ss``, ``-tt``, ``-ff``
     - ``flow/openroad/abstract.tcl``, one session a corner
   * - netlist
     - ``netlist/LEVEL.v``
     - ``final`` (``b0_eco`` for B0's partitions)
     - ``flow/openroad/final.tcl`` or ``flow/openroad/b0_eco.tcl``
   * - parasitics
     - ``spef/LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``final`` (``b0_eco`` for B0's partitions)
     - the same stage as the netlist
   * - constraints
     - ``sdc/LEVEL.func.sdc``, ``sdc/LEVEL.shift.sdc``, ``sdc/common.sdc``,
       ``sdc/pbm_crossings.sdc``
     - ``source``
     - ``constraints/``
   * - ECO scripts
     - ``eco/``
     - ``source``
     - ``flow/openroad/`` and ``eco/``

``manifest.tsv`` lists every file with its size in bytes, its SHA-256, the
stage that wrote it and the build file that it was copied from. Check the
SHA-256 after you copy a hand-off.

Layout and abstracts
~~~~~~~~~~~~~~~~~~~~

Each partition's GDS holds its routing and the kit's layout of every cell that
it uses, and the top's GDS merges the partitions' GDS under the top's cells.
The kit has no layout for the register-file macros (``fakeregfile_128x64`` and
``fakeregfile_64x64``), so they are empty cells in every stream, placed by
name. Your chip's stream must supply their layout.

A partition's LEF is the abstract that the top is placed with. It has the pins
where the partition has them, and every layer from M1 to M6 is blocked across
the partition, so the top routes over a partition on M7 only. The top's own LEF
(``lef/pbm.lef``) is the abstract for your chip and is written in the same way.

Timing models
~~~~~~~~~~~~~

Each Liberty view is a timing model written from the level's routed database
and its SPEF with the clock tree propagated. Each corner is written in a
session of its own, with only that corner's libraries loaded. The register-file
macros have a typical view only, read at every corner and derated by 10%, so
every figure that passes through a macro is an estimate.

The models are written from the level's SDC without its ``set_driving_cell``
lines. A driver at the clock port would be counted into every arc of the model,
and the level that places it drives its pins with its own cells. The top's own
stages read each partition's LEF and its SS and FF models in this way, through
``flow/openroad/top_floorplan.tcl`` and ``flow/openroad/top_libraries.tcl``.
The environment variable ``VIEWS_pbm_bank`` or ``VIEWS_pbm_tally`` points the
top at another folder of views, which is how B0's top is timed. The top's model
includes its partitions through their models, so your chip's timing can read
the block as one cell.

Parasitics
~~~~~~~~~~

The flow extracts each level once, with OpenRCX and the kit's one rule set
(``rcx_patterns.rules``), which describes a single process corner. The wire
parasitics therefore do not change between SS, TT and FF, and only the cell
libraries do. The hand-off gives the same extraction under each corner's name,
so the three SPEF files of a level are identical and have one SHA-256 in the
manifest. The extraction is made after the filler cells are placed. The top's
SPEF covers the top's own nets, and each partition instance takes its
partition's SPEF.

The netlists are written before extraction, with the filler cells removed. Tap
cells stay in them and have no Liberty view, so a timer reads them as black
boxes. In the top's netlist each partition is an instance of ``pbm_bank`` or
``pbm_tally``, whose netlist is its own file.

Constraints
~~~~~~~~~~~

The SDC of each level and mode is the one that the flow and the sign-off
command read. ``LEVEL.func.sdc`` and ``LEVEL.shift.sdc`` source ``common.sdc``
(margins, drivers, loads and derates) from their own folder, and the top's also
source ``pbm_crossings.sdc``. Every port budget counts from the mean clock
arrival at the level's registers, through ``at_mean_arrival`` in the sign-off
command's ``sdc.tcl``, which the SDC sources from ``/opt/signoff``. You need
that file, or procedures of the same names, where you read the SDC. On a routed
netlist, set the Tcl variable ``::clock_tree_built`` to 1 before you read the
SDC, as ``flow/openroad/abstract.tcl`` does, because otherwise the budgets
count from an ideal clock.

ECO scripts
~~~~~~~~~~~

A0's post-route ECO stage is ``eco.tcl`` with ``eco_vt.tcl``, its clock,
threshold-voltage swap, slew and hold analysis, ``eco_procs.tcl``, the
database procedures that both share, and ``stub_procs.tcl``, which places the
output stubs of the unused spares. The stage runs in two rounds at the bank
and three at the tally and the top: the first repairs the routed database,
the second (``ECO_ROUND=2``) times the first's own route and buffers the hold
misses that it left, routing those nets alone, and the third
(``ECO_ROUND=3``) mends the last setup misses with faster register flavours
and, in ``eco_sizing.tcl``, stronger cells on the paths still short and on
the drivers of pins over the slew limit, a scan register among them (its
faster flavour or its stronger scan twin), and moves clock pins off branch
nets.
A partition's abstract stage also writes ``PARTITION.clock``, the registers'
mean clock arrival behind the clock pin at SS, which the top's clock
balancing reads. B0's metal-only stage is ``b0_eco.tcl``,
which applies a level's change list (``b0_pbm_bank.tcl`` or
``b0_pbm_tally.tcl``) to A0's final database. It routes the changed nets in a
scratch session, ``b0_route.tcl``, that holds every other net, on the access
points that ``b0_access.py`` pins to each pin's A0 VIA12, checks each round
with ``b0_check.tcl``, and copies the routes with ``wire_procs.tcl``, so that
M1 and every layer under it stay A0's; it stops on a pin that had no VIA12
in A0 rather than add one, since the sign-off's frozen check counts a new
VIA12 as a change to M1. An unused spare's output stub that a
round's check marks is drawn again on its own VIA12 with ``stub_procs.tcl``,
which changes its M2 only. The patches (``b0_*.patch``) are
B0's changes to the RTL, the reference model and the testbench, and the change
lists implement the RTL's. The scripts run inside the repository's flow, since
they source its settings and libraries, and are handed over as the record of
each change.

Revision B0
~~~~~~~~~~~

B0's partitions come from ``b0_eco.tcl`` on A0's final partitions
(``make b0-layout``), and their Liberty views are written from the B0 database
in the same way as A0's. Their netlists, SPEF, GDS and timing models differ
from A0's. Their LEF must not, because B0 keeps every instance, pin and the
outline. The B0 top is A0's top with the B0 partitions' views and GDS. Its own
layout does not change, so its netlist and SPEF are A0's, while its GDS is
streamed again with the B0 partitions' GDS and its timing models are written
again over the B0 partitions' models. The B0 top's database is written by
``flow/openroad/b0_top.tcl``, which reads A0's top DEF over the B0 partitions'
abstracts, and A0's layout fits them only while they equal A0's, so the build
stops if a B0 abstract differs from A0's. B0 without the bank change has its
top written the same way over A0's bank abstract and the B0 tally's. The SDC
files are the same in both revisions.

Gathering another build
~~~~~~~~~~~~~~~~~~~~~~~

``HANDOFF_FROM`` names the build folder to gather from, and ``HANDOFF`` the
folder to write. Only ``build/`` has rules that make a missing view, so a
folder given in ``HANDOFF_FROM`` must hold a finished build, and the hand-off
stops on the first file that it lacks. ``make check-cases`` runs
``tests/cases/handoff_missing.py``, which gathers a tree of stand-in files and
then the same tree without one SPEF, and passes only when the second gathering
stops on that file.

In the release 1.0 build (commit ``4dfcd10``, ``runs/release.rst``),
``make handoff`` gathered both revisions to the end from runs B19, T16 and
P12 (A0, 41 files) and E15, E16 and P12 over the B0 partitions' streams and
views (B0, 47 files), each with its manifest; the sign-off verdicts of those
runs are in ``runs/release.rst``. An earlier gathering of the partitions from
runs B12 and T8 had its bank netlist, SPEF and SDC read back from the
hand-off folder into ``sta``; the release's gathering was not read back.