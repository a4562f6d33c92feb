Bank closure
============

Run B9 takes the bank through the flow of this session: two scan chains of
about 800 flops, every input port buffered at placement, and the chain ends
buffered by the scan stage. The sign-off command's whole run
(``signoff run signoff/pbm_bank.toml --record``) passed 25 checks, among them
design, equivalence, LVS, electrical, crossings, clocks, IR, power, bench,
coverage, gate simulation and mutants, and failed three:

::

   FAIL  slack    fail hold/func/FF: -0.00152 ns (at least 0), tx1_tag[0] to u_tx1.arrival[0]$_SDFF_PN0_/D;
                  1 of 4461 endpoints miss, by 0.00152 ns in all
   FAIL  routing  fail pending/rules/Min_Area/M1: nothing fails under the pending row
                  pbm_bank:routing:rules/Min_Area/M1: remove the row
   FAIL  drc      fail pending/rule/M1.A.1: nothing fails under the pending row
                  pbm_bank:drc:rule/M1.A.1: remove the row
   SIGNOFF FAIL pbm_bank (not signed off): 25 passed; failed: routing, drc, slack

The routing and DRC items fail only because the bank no longer has the two
M1 minimum-area markers of B8, so their pending rows were removed. The hold
miss is on one input: the capture register sees the clock 35 ps after the
register that the port budget counts from, and global-route hold repair's
8 ps margin left 1.5 ps short on the extracted wires.

.. list-table::
   :header-rows: 1

   * - figure
     - B8
     - B9
   * - setup WNS at SS
     - +5.8 ps
     - +9.2 ps
   * - hold WNS at FF
     - +5.9 ps
     - -1.5 ps (one endpoint)
   * - M1 minimum-area markers, routing and deck
     - 2 and 2
     - 0 and 0
   * - utilization (sign-off)
     - 50.5%
     - 50.3%
   * - static IR drop
     - 0.59%
     - 0.59% (4.2 mV)
   * - port-register skew, clock skew
     - not recorded
     - 13.8 ps, 36.4 ps
   * - B0 arbiter slack at SS, routed and extracted
     - 351 ps at placement
     - 330.8 ps (``make check-b0-slack-pbm_bank``)
   * - scan chains, longest
     - 4, 419 flops
     - 2, 837 flops, shift simulation passes
   * - spares
     - 3.8%
     - 3.90%, every tiled square served, arbiter group 0.8 um away

The ECO stage now swaps threshold-voltage flavours on the last misses
(``flow/openroad/eco_vt.tcl``). Run B10 applies it to B9's routed database.

Run B10 applied the swaps to B9's routed database (86 cells, none on the
failing path) and its sign-off run, stopped after the timing checks, read the
same miss: -1.507 ps at FF from ``tx1_tag[0]`` to ``u_tx1.arrival[0]``. The
stage's own extraction, made before fill, had read that path more than 8 ps
over, so the hold margin of the swaps is now 15 ps, and the analysis reads
every endpoint within it (1,338 at FF) rather than the worst 200. Run B11
applies it: 444 swaps, ``place_in_buffer_157`` on the failing path among
them, which the stage's extraction then reads at +14.6 ps.

B11's sign-off run, stopped after the timing checks, met hold everywhere but
missed setup at SS by 0.9 ps on ``issue_index[3]`` to ``forward_entry[1]``:
the swaps had slowed cells whose setup slack the stage's extraction read
85 ps better than sign-off did. The swaps for hold now keep 100 ps of setup
on every cell they slow; run B12 applies that.

B12's sign-off run, stopped after the timing checks, read the same as B11:
hold met everywhere, setup at SS 0.9 ps short on ``issue_index[3]`` to
``forward_entry[1]``. Two cells on that path, ``_07468_`` (INVx1) and
``place1612`` (BUFx5), were slowed from L to R for a hold path that shares
them, and the stage's extraction still read more than 100 ps of setup
through both. The extraction is made before fill, which the sign-off
parasitics include, so the next attempt is to place fill in the analysis
session too (it writes no database, so the fill there does not reach the
layout) and time the swaps on parasitics that match sign-off's.

.. list-table::
   :header-rows: 1

   * - run
     - hold at FF
     - setup at SS
     - swaps
   * - B9
     - -1.5 ps (``tx1_tag[0]``)
     - +9.2 ps
     - none
   * - B10
     - -1.5 ps
     - not read
     - 86 (8 ps margin, worst 200 endpoints)
   * - B11
     - met
     - -0.9 ps (``issue_index[3]``)
     - 444 (15 ps margin, every endpoint, 40 ps setup kept)
   * - B12
     - met
     - -0.9 ps
     - 444 (100 ps setup kept)

B13: the swaps read on SPEF
---------------------------

The swap analysis read the extraction as the timer annotated it straight from
``extract_parasitics``. On B12's final database that reading put the path
``issue_index[3]`` to ``forward_entry[1]`` at +177.0 ps of setup, while the
same extraction written as SPEF and read back, and the sign-off command, put
it at -0.9 ps. Fill and via resistance play no part: with and without the
kit's cut resistances the SPEF gives -0.90 ps. So the analysis slowed cells it
took for 100 ps clear of setup. It now writes the extraction as SPEF and reads
it back before it picks a swap, and a cell slowed for hold keeps 30 ps of
setup.

Run B13 takes B9's routed database through the ECO stage of that analysis,
which also removes the cells that drive nothing and draws the spare output
stubs (``runs/m1_min_area.rst``), and through the final stage. The sign-off
command passes every check:

::

   SIGNOFF PASS pbm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - B9
     - B12
     - B13
   * - swaps (hold, setup)
     - none
     - 444
     - 178 and 0
   * - setup at SS
     - +9.2 ps
     - -0.9 ps
     - +9.0 ps
   * - hold at FF
     - -1.5 ps
     - met
     - +0.4 ps
   * - cells that drive nothing, removed
     - in the final stage
     - in the final stage
     - 3, in the ECO stage
   * - spare output stubs
     - none
     - none
     - 273, one taken off by the final stage's check
   * - verdict
     - FAIL (hold)
     - not run whole
     - PASS

Two weaknesses remain. The analysis still prints a setup figure after its
swaps (``eco_vt_setup_wns_ps``) that is wrong: -929.6 ps in B13, where a fresh
session that reads the same SPEF and applies the same 178 swaps reads +9.6 ps,
as sign-off does (+9.0 ps). The tally's analysis showed the same after its
swaps (-1130.7 ps, and 1.6 ns of slew at the macros' pins, against +5.2 ps in
a fresh session), also without the extraction in the session: the timer goes
wrong when cells are swapped between its queries. The stage now checks the
swaps in a session of its own, which applies them all before it reads
anything. And one spare output, ``spare_9_NAND2x1/Y``, has no stub,
since the final stage's check found a corner-spacing marker beside it and no
other point keeps the spacing, so the spare check counts one spare pin
without a VIA12.

B13's ECO and final stages ran on the flow of commit ``26881df``. The final
stage then changed to run its stub check in strips (commit ``a3652c0``
onward), and the bank's final stage was run again on that flow. Its DEF,
netlist, LEF and Liberty views are byte for byte B13's and its SPEF differs
only in the date line; the GDS, streamed from the same DEF, differs in 666
bytes, which were not inspected one by one.

B14: the ECO stage with hold buffers
------------------------------------

Run B14 takes B9's routed database through the ECO stage as it now stands,
on the flow of commit ``3975f3a``: the swaps are checked in a fresh session,
the macros' pins are brought to 15 ps of hold in the flow's view with delay
buffers where setup has room, and the drivers of pins near their slew limit
take a faster flavour. The stage added 68 BUFx2 ahead of 67 macro pins, found
no pin near its slew limit outside the macros, and routed with no violation.
The sign-off command passes every check again:

::

   SIGNOFF PASS pbm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +8.9 ps and hold at FF +0.5 ps (B13: +9.0 and +0.4 ps), so
the buffers bought no hold where sign-off measures the worst path, which is
not at a macro pin. The one spare output without a stub
(``spare_9_NAND2x1/Y``) stays, as in B13.

B15: the ECO stage of the tally's third round
---------------------------------------------

Run B15 takes B9's routed database through the ECO stage of commit
``a5e3897``, whose changes came from the tally (``runs/tally_layout.rst``,
T11): the setup pass of the swap analysis looks 15 ps deep instead of 5, the
macros' pins are brought to 25 ps of hold in the flow's view instead of 15,
the drivers of pins over the slew limit take a stronger cell of their family,
and each cell that the stage adds or resizes keeps a free site on both sides
when it is legalized. In the bank this gave 179 swaps (B14: 178), 476 delay
buffers ahead of 408 pins (B14: 68), no pin near its slew limit, and a route
that ended with no violation after 13 passes. The final stage again took off
the stub of ``spare_9_NAND2x1/Y``.

::

   SIGNOFF PASS pbm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS  +20.0 ps  g_macro[7].u_sram.u_macro to writeback_parity
   hold/func/FF    +0.4 ps  tx1_tag[0] to u_tx1.arrival[0] (input port, budget 0 ps)

The run took 57 minutes at four cores and ran the testbench with its
``lanes_incast_read`` case (the mutants check passed, 2 of 2 items). Setup
gained 11.1 ps over B14 from the deeper setup pass; hold stays at an input
port's budget and not at a macro pin, so the 408 more buffers gave sign-off's
worst hold path nothing, and cost 29.8 um2 of cell area (1,408.8 um2). The
route retry for DRT-1231 (commit ``7003661``) came after B15 and changes
nothing in a route that does not stop.

B16: the whole flow again, with the ECO stage's clock and hold sessions
---------------------------------------------------------------------------

Run B16 builds the bank from synthesis to sign-off with the flow of commit
``73080ed`` (the ECO stage as in ``8cfb734``, ``3bd93a2`` and ``73080ed``),
at four threads. The tree read 300.1 ps at SS with five root delay buffers,
as in B9, and the route ended with no violation. The ECO stage now:

- reads the routed insertion delay in a clock session (310.4 ps at SS
  against the target of 300 ps) and takes off the root delay buffer nearest
  the clock port, one for each 18 ps more than 10 ps over the target;
- chooses the slew drivers' new masters in the check session and times hold
  with the swaps and those changes in a hold session of its own before it
  lists the pins for delay buffers, and gives register pins under 2 ps of
  hold buffers to 5 ps (the tally's T11 had bought its buffers on a reading
  taken before the slew changes);
- ends on ``DRT-1231`` and runs again in a fresh session with the nets that
  the error names (``eco_stage`` in ``flow/openroad/rules.mk``).

The first ECO session's route stopped on ``DRT-1231`` at the scan input of
``u_link.count[0]`` (``net2425``, untouched by the stage), and the route
that the stage of ``3bd93a2`` then ran again in the same session stalled at
45 markers (V5 cut spacing and clock nets against the rails). With
``net2425`` named in ``eco/pbm_bank.nets`` the route ended with no violation
after nine passes. The stage made 152 swaps, took off one root delay buffer,
put 478 delay buffers ahead of 410 pins and found no pin near its slew limit;
the final stage took off the stub of one spare output, as in B13 to B15.

::

   SIGNOFF PASS pbm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS  +18.6 ps  g_macro[7].u_sram.u_macro/rdata_out[11] to writeback_parity
   hold/func/FF    +1.4 ps  tx1_tag[0] to u_tx1.arrival[0] (input port, budget 0 ps)

The run took 52 minutes at four cores (``make build/signoff/pbm_bank.done``,
``--record``). The project's clock-tree check on B16's final database reads
a mean insertion of 293.8 ps at SS (271.0 to 337.3 ps, 1,681 registers) and
66.4 ps of skew, against B15's 311.3 ps: the buffer taken off moved every
register by 17.5 ps.

B17: B16 with the ECO stage's second round
------------------------------------------

Run B17 takes B16's first ECO round (its ``5_eco.odb``, kept: the commits
after ``73080ed`` change the first round's code only in names, which give
the same files for round 1) through the second round of commit ``46bc9bb``,
the final stage, the views and the sign-off command, at four threads. The
second round timed the routed first round at setup +18.6 ps at SS and hold
+4.8 ps at FF, put one delay buffer ahead of one pin, and routed it with no
violation; the final stage again took off the stub of one spare output.

::

   SIGNOFF PASS pbm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS  +18.7 ps  g_macro[7].u_sram.u_macro to writeback_parity
   hold/func/FF    +1.6 ps  tx1_tag[0] to u_tx1.arrival[0] (input port, budget 0 ps)

The run took about 50 minutes at four cores (``make
build/signoff/pbm_bank.done``, ``--record``), beside the tally's ECO stage.

.. figure:: img/pbm_bank_final.png

   The bank of run B17, routed and filled (``flow/openroad/picture.py`` on
   its final DEF).
