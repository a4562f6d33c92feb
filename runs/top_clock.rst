Top clock trunk and repair on global-route parasitics
======================================================

In run P4 the tree builder took the five partition clock pins as macro sinks
with the insertion delay of their views and gave the top's 2,673 registers
8 to 9 levels across the die. Flat timing then saw the top's registers at a
mean of 746.7 ps at SS (533 to 933 ps) against 512.6 to 538.9 ps in the
partitions, missed setup by 660 ps on 1,021 endpoints and hold by 289 ps on
977, and the sign-off command measured 212 ps of port-register skew. Hold
repair on global-route parasitics ran for over 45 minutes without ending,
since it met about 1,000 endpoints each short by up to 289 ps.

Structure
---------

``flow/openroad/top_cts.tcl`` builds the plan's structure and finds every
object by query:

- The top's clock sinks are split into groups of 60 um columns, north and
  south of the die's middle. Each group gets a tap buffer (BUFx8) beside its
  centroid, and each clock gate gets a tap of its own, so that its registers
  can be padded apart from the ungated ones around it.
- A binary trunk of BUFx12 cells runs along the middle of the north corridor
  from the ``clk`` pin at the north edge centre. Every root (the 20 taps, the
  4 clock gates of ``clk`` and the 5 partition clock pins) sits at the same
  depth, 5 stages below the root buffer.
- The tree builder builds a leaf tree under each tap and clock gate, and the
  ring clock's own tree (``-clk_nets``).
- Each root is padded with BUFx2 cells until its registers meet the latest
  root at the first pass. A partition counts as its pin's arrival plus its
  common insertion delay (300 ps at SS, with the same 5% late derate).
- The top's clock is routed on M4 to M7. On M2 and M3, where the global router
  first put it, the drop from the north corridor to a south tap took 282 ps on
  one wire where the tree stage's M5 estimate had about 30 ps, and the south
  groups' registers came 250 ps late.

The partitions' trees stay at 300 ps: the tally's own tree reaches about
265 ps and gets two BUFx2 ahead of its root (300.6 ps), the bank's about
216 ps and gets five (300.1 ps). A target of 265 ps would cut 35 ps from every
cross-boundary path's uncommon clock.

With 5% late and early derates, the uncommon part of a cross-boundary path's
clock costs about a tenth of its latency, since the launch is derated late and
the capture early. In P4 the top's registers sat at 747 ps and the partitions'
at 513 to 539 ps, with only the root buffer in common, so such a path lost
about 60 ps to OCV besides the 210 ps step itself. In D1 every register sits
at about 628 ps and the trunk down to the first split (the root buffer and
one stage, about 100 ps) is common, so the loss is about 53 ps and there is no
step. The 35 ps that a 265 ps partition target would remove is worth 3.5 ps
more.

Development run D1 (early views)
--------------------------------

The stage was developed on early views: the bank's from its globally routed
database and the tally's from its tree stage, written by a development script
with placement parasitics. Its figures are estimates. The real top was not
rebuilt on the partitions' final views in this run.

.. list-table::
   :header-rows: 1

   * - figure
     - P4 (tree builder)
     - D1 (trunk, early views)
   * - roots at SS, late
     - partitions' pins 190 ps, registers to 658 ps (tree stage)
     - 617.9 to 636.1 ps against a target of 627.9 ps (29 roots)
   * - trunk and padding
     - none
     - 60 trunk buffers, 258 BUFx2
   * - top setup after tree-stage repair
     - -428.6 ps after a global-route setup repair that was not kept
     - +113 ps (placement parasitics)
   * - global-route repair time, design / setup / hold
     - hold not ended after 45 min
     - 34 s / 483 s / 400 s
   * - top WNS and hold WNS after global-route repair
     - not run
     - -51.7 ps and +8.0 ps

The first balancing pass padded every root by an estimate of 14 ps a buffer,
and later passes let a root padded past the target raise it, so every root
chased the others: 454 buffers and a target that rose from 628 to 752 ps.
The target now stays at the first pass's latest root, and the count rounds
the shortfall by 19 ps a buffer, the step measured at SS.

On global-route parasitics the balance did not hold. With the routed leaf
trees the top's registers reached 652 to 804 ps (mean 699.7 ps) while the
partitions' registers sat at 640 to 657 ps (their pins plus 315 ps): the
largest groups, ``south_5`` with 375 sinks and ``south_4`` with 299, came out
170 and 100 ps later than at the tree stage. Padding the roots again at the global-route stage was tried and taken out:
buffers added with the database's own calls after the global-route
parasitics were estimated left the resizer's parasitics inconsistent
(``EST-0104``) for the repair that follows, even after a second whole route.
Groups of 30 um instead of 60 um were tried on the same early views and did
not help: 112 trunk buffers, 511 padding buffers and a target of 651.8 ps at
the tree stage, then 660 to 904 ps (mean 715.2 ps) at global routing against
648 to 684 ps in the partitions. The next change is to pad at the
global-route stage with the resizer's own buffer insertion.

Hold repair on global-route parasitics now ends in under ten minutes, since
the top's registers and the partitions' see one insertion delay; the cause of
the 45 minutes was the 210 ps step between them, not the views or the crossing
exceptions.

Drops through the channels (run D2)
-----------------------------------

The clock path of the latest register at global routing in D1's stage,
reported by the new global-route stage before it pads
(``reports/grt_clock_latest.rpt``), put the lateness on one net:

::

     1   54.9   25.8   31.7  330.6 ^ clkbuf_trunk_38/Y (BUFx12_ASAP7_75t_L)
     1    0.7   23.5  187.8  518.4 ^ clkbuf_balance_210/Y (BUFx2_ASAP7_75t_L)

The trunk leaf ``clkbuf_trunk_38`` sits in the north corridor above the tally
and drives the padding chain of ``south_5``, 110 um below it. Its global route
ran 95 um east on M4 to the channel at the tally's east end, down the channel
on M5 and 95 um back along the south corridor on M4 and M6: about 300 um of
wire where the tree stage's estimate had the straight 110 um, so 188 ps of
wire delay. Every group south of a partition has such a drop, and the longer
the way to a channel, the later the group.

The tree stage now drops to each root south of the partitions through a
BUFx12 in the channel nearest to it, halfway down (9 drops). The detour is
then part of the placed tree, the tree stage's estimate follows the route, and
each half of it is buffered. The global-route stage then measures every root
on global-route parasitics and pads the early ones with the resizer's own
buffer insertion (``insert_delay_resizer``), which keeps its parasitics
consistent for the repair that follows, unlike the database calls that stopped
D1's attempt with ``EST-0104``. The resizer's insertion places each buffer
through the detailed placer, which crashes (signal 8 in
``dpl::Opendp::pointOffMacro``) unless it has run in the session, so the
stage legalizes once before routing. The ring clock's gates, which the first
version took for roots of ``clk``, are left out: a gate counts as a root only
where its clock pin sits on a trunk or padding net.

D2 is a development run on views of the partitions' routed databases (bank
B12, tally T8) from D1's placement, through the tree and global-route stages
at three threads. Its figures are estimates of global-route parasitics.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - D1 (no drops)
     - D2 (channel drops)
   * - roots at the tree stage
     - 617.9 to 636.1 ps, target 627.9 ps
     - 618 to 637 ps, target 628.7 ps
   * - roots at global routing, before padding
     - 639.9 to 798.1 ps (``south_5``)
     - 644.2 to 682.6 ps
   * - roots after padding at global routing
     - not padded
     - 678.3 to 697.1 ps (32 BUFx2)
   * - global-route repair, design / setup / hold
     - 34 / 483 / 400 s
     - 21 / 103 / 52 s
   * - setup WNS and hold WNS after repair
     - -51.7 and +8.0 ps
     - -30.8 and +8.0 ps

First top on the final views (run P5)
-------------------------------------

P5 builds the top with ``make`` on the views of runs B13 and T9, through
detailed routing, on the flow of commit ``a3652c0``. At the tree stage the
roots met at 628.8 ps (9 channel drops, 60 trunk and 237 padding buffers);
on global-route parasitics they came to 681.2 to 700.0 ps after 38 more
padding buffers, and the repair steps took 22, 84 and 34 s. Global-route
repair ended at -71.6 ps on one endpoint (``u_bank0/scan_in[0]``, a
325 um net from a channel buffer to the bank's east edge) and +8.0 ps of
hold. Detailed routing ended with no violation.

The routed top, timed on the ECO stage's SPEF before any ECO:

::

   u_reorder1.u_rsp_out.out_data[3]$_SDFFE_PN0P_/D ...  -38.38 (VIOLATED)   setup, SS
   u_ingress.grant_bank[0]$_SDFF_PN0_/D ...               -18.01 (VIOLATED)   hold, FF
   _15765_/A                             320.00 1489.73 -1169.73 (VIOLATED)   slew, SS
   place6174/Y                           320.00  428.68  -108.68 (VIOLATED)

``_15765_/A`` is the one inverter on the ``test_mode`` net, which runs from
its pin across the die. Design repair skipped it because the constraints hold
``test_mode`` by case analysis, and sign-off judges slew in both modes. The
placement stage now frees ``test_mode`` with ``scan_en`` for design repair,
and the global-route stage repairs slew and capacitance with 20% in hand,
setup to 40 ps and hold to 20 ps. P5's ECO stage stopped in its swap check
(a crash in the timer's path search after the swaps, ``sta::Path::vertex``);
the check now copies each path's pin and slack before it reads anything else.
P5 has no sign-off run.

Second top on the final views (run P6)
--------------------------------------

P6 builds the top with ``make`` on the views of runs B14 and T10, with the
placement and global-route changes that P5 asked for. The roots met at
675.9 ps on global-route parasitics after 43 padding buffers (671.6 to
690.9 ps). Global-route repair ended at +18.4 ps of setup (it could not reach
the 40 ps asked) and +20.0 ps of hold, but hold repair to 20 ps found 1,650
endpoints short, most of them shift paths into scan inputs, and added 1,703
buffers in 613 s (P5: 87). Detailed routing then started from 6,028
violations (P5: about 2,300) and ended with none.

The routed top, timed on the ECO stage's SPEF before any ECO:

::

   setup ss -34.6 ps   scan_out[0] (output, port budget 10 ps in func)
   hold ff  -22.8 ps   u_reorder0.u_rsp_out.out_data[10]$_SDFFE_PN0P_/D
   _28218_/A                             320.00  501.97 -181.97 (VIOLATED)
   place6376/Y                           320.00  407.01  -87.01 (VIOLATED)

The test_mode net is no longer among the slew misses, but about 30 of
placement's port and repair buffers (``place*``, BUFx2) drive nets that come
out of routing between 320 and 410 ps of slew where global-route repair, with
20% in hand, had met them. Hold on the registers' data pins again came out
about 40 ps below global routing's 20 ps. The top therefore needs its slew and
hold repaired on routed parasitics, as the reference document's post-route
repair does, and its ECO stage so far only swaps flavours, buffers hold
endpoints and speeds up drivers near the limit.

P6's ECO stage first stopped on a port in the slew list (``scan_out[10]``,
which the stage now takes to the cell that drives its net), and then, after
214 swaps, 57 faster slew drivers, 203 hold buffers, 65 dead drivers removed
and 882 spare stubs, its detailed route stopped ten minutes in:

::

   [ERROR DRT-1231] Pin u_reorder0.slot_word\[9\]\[15\]$_SDFFCE_PN0P_/SE does not have access point

That pin's net was not touched by the stage. The next step is the one the
tool notes give for this stop: delete the wires of the nets named by the
error as well and route again, in a loop in the stage. P6 has no final
database, so the top has no sign-off run on the final views, and flat timing,
port-register skew and clock slew were not measured on it.

Third top, with the partitions' pins held to the slew limit (run P7)
---------------------------------------------------------------------

P6's routed top read 843.7 ps of slew at ``u_tally/freed_valid[0]``, behind
281 ps of wire from ``place6352`` (BUFx4f, 82.8 ps at its own pin), and
1.49 ns at ``u_bank3/rcl_tag[2]``: the partitions' views carry no slew limit
on their pins, so design repair never judged the far end of a net into a
partition. The placement and global-route stages now set the cell library's
320 ps on every pin of the design before repair, and the ECO stage takes the
driver of a pin over the limit to a stronger cell of its family (and a pin
near it to a faster flavour), legalizes every cell that it adds or resizes
with a free site either side, and routes again the nets that the router names
when it stops with ``DRT-1231``.

P7 tried these on P6's spare-stage database (views of B14 and T10), in a
build of its own at seven threads, from placement to GDS:

::

   place:  300 slew violations, 704 buffers in 300 nets (P6: none seen at the partitions' pins)
   grt:    roots at 675.9 ps after 45 padding buffers; repair 50 / 292 / 670 s;
           setup +3.6 ps and hold +20.0 ps on global-route parasitics
   route:  6,343 violations in the first pass, none at the end
   eco:    18 swaps; check session setup +16.4 ps, hold -4.7 ps (1 pin);
           24 pins near or over the slew limit, 9 drivers resized, 1 faster flavour;
           1 hold buffer, 63 dead drivers removed, 882 spare stubs;
           route ended at 8 markers, each a spare NAND2's stub against its own tie net
   final:  10 stubs beside a marker, 4 moved and 6 taken off

The ECO route spent about an hour in its stubborn-tile passes on the eight
stub markers, which the final stage then cleared by moving or taking off the
stubs. Six of the slew list's pins stayed, ``rcl_tag[2]`` and ``rcl_tag[3]``
of ``u_bank1`` to ``u_bank3`` at 597 ps to 1.40 ns: one TIELO drove those
bits of all four banks across the die, and a tie cell has no stronger twin.
Sign-off's electrical check passes on P7 all the same, since it judges no
slew at a pin whose view has no limit.
The placement stage now gives each partition pin tied to a constant a tie
cell of its own at the pin (8 ties on P7's database), which P7 itself does
not have.

The sign-off command's whole run on P7 (``--out`` of its own, five cores,
1 h 51 min, no ``--record``) fails nothing but bookkeeping:

::

   SIGNOFF FAIL pbm (not signed off): 21 passed; failed: crossings, routing, drc, slack, clocks, electrical, record; open: levels

   fail pending/setup/*: nothing fails under the pending row pbm:slack:setup/*: remove the row
   fail pending/rule/M1.A.1: nothing fails under the pending row pbm:drc:rule/M1.A.1: remove the row
   fail pbm_bank: no run of its own has judged this GDS
   fail cell_area_um2: 3275.9, recorded as 2960.2 (within 59.2)

Each of crossings, routing, drc, slack, clocks and electrical fails only on
P4's pending rows that nothing fails under any more (setup, hold, output
hold, slew, capacitance, port skew, clock slew, M1 minimum area, the deck's
M1.A.1, the unlisted crossing); record compares P7's figures with P4's
recorded ones; levels stays open since P7's build holds no run of the
partitions' own. Setup at SS is +14.1 ps and hold at FF +5.4 ps at the top,
the deck ran on 171 of 854 windows with no judged marker, and bench, mutants,
gatesim, equiv, rtl, lvs, ir and power pass. The top's ir check passes, so
its 'tool:' row is dropped, as are the other rows above. The project's
clock-tree check, corrected to count the partitions' clock pins apart, reads
the top's 2,667 registers at a mean of 612.1 ps (559.7 to 630.2 ps) at SS,
and the partitions' registers at 605.5 ps (``u_bank3``) to 648.9 ps
(``u_bank1``), pin arrival plus the partition's own mean: three partitions
lie more than 20 ps from the top's registers, since the routed trunk spreads
their pins over 43.4 ps (293.7 to 337.1 ps) where global routing had met
them within 19.3 ps.

Flat timing (``scripts/flat_timing.tcl`` on the flow's netlists and SPEF of
P7, B14 and T10) finds, at SS, setup -3.8 ps at one input register of
``u_bank3`` (``u_registers.access_addr[0]``), the earliest-clocked partition,
and +16.6 ps at the top's own worst endpoint; at FF in both modes hold misses
only at the tally's six write-mask pins of T10 (-0.6 ps), the top's own
paths at +5.4 ps. It also reads the three late partitions' registers 21.2 to
34.1 ps after the top's, and the top's own arrivals spread 70.6 ps against
the bank's 65.5 ps.

P7 is a trial, not the top of record: it was built on the views of B14 and
T10, not on those of B15 and T11, and at seven threads. The top of record is
rebuilt by ``make`` on the final views (P8).

.. figure:: img/pbm_top_p7.png

   The trial top of run P7, routed and filled, with the abstracts of B14 and
   T10 (``flow/openroad/picture.py`` on its final DEF).

Trial P8 on B16 and T12
-----------------------

Trial P8 builds the top with the flow of commit ``73080ed`` on the views of
B16 and T12, at eight threads: floorplan, scan, placement with the 8
partition tie cells split (``place_partition_ties``), the trunk (628.3 ps at
SS, 60 trunk and 235 padding buffers), global routing with its padding
(target 675.4 ps, 40 buffers) and repair (hold repair 690 s), and a detailed
route with no violation, in about 1 h 30 min. The ECO stage's new clock
session timed the roots on the routed wires at 595.1 ps (``clkbuf_tap_south_9``)
to 675.9 ps (``u_bank1``), with the partitions at 627.0 (``u_bank3``) to
675.9 ps, counting each partition as its pin plus 1.05 x 300 ps, and chose 53
BUFx2 pads (1 to 4 a root); the stage inserted them with 68 swaps and 57
dead drivers removed, and its route had come down to 5 markers in its
sixteenth stubborn-tile pass when the run was stopped, so that the tally's
second ECO round had the cores. P8 has no ECO database, GDS or sign-off run.

The partitions' model in that session was wrong for these partitions: their
own runs measure their insertion with the derates already (B16's bank 286.9
ps at SS from its pin, without the port's driving cell, where the model said
315 ps). Commit ``af1efef`` has the abstract stage write the measured figure
beside the views and the balancing read it.

P9: the top on B17 and T14
--------------------------

Run P9 builds the top with ``make build/pbm/final.gds`` on the views of B17
and T14, at eight threads, from its floorplan (the views' content stamp had
changed). A first attempt was stopped by accident in its global-route stage
and run again from the tree stage's database.

::

   place:  303 slew violations, 707 buffers in 303 nets; 218 input and 65 output port buffers; 8 partition ties
   cts:    600.3 ps at SS with 60 trunk and 200 balance buffers; 9 channel drops
   grt:    padding target 635.9 ps (34 buffers); repair 69 / 425 / 803 s;
           setup -6.65 ps and hold +20.0 ps on global-route parasitics (1,745 hold buffers)
   route:  7,872 violations in the first pass, 954, then none after four passes (about 1 h)
   eco:    roots at 576.6 to 656.6 ps at SS on the routed wires, 57 pads; 37 swaps,
           5 slew swaps and 2 resized drivers; check session setup -17.8 ps, hold +5.4 ps;
           no hold pin; 61 dead drivers; 882 spare stubs; route 1,225, 230, 208, 6, 0 markers

The first round's check session read 24 endpoints within 15 ps of a setup
miss after its swaps, six of them short: the walker's reclaim credit
counters (``u_walker.g_rcl_credit[*].u_credit.count``), worst -17.8 ps at
``g_rcl_credit[2].count[2]``. The path starts at ``g_rcl_credit[3].count[1]``,
which the placer put in the north corridor (x 239 um, y 116 um), while the
rest of the walker sits in the south corridor and in the channel between
``u_bank1`` and ``u_tally``; the path crosses the partitions' row twice
(``place6300``, a BUFx6f, drives 44.4 fF to ``_17596_`` at y 10 um, 175.6 ps
with the wire), 798 ps of data path in all. Its launch hangs under tap
``north_3`` and its capture under ``south_3``, which part after the trunk's
sixth buffer (276 ps), so the late and early derates fall on 391 ps of
launch clock and 327 ps of capture clock that the two do not share. No swap of a flavour mends this, since the path's cells
are SLVT already.

The ECO stage's second round (commit ``2139f86``) now gives such endpoints
useful skew (An Efficient Timing Closure Methodology in ASIC ECO Step,
section 3.2.1): on the routed first round it puts one or more BUFx2 at the
clock pin of an endpoint register short of setup, when the register's own
launches keep 20 ps of setup for each buffer and its data pins 10 ps of hold
for each. On P9's routed database before the first round it chose seven
registers (the two worst credit counters and five configuration response
registers, 10 buffers) and left two credit counters whose own launches miss,
which is the cause that stays: the walker's placement across the partitions'
row. Keeping the walker in one corridor is the fix at the cause; it is not
made.

The second round's timing session first stopped on its own SPEF
(``STA-1670``): the first round had named the pads of ``u_mgmt``'s two clock
gates after the roots' escaped names, backslashes included. Commit
``f332463`` drops the escapes from pad names; P9's first-round database had
its eight pads and their nets renamed by a one-off script to those names
(the first round was not run again), and the round ran on it:

::

   eco2:   setup -17.3 ps, hold +5.0 ps on the routed first round; no hold pin;
           useful skew at 4 registers (6 buffers): g_rcl_credit[2].count[2] and [3]
           (2 each), g_rcl_credit[0].count[2] and [3] (1 each); g_rcl_credit[3].count[3]
           (-1.8 ps) and [2] (-0.9 ps) left, their own launches at -14.0 and -15.2 ps;
           route 112, 101, 101, 0 markers (about 45 minutes)
   final:  7 stubs beside a marker, 2 moved and 5 taken off

The sign-off command's whole run on P9 (``signoff run signoff/pbm.toml
--record -j 8``, the command of ``make build/signoff/pbm.done``, 1 h 22 min):

::

   SIGNOFF FAIL pbm (not signed off): 26 passed; failed: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The deck ran on 171 of the die's 854 windows with no judged marker, and the
levels check passes, since both partitions' own runs judged their streams.
In detail:

::

   PASS  design, equiv, crossings (7 of 7), electrical (13 of 13), parasitics, corners, bench (16 of 16), placement, grid, structure, size, lock
   FAIL  slack  29 of 30 items passed
         fail setup/func/SS: -0.001768 ns, u_walker.g_rcl_credit[3].u_credit.count[1]/QN to
              u_walker.g_rcl_credit[3].u_credit.count[3]/D; 2 of 6848 endpoints miss, by 0.00267 ns in all

Two more checks failed in the same run:

::

   FAIL  clocks  14 of 16 items passed
         fail slew/func/TT: 80.455 ps (at most 60), u_mgmt.u_in_slice.spare_data[31]$_SDFFE_PN0P_/CLK; 1 of 3090 pins over
   FAIL  ir      0 of 2 items passed
         fail drop/VDD: 1.7141 % (at most 1.5), 12 mV at u_bank1 (151.902, 65.193)
         fail drop/VSS: 1.7461 % (at most 1.5), 12.2 mV at u_bank3 (561.888, 64.809)

The slow clock pin hangs on the ring clock's leaf net
``clknet_1_0__leaf_mgmt_clk_regs``, whose BUFx12 stands in the north corridor
(40, 113 um) and whose ten registers lie in the ring-node region at x 9 to
14 um, y 71 to 108 um. The ir check feeds the top at its M7 straps, and its
worst nodes lie at the middle of a bank; P7's run of the command read 0.59%.
Where the current enters is read in P10 below. Both misses are new in P9 and
have rows in ``signoff/pending``.

The useful skew mended the four counters that it buffered; the two that it
left miss at sign-off by what its session read (-1.8 ps). The path launches
and captures in ``g_rcl_credit[3]`` itself under one tap, through the
walker's logic in the south corridor. Hold meets at FF in both modes (+5.8
ps, a spare flop pair), and the crossings check, with the merged Gray
pointer bit listed, passes. The row ``pbm:slack:setup/func/SS`` in
``signoff/pending`` holds the miss.

Flat timing (``scripts/flat_timing.tcl`` on the sign-off runs' netlists and
SPEF of P9, B17 and T14) meets hold at FF in both modes (top +3.3 ps, banks
+4.9 ps, tally +2.4 ps) and at SS reads the walker's -1.8 ps and -17.0 ps at
``u_bank0/u_tx0.slot[1][16]`` (SI) in func mode, on the path from
``scan_in[1]`` across the die into ``u_bank0``'s chain, which func mode
times from a 10 ps budget and the top's sign-off, with the bank's abstract,
reads clear. Its clock figures at SS: the top's 2,667 registers at a mean of
616.6 ps (572.2 to 653.3 ps), the partitions' at 634.1 (``u_tally``) to
647.6 ps (``u_bank1``), three of them more than 20 ps after the top's; the
top's own arrivals spread 81.0 ps against the bank's 65.6 ps.

.. figure:: img/pbm_final.png

   The top of run P9, routed and filled, with the abstracts of B17 and T14
   (``flow/openroad/picture.py`` on its final DEF).


P10: the third ECO round
------------------------

Run P10 adds a third round to the top's ECO stage (commit ``00b988f``, with
the hold fix of ``f38d52c``) on P9's second-round database, at eight threads.
Its session read two setup misses at SS and one clock pin over the slew
limit, and made three kinds of change:

* The capture registers ``g_rcl_credit[3].count[3]`` and ``count[2]`` go
  from SDFHx1 in LVT to SLVT (An Efficient Timing Closure Methodology in ASIC
  ECO Step, section 3.2.2), which took them from -1.8 to +2.4 ps and from
  -0.9 to +4.4 ps. Swapping only the launch register gained 1.7 ps, so both
  ends are swapped.
* The clock pin of ``spare_data[31]``, at 83.8 ps of slew at SS (80.5 ps at
  TT) on the branch net ``clknet_1_0__leaf_mgmt_clk_regs``, whose BUFx12
  drives eight leaf BUFx8 and this one register, moves to the leaf net
  ``clknet_leaf_14_mgmt_clk_regs``, 7.0 um away. It then sees the clock
  58.8 ps later at SS. Every other clock pin of the top stays at or under
  32 ps at TT (41.5 ps at SS).
* The later clock costs hold at the moved register's data pins. A first
  attempt (P10a) guarded them with 25 ps only and read -8.0 ps of hold at FF
  in ``func`` and ``shift`` at sign-off, from ``mgmt_in_data[31]`` to
  ``spare_data[31]/D``. The round now shifts each such pin by the clock's
  arrival at the new leaf buffer's output plus 5 ps, and puts BUFx2 delay
  buffers on a data pin whose hold less that shift is under 10 ps: four on
  D (29.8 to -28.9 ps before the buffers) and four on SI (34.6 to -24.2 ps),
  with 840 ps of setup left at D.

::

   eco3:   2 setup misses at SS, 2 register swaps (LVT to SLVT), 1 clock pin moved,
           8 hold buffers; route 163, 90, 88, 3, 3, 0 markers (about 40 minutes)
   final:  7 stubs beside a marker, 2 moved and 5 taken off

On P10a the B0 top's sign-off run read the clocks check passing on all 16
items, with the hold miss above. P10 itself reached its GDS, but its sign-off
run was stopped with the machine before it ended, and its databases were
lost, so P10 has no verdict. The top's figures of record come from the
release build below, which runs every level from an empty build folder.

The ir check of the sign-off command (version 1.6d) was read again on P9's
``ir`` folder. It puts each partition's current into one column of nodes
under the partition's centre: the tally's 17 M6 straps carry 6.665 mA each
at x 311.616 um, and ``u_bank1``'s carry 6.2 mA each at x 151.902 um (3.54
mA to the west and 2.68 mA to the east), 2.3 um from the nearest VDD M7
strap. No grid carries a partition's current that way, so the rows
``pbm:ir:drop/VDD`` and ``pbm:ir:drop/VSS`` in ``signoff/pending`` keep
their 'tool:' reasons, and ``scripts/ir_spread.py``, with each partition's
power spread over its own M6 supply pins, stands in (0.40% on VDD and 0.41%
on VSS on P9).

What is not checked
-------------------

The port-register skew, clock slew at TT, the spread of the top's own
arrivals and flat timing were not measured on D1, since it has no routed
partitions under it. They come from the top's next whole run on the
partitions' final views.


What the ECO stage's balance misses (P12)
-----------------------------------------

On P12 the ECO stage's balance holds in its own measure: the late arrival
at the top's registers and at each partition's pin plus the partition's
insertion from its ``.clock`` file agree within -5.7 to +9.5 ps. The
project's clock check (``make clock-trees``) measures midway between the
early and late arrival, as the port budgets do, and counts the partition's
insertion from its own run's clock check, with the driving cell of its
constraints. The two measures were read on P12's final database and SPEF at
SS in one session (``::clock_arrival::latencies`` for midway,
``arrival_max_rise`` for late):

.. list-table::
   :header-rows: 1

   * - point
     - midway (ps)
     - late (ps)
   * - the top's 2,667 registers (mean)
     - 616.6
     - 655.5
   * - ``u_bank0/clk``
     - 348.6
     - 369.3
   * - ``u_bank1/clk``
     - 357.4
     - 378.8
   * - ``u_bank2/clk``
     - 346.4
     - 367.1
   * - ``u_bank3/clk``
     - 350.2
     - 371.4
   * - ``u_tally/clk``
     - 344.1
     - 364.4

For ``u_bank0`` the stage's measure gives 369.3 + 286.2 = 655.5 ps, equal to
the top's 655.5 ps, and the check's gives 348.6 + 293.1 = 641.7 ps against
616.6 ps, 25.1 ps apart. Two terms make the difference:

* The late derate of 5% lengthens the top's 617 ps to its registers by
  38.9 ps but the path to a partition's pin by only 20.7 ps, while the
  partition's 286 ps inside gets none in the ``.clock`` figure, which is a
  midway measure. That is 18.2 ps.
* The ``.clock`` figure is taken from an ideal edge at the partition's clock
  port (the abstract stage drops the driving cell), and the check's from the
  partition's own constraints with a BUFx4 driving it. That is 6.9 ps
  (286.2 against 293.1 ps).

The next attempt at ``top_clock_match`` therefore compares midway arrivals
in the tree, global-route and ECO stages, and counts each partition's
insertion as it sees the clock at the top. It was not run in this build.
