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

On the routed database, extracted before fill, the timer read setup at SS
as +70.5 ps (``adm_queue[2]`` to ``adm_repeat_q[2]``), and the ECO stage's
swap analysis read -285.7 ps after its 94 swaps. Both readings are wrong:
the timer reads an extraction that it holds itself optimistically, and goes
wrong when cells are swapped between its queries (``runs/bank_closure.rst``,
B13). No sign-off run of T8 was made.

T9
--

T9 takes T8's routed database through the ECO and final stages of the flow
that signed off the bank in B13: 300 threshold-voltage swaps read on SPEF,
62 cells that drive nothing removed and their 46 input nets routed again,
1,813 spare output stubs (57 nets routed again around them), 0 router
violations. The final stage's stub check found 51 stubs beside a marker,
moved 12 and took 39 off. Over the whole tally that check took 40 GB and was
killed; it now runs in strips 30 um wide (6.6 GB a strip).

The sign-off command's first run on this RTL:

::

   fail slew/func/SS: 8 pins over; worst _099667_/A 0.3332 ns (at most 0.32)
   fail hold/func/FF: -0.014251 ns, g_macro[5].u_lane.whole_write to g_macro[5].u_sram.u_macro/wmask_in[25]; 8 of 18314 endpoints miss
   fail setup/func/SS: -0.002069 ns, adm_queue[2] to adm_repeat_q[1]; 1 of 18314 endpoints miss

Routing passes: the 27 minimum-area markers of T6 are gone, as in the bank.
The hold misses are at the macros' write-mask pins, where the path from
``whole_write`` already runs through R cells only (``hold23862``, BUFx2, and
``_061237_``, INVx4 driving eight pins), so no swap can add delay; this
session's timer read the same pins about 11 ps better than sign-off.

The ECO stage therefore gains three things for T10: the swaps are checked in
a fresh session that applies them all before it reads (there, setup read
+5.2 ps and hold -3.3 ps after T9's swaps); delay buffers (BUFx2, R) go ahead
of each endpoint still short of hold where setup has room, with the macros'
pins brought to 15 ps in this timer's view; and the driver of each pin within
10 ps of its slew limit takes the next faster flavour.


T10
---

T10 takes T8's routed database through the ECO stage of commit ``3975f3a``
(the same stage as the bank's B14): the 300 swaps checked in a fresh
session, 473 delay buffers ahead of 409 macro pins (345 with one, 64 with
two), the two AND3x1 drivers of the eight pins over the slew limit moved from
R to L, and the same stubs. The ECO route began with 2,280 violations and
ended with none. The final stage again moved 12 stubs and took 39 off.

The sign-off command now passes every check but slack:

::

   SIGNOFF FAIL pbm_tally (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

   fail setup/func/SS: -0.002141 ns, adm_queue[2] to adm_repeat_q[1]; 1 of 18314 endpoints miss
   fail hold/func/FF: -0.000633 ns, g_macro[5].u_lane.whole_write to g_macro[5].u_sram.u_macro/wmask_in[23]; 7 of 18314 endpoints miss, by 0.003042 ns in all

.. list-table::
   :header-rows: 1

   * - figure
     - T9
     - T10
   * - setup at SS
     - -2.1 ps, 1 endpoint
     - -2.1 ps, 1 endpoint
   * - hold at FF
     - -14.3 ps, 8 endpoints
     - -0.6 ps, 7 endpoints (3.0 ps in all)
   * - pins over the slew limit
     - 8 (worst 333 ps)
     - none
   * - routing, drc, electrical
     - pass (stale pending rows aside)
     - pass
   * - verdict
     - FAIL: slack, electrical
     - FAIL: slack

The hold misses are the write-mask pins of macro 5 that the buffers brought
from -14.3 to -0.6 ps: each buffer gave sign-off about 14 ps, and the flow's
timer still reads these pins about 15 ps better than sign-off, so the
target of 15 ps in the flow's view was just short. The setup miss is the
input path from ``adm_queue[2]`` through ``place_in_buffer_14`` and seven
gates, timed against the port budget of 500 ps after the mean arrival at the
port registers (337.4 ps at sign-off). The flow times it against the same
budget with its own mean, and its setup pass swaps only within 5 ps, so it
left the path alone. The next round raises the macros' hold target to 25 ps
and the setup pass's margin to 10 ps. It was not run: it takes about two
hours to sign-off, and the top was being built on T10's views.

The three attempts at the tally's last picoseconds up to T10: the
threshold-voltage swaps read on SPEF (T9), the swaps checked in a fresh
session with hold buffers at the macros and faster slew drivers (T10), and
the margins above (run as T11 below).

T11
---

Reading the flow's timer on T10's own final SPEF changed the diagnosis of
T10's hold miss. At ``g_macro[5].u_sram.u_macro/wmask_in[23]`` it reads
-3.7 ps, 3.1 ps worse than sign-off's -0.6 ps, so the flow's timer is not
optimistic at the macros' pins once the ECO has run. What fell short is the
buffers' gain: the check session read the pin between -5 and +5 ps before
the ECO and gave it two buffers for 10 ps each, but the buffers also unload
``_061237_`` (an INVx4 that drove eight macro pins directly), whose delay
falls, so two buffers of 11.8 and 17.3 ps bought about 14 ps. The setup miss
is on a path that the setup pass never reached, since the flow read it more
than 5 ps inside its margin.

T11 takes T8's routed database through the ECO stage with the setup pass 15 ps
deep and the macros' pins brought to 25 ps in the flow's view (commit
``a5e3897`` onward): 463 swaps (``adm_repeat_q[1]`` among them, read at
+18.8 ps after them), a check session at +14.9 ps of setup and -3.3 ps of
hold, 882 delay buffers ahead of 409 macro pins (345 with two, 64 with three),
and two AND3x1 drivers over the slew limit taken to AND3x2.

Its detailed route stopped three times with ``DRT-1231``, each time in the
third pass after about 25 minutes, on the scan inputs of two registers just
west of macro 2 (``g_macro[2].u_lane.w_word_other[56]`` and
``g_macro[2].u_lane.h_word[58]``), where 137 of the buffers stand at that
macro's pins. Those nets had not been touched. The stage now routes again the
nets that the error names, read from the router's own output, and before its
first route takes up the wires of the 1,475 nets on the 1,283 cells beside a
moved or added cell; the two scan nets were not among them, so both stops
came again and each cost a restart of the route. After the second retry, the
router's third run in the session reached 954 markers in its fifth pass and
stayed there to the 64th, each pass taking no time, and the stage wrote that
route (``eco_drc_violations 954``). Its final stage was stopped. The two
scan nets are now named in ``eco/pbm_tally.nets``, which the stage routes
again before its first route, and T11's ECO stage was started again from the
routed database. That run made the same swaps and buffers, took up 1,475
neighbours' nets and the two named ones, and routed from 4,960 markers in its
first pass to none in its seventh, with no stop (``eco_route_retries 0``),
in about 45 minutes at eight threads. The final stage found 50 stubs beside a
marker, moved 15 and took 35 off.

The sign-off command's whole run on T11 (40 minutes at seven cores, with
``--record``):

::

   SIGNOFF FAIL pbm_tally (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

   fail pending/setup/func/SS: nothing fails under the pending row pbm_tally:slack:setup/func/SS: remove the row
   fail hold/func/FF: -0.001096 ns (at least 0), scan_in[1] to g_macro[7].u_lane.alt_drops[27]$_SDFF_PN0_/SI; 1 of 18314 endpoints miss, by 0.001096 ns in all
   fail hold/shift/FF: -0.001096 ns (at least 0), scan_in[1] to g_macro[7].u_lane.alt_drops[27]$_SDFF_PN0_/SI; 1 of 18314 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - T10
     - T11
   * - setup at SS
     - -2.1 ps, 1 endpoint
     - +7.0 ps
   * - hold at FF
     - -0.6 ps, 7 macro pins
     - -1.1 ps, 1 input path (``scan_in[1]``); the macro pins meet
   * - delay buffers
     - 473
     - 882
   * - spare outputs without a stub
     - 39
     - 35
   * - verdict
     - FAIL: slack
     - FAIL: slack

Both of T10's misses are met. The new miss is an input path from
``scan_in[1]`` to the scan input of ``g_macro[7].u_lane.alt_drops[27]``,
timed against the port's hold budget of 0 ps, that the swap analysis read
more than 15 ps clear of a miss before the stage's changes, so that it got
no buffer; what moved it by 16 ps in the stage was not found. The mutants,
bench (with the ``lanes_incast_read`` case), drc (46 of 230 windows),
routing and electrical checks pass.

The attempts at the tally's last picoseconds: swaps read on SPEF (T9); the
swaps checked in a fresh session, with hold buffers at the macros and faster
slew drivers (T10); the setup pass 15 ps deep and the macros' target at 25 ps
(T11, which met both of T10's misses and found a new one of 1.1 ps).

T12
---

Run T12 builds the tally from synthesis with the flow of commit ``73080ed``
at eight threads: placement, the tree (305.5 ps at SS with two root delay
buffers, where T7's read 300.6 ps), a route with no violation after 1 h 28
min, and the ECO stage with the clock and hold sessions of ``3bd93a2`` and
``8cfb734`` (run B16 describes them). The clock session read 315.4 ps of
routed insertion and took off one root delay buffer; the hold session, with
the swaps (442) and the two slew drivers made stronger (AND3x1 to AND3x2),
listed 410 macro pins and no register pin, for 884 delay buffers. The ECO
route ended with no violation and no stop; the final stage took off 35 of
50 spare stubs beside a marker and moved 15, as in T11.

The project's clock-tree check on the final database reads a mean insertion
of 293.6 ps at SS (277.8 to 331.5 ps, 8,786 registers; T11: 315.9 ps) and
53.7 ps of skew, within the partitions' 300 +- 15 ps.

The sign-off command's whole run (``make build/signoff/pbm_tally.done``,
four cores, ``--record``) fails slack only, on T11's input path again, whose
pending row it lists:

::

   SIGNOFF OPEN pbm_tally (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS  +5.5 ps  adm_queue[0] to adm_macro_q[3]
   fail hold/func/FF: -0.000262 ns (at least 0), scan_in[1] to g_macro[7].u_lane.alt_drops[27]$_SDFF_PN0_/SI; 1 of 18314 endpoints miss

The ECO stage's hold session, timed again on the same database and SPEF,
reads that path at +17.6 ps. Against sign-off's report on the final
database the data path is 21.5 ps faster (``place_in_buffer_138`` 22.6 to
12.6 ps and ``hold23407`` 30.3 to 18.6 ps, each with its output net), the
capture clock 9.2 ps later, and the port budget's reference register (the
register nearest the mean arrival, chosen when the constraints are read) 13
ps later. The nets between the port's buffers lie beside the delay buffers at
macro 7's pins, whose neighbours' wires the first round takes up and routes
again. So the first round's timing cannot see what its own route changes,
and the stage gets a second round (``ECO_ROUND=2``, commit ``fcdee29``):
it extracts the routed first round, times hold at FF, buffers register pins
under 2 ps to 5 ps and macro pins under 5 ps to 15 ps, and routes those nets
alone, keeping every other wire. Run T13 is T12 with that round.

T13
---

The second round on T12's ECO database timed the routed first round at
setup +13.1 ps at SS and hold -5.6 ps at FF, and listed 17 pins for 34
delay buffers: T12's input path at ``alt_drops[27]`` and 16 write-mask pins of
macro 5, which sign-off had read within their limits. Its first two routes
stopped with ``DRT-0206`` (a connectivity error after the first pass). The
second round had legalized the first round's delay buffers along with its
own, free to move them off their wires; with only its own legalized
(``897753b``) the second route stopped the same way. The spares' output
stubs are ordinary wires of nets with one pin after the first round, and
the round now holds them as special wiring around its route, as the first
round does (1,813 stubs, ``2df78b5``). The third
route ended with no violation after four passes (27, 18, 2 and 0 markers),
in about 45 minutes at eight threads, most of it in passes over the whole
partition. The final stage that make then ran read the first round's
database again, since its rule set the database's name for the rule's
``mkdir`` alone (fixed in ``46b67e1``); its
sign-off run read T12's path unchanged, at -0.3 ps, and was stopped.

The final stage run again on the second round's database (34 buffers in
the netlist; mean insertion 293.1 ps at SS in the project's clock-tree
check) and the sign-off command's run on it (``make
build/signoff/pbm_tally.done`` at twelve cores) met T12's input path, but its
slack check now fails at eight of macro 5's write-mask pins:

::

   OPEN  slack  34 of 36 items passed
   fail hold/func/FF: -0.003864 ns (at least 0), g_macro[5].u_lane.whole_write$_SDFF_PN1_/QN to g_macro[5].u_sram.u_macro/wmask_in[31]; 8 of 18314 endpoints miss, by 0.02576 ns in all

These pins were not on the round's list, which buffered 16 other write-mask
pins of macro 5 to 15 ps in its own view; ``wmask_in[31]`` hangs on
``place20695`` (BUFx10, 19 loads), and buffers ahead of some of a driver's
loads speed it up for the rest. That reading is from the report's path, not
from a run that tested it. The whole sign-off run had not ended at the stop;
these are the figures its slack check printed.
Commit ``46bc9bb`` makes the second round bring every macro pin under
15 ps to 15 ps, so that no load of a buffered driver is left near the limit;
it has not been run.

T14
---

T14 takes T12's first ECO round (its ``5_eco.odb``, kept: the commits after
``73080ed`` change the first round's code only in names, which give the same
files for round 1) through the second round of commit ``46bc9bb``, which
brings every macro pin under 15 ps of hold to 15 ps, then the final stage,
the views and the sign-off command, at eight threads. The round timed the
routed first round as T13's did (setup +13.1 ps at SS, hold -5.6 ps at FF)
and listed 89 pins for 106 delay buffers: T12's input path at
``alt_drops[27]`` and 88 write-mask pins of the eight macros (30 of macro 5,
24 of macro 4, 14 of macro 3, 12 of macro 6, two each of the rest). Its route
ended with no violation after six passes (119, 24, 21, 2, 2 and 0 markers);
the round took 41 minutes at eight threads; the final stage took off 35
spare stubs beside a marker and moved 15, as in T12.

The sign-off command's whole run (``make build/signoff/pbm_tally.done``,
four cores, ``--record``, about 75 minutes beside the top's stages), after
the pending rows of T12's and T13's hold misses were taken out, since the
first run's slack check failed only on them (nothing failed under them):

::

   SIGNOFF PASS pbm_tally: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS  +5.3 ps  adm_queue[0] to adm_macro_q[3] (input port)
   hold/func/FF   +2.4 ps  g_macro[6].u_lane.h_word[3] to g_macro[7].u_lane.h_word[39]

The worst hold is now a register-to-register path and not a macro pin or an
input port; the 106 buffers added 7.7 um2 of cell area (9,796.5 um2, against T12's 9,788.8). The
deck ran on 46 of the die's 230 windows with no judged marker, and the
mutants check passed with T9's two survivors, answered in
:doc:`mutants`. T14 is the tally of record.

.. figure:: img/pbm_tally_final.png

   The tally of run T14, routed and filled (``flow/openroad/picture.py`` on
   its final DEF).
