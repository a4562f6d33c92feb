M1 minimum area at removed cells
================================

Runs B8, T6 and P4 left M1 pieces below the minimum area: the routing check
found ``rules/Min_Area/M1`` markers (2 in the bank, 27 in the tally, 34 at the
top) and the deck found ``M1.A.1`` at the same places. Each was a VIA12 with
no pin under it, so that its M1 was the via's own enclosure of 18 x 22 nm,
396 nm2, against 504 nm2 in the deck and 666 nm2 in the technology LEF.
Routing the two bank nets again in the ECO stage, with M1 outside and then
inside the router's layer range, gave the same vias.

Cause
-----

The bank of run B8 was built again from its commit (``67a5cb1``) to its final
stage. The sign-off command gave the same two markers at the same places:

::

   fail rules/Min_Area/M1: 2 ... _00037_ at 40.257 51.489 um, _00684_ at 55.773 42.309 um
   fail rule/M1.A.1: 2 of 'Min. area of M1 : 504nm2' at (40.26, 51.49) in pbm_bank, (55.77, 42.31) in pbm_bank

In the routed database (``5_route.odb``) and in the ECO stage's database
every M1 piece that holds a VIA12 (29,513 and 29,521 of them) touches a pin,
and none is below 666 nm2. The final stage then removed seven cells that
drove nothing:

::

   removing place993 (BUFx2_ASAP7_75t_L), which drives only scan_out[1]993
   removing _13673_ (BUFx2_ASAP7_75t_R), which drives only scan_out[0]
   ...
   removing place938 (BUFx2_ASAP7_75t_L), which drives only scan_out[3]938
   removing _13672_ (TIELOx1_ASAP7_75t_R), which drives only _07422_

Both ``place`` buffers were placed R0, and their input nets ``_00037_`` and
``_00684_`` still fed other cells, so the nets kept their routes. The router
had reached pin ``A`` of each buffer with a VIA12 at (45, 189) nm in the cell,
on the pin's upper arm (``RECT 0.018 0.189 0.055 0.207`` in the kit's cell
LEF). With the cell gone, the via's M1 touched nothing. The buffers fed by the
tie cell left no such via, since the tie cell and its net went with them. The
ECO stage runs before the final stage, so routing the nets again there could
not help. Pin access, the router's patches and cell padding do not bear on
it: while the cell is there, the via is legal.

Run B9 has no such marker, since its only cells that drive nothing are the two
scan-out buffers fed by one tie cell. The tally's globally routed database of
the current flow holds 51 buffers that drive nothing, most of them left by
repair, so the tally and the top would show the fault through the old final
stage.

Fix
---

The removal of cells that drive nothing moves from the final stage into the
ECO stage (``flow/openroad/eco.tcl``, which writes ``5_eco.odb``), ahead of
its incremental route. The route of every net that fed a removed cell is
deleted there, and the stage's incremental global and detailed route routes
the net again without the branch to the removed pin. This is the manual
post-route method of deleting a net's routing and running ECO routing again
that *An Efficient Timing Closure Methodology in ASIC ECO Step* gives in
section 3.3.2 (item 1-4, adjusting a cell's routing path), for the few faults
that section II (Manual Timing Closure) leaves to a manual ECO after the
tools; the paper applies it to timing, and here it serves a physical fault.
The final stage removes nothing any more, and ``eco/pbm_bank.nets``, whose
reroute could not reach the fault, is gone. The fix needs a rerun from
``5_route.odb`` only, through the ECO and final stages.

Spare output stubs
------------------

B0 may change V1 and above only, so every spare pin needs its VIA12 in A0.
The inputs get theirs from the routed tie nets, and the flop's pins from the
clock, scan-enable and chain nets; the flop's ``D``, ``SE`` and ``SI`` and the
XOR2's inputs reach M2 through the cell's own V1. A gate's output drives
nothing, so the router leaves it bare: 273 outputs in each bank.

The ECO stage now gives each bare output a net of its own
(``spare_N_KIND_Y``) with a VIA12 on a vertical bar of the pin and on an M2
track, so that the via's M1 lies inside the pin, and an M2 stub of 54 nm, or
of 41 nm to one side where the track is crowded. It takes the point with the
widest margin to the routed M2 and routes again any net that leaves no point
a margin. The forms tried, each on the routed banks:

.. list-table::
   :header-rows: 1

   * - stubs drawn before the ECO stage's route as
     - result
   * - ordinary wires
     - the router dropped all 273, since each net has one pin
   * - special wiring, made ordinary after the route
     - all kept, but on B8's route 5 ``Corner_Spacing/M2`` markers in the
       routing check and 4 ``M2.S.6`` in the deck, since the router holds no
       corner spacing to special wiring
   * - the same, with a 20 nm special block on each next track beside each
       stub end where that track is free
     - B9's route: 2 stubs meet a marker; the final stage moved one and took
       the other off
   * - the same, with blocks also over routed wires
     - the router stopped on a neighbour's pin
       (``[ERROR DRT-1231] Pin u_tx0.slot[7][5]$_SDFFCE_PN0P_/SI does not have
       access point``, B8's route)
   * - the same, with blocks only where the track is free within a pitch,
       once the nets in the way have lost their routes
     - B9's route: 1 stub meets a marker, B8's route: 4; all taken off

The last form is the stage's. The final stage runs the router's checker on
the ECO database, because the ECO session's checker reuses its own view of
the design and does not see the converted stubs. A stub that meets a marker
moves to a point that keeps its margin, or comes off so that the spare check
names its pin.

``scripts/check_spares.py`` now fails a routed database on any spare signal
pin without a VIA12 whose cut lies on the pin's M1 and whose M1, merged with
the pin, meets the LEF's minimum area; a pin that draws its own V1 passes. On
``tests/cases/check_spares_via.def``, a routed group whose NAND2 output has a
net and no via, it fails:

::

   spare_0_NAND2x1/Y (NAND2x1_ASAP7_75t_L) has no VIA12 on its M1
   FAIL: 1 spare pins without a VIA12 and a legal M1 enclosure

It also reports, as a figure and not a failure, the spare pins whose via has
M1 past the pin, since a B0 route that moves such a via changes M1.

Results
-------

The marker counts are the sign-off command's ``routing`` and ``drc`` checks
(``--only drc,routing``) on each final database and GDS; the deck ran on the
36 of 90 windows that its default seed draws. The spare figures are from
``scripts/check_spares.py`` on the same database.

.. list-table::
   :header-rows: 1

   * - layout
     - ``Min_Area/M1``
     - ``M1.A.1``
     - other new markers
     - spare pins without VIA12
     - spare vias past the pin
   * - B8 again, flow of ``67a5cb1``
     - 2
     - 2
     - none
     - 273 of 1,170
     - not counted
   * - B8's route, new ECO and final stages
     - 0
     - 0
     - none
     - 4 of 1,170
     - 238
   * - B9
     - 0
     - 0
     - none
     - 273 of 1,170
     - not counted
   * - B9's route, new ECO and final stages
     - 0
     - 0
     - none
     - 1 of 1,170 (``spare_9_NAND2x1/Y``)
     - 254

The new ECO stage also carries the threshold-voltage swaps that the flow
gained after B9 (86 cells on B9's route, 93 on B8's), so timing in those rows
differs from B8's and B9's own.

What failed or was not checked
------------------------------

One spare output on B9's route, ``spare_9_NAND2x1/Y``, keeps no stub: after
the ECO stage's route, its tie net's M2 ends 8 nm from the stub's end on the
next track (``Corner Spacing``), and no other point on the pin keeps the
spacing. B8's route leaves four such outputs (``spare_1_NAND2x1``,
``spare_13_AOI22x1``, ``spare_27_INVx2`` and ``spare_38_AOI22x1``), each with
a line end of its tie net, or of ``_03580_``, 8 nm from the stub. The spare
check fails on them, and they stay open.

About a fifth of the spare pins (254 of 1,170 on B9's route) hold the
router's VIA12 with half its M1 past the pin's end, as many other pins do
(the B0 layout record finds the same at the changed nets). B0 keeps M1 only
if its router leaves those vias where they are; the flow does not yet steer
the router's access points into the pins.

The B0 stage (``flow/openroad/b0_eco.tcl``) now takes a spare whose output
holds only its stub as free, drops the stub net of each spare that it uses,
and holds the other stubs as special wiring while it routes. Without that
hold, on B9's route through the new stages, it stopped in detailed routing:

::

   [ERROR DRT-1231] Pin spare_20_OAI21x1/Y does not have access point

The B0 stage with the held stubs has not been run to its end on these databases.

The tally and the top were not run through the new ECO and final stages, and
the deck ran on a sample of windows only. The figures above come from the ECO
and final stages run on copies of the routed banks at three threads.
