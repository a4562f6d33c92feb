Top power grid
==============

Run P4 failed the sign-off command's ir check at the top, with both partitions
passing their own:

::

   FAIL  ir           fail drop/VDD: 3.6106 % (at most 1.5), 25.3 mV at u_tally
                      fail drop/VSS: 3.7067 % (at most 1.5), 25.9 mV at u_bank0

Run G1 looks at where that drop comes from and tries the grid of the plan's
Power grid and IR drop section on an early top, before the full top is run
again. Its figures rest on early partition views and on the typical-only SRAM
models, so they are estimates.

Where the command puts a partition's current
--------------------------------------------

The bank's power and ir checks were run on its database rebuilt after P4
(``signoff run signoff/pbm_bank.toml --only power,ir``). Power came to
73.97 mW, 69.46 mW of it in the eight macros, and the drop passed:

::

   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 17 pin shapes on M6; VSS over its 17 pin shapes on M6
   drop/VDD  0.59371 % (at most 1.5), 4.16 mV at clkbuf_macro_3 (75.06, 90.45)
   drop/VSS  0.525 % (at most 1.5), 3.67 mV at clkbuf_macro_3 (75.06, 90.18)

The check's script in its ``ir`` folder sets each instance's power from the
power check, turns the pin shapes into sources and calls
``analyze_power_grid``. The solver gives each instance one node at its centre.
In ``ir/VDD.current.csv`` each macro's current enters the bank's grid on its
M4 supply rails in one column under that centre (x = 14.192 um for
``g_macro[0]``), one point on each rail.

At the top the same holds for a hardened partition, whose pins are its 17 M6
straps of each net. On the early top below, the network that
``write_pg_spice`` exports joins ``u_tally``'s node at (311.688, 65.193) um by
1 mOhm links to 17 M6 nodes, all at x = 311.688 um, one on each VDD pin strap.
The whole 132 mA of the tally therefore enters the top's grid along one
column and flows along its M6 pins from the nearest M7 cuts on either side. No
real grid carries a partition's current that way: the partition draws it from
every part of its pins. In P4 the worst point, 325.4 65.2 um, is exactly the
centre x of ``u_tally`` (200.016 + 250.830 / 2 um) on the M6 pin strap nearest
its centre.

Early top and the stand-in measure
----------------------------------

``flow/openroad/top_floorplan.tcl`` was run on the top netlist with the early
views of the placed partitions, then ``flow/openroad/top_pdn.tcl`` in its old
form (M7 every 10.8 um, 6 cuts a crossing) and in its new one (every 5.4 um, 21
cuts). The early tally is 223.344 um wide, so the die is 607.284 um. On each
grid ``analyze_power_grid`` ran at 0.70 V with every node on the M7 pins as a
source, as the command feeds them, and the partitions' power of runs B8 and T6
(74.0 and 92.6 mW) set on their instances. The same network, exported with
``write_pg_spice`` and solved in ngspice, gave the solver's figure to within
0.01 mV with the current placed as the solver places it. In that network the
current was then moved onto the partitions' M6 pins, in pieces of 0.54 um: once
spread evenly along the pins, and once, for the banks, as the bank's own run
draws it from its pins (the V5 currents under its M6 straps in that run's
``ir`` folder), which gathers under the macros. The tally is spread evenly in
both.

.. list-table::
   :header-rows: 1

   * - current placed
     - rail
     - old grid
     - new grid
   * - as the command places it
     - VDD
     - 32.58 mV (4.65%), ``u_tally``
     - 12.15 mV (1.74%), ``u_bank2``
   * - as the command places it
     - VSS
     - 32.06 mV (4.58%), ``u_tally``
     - 12.07 mV (1.72%), ``u_bank1``
   * - spread evenly along the M6 pins
     - VDD
     - 2.79 mV (0.40%), ``u_bank3``
     - 0.57 mV (0.08%), ``u_bank0``
   * - spread evenly along the M6 pins
     - VSS
     - 2.80 mV (0.40%), ``u_bank1``
     - 0.66 mV (0.09%), ``u_bank1``
   * - the bank's own pin currents
     - VDD
     - 8.00 mV (1.14%), ``u_bank1``
     - 2.36 mV (0.34%), ``u_bank2``
   * - the bank's own pin currents
     - VSS
     - 8.16 mV (1.17%), ``u_bank1``
     - 2.33 mV (0.33%), ``u_bank3``

The even spread and the bank's own currents bracket the plan's figures for the
top's side of the pins (1.16% and 0.24% under a macro). With the command's
placement the figure follows how far each partition's centre column lies from
the nearest M7 strap of its net: on the new grid the columns give 2.8 to
12.2 mV, the least where the tally's VDD column falls next to a strap. A grid
with M7 every 3.6 um, tried once in the same way, still gave 10.64 mV (1.52%)
at the tally's column, so no reasonable pitch closes that figure: it is set by
the partition's own M6 pins next to one column. The top's item stands in
``signoff/pending`` as a fault of the command.

Stand-in check (run G2)
-----------------------

``scripts/ir_spread.py`` stands in for the top's ``ir`` item. In OpenROAD it
places a row of small tap blocks along each M6 supply pin of every partition,
one every 0.54 um, each carrying its share of the partition's power from the
partition's own power check, and it sets the top's cells at their power from
the top's ``power/instances.tsv``. It then exports each rail with
``write_pg_spice`` and solves the network in ngspice with the nodes on the M7
pins as the reference, at 0.70 V.

The network is solved in ngspice because ``analyze_power_grid`` gives wrong
voltages at the top's cells once they are placed. On the early top taken
through the tree stage on the old grid, with every instance at zero power, it
reported:

::

   Total power      : 0.00e+00 W
   Worstcase IR drop: 1.00e-01 V
   wire8225,VDD,M1,198.1800,67.7700,0.599949

and drops above 0.1 mV at 23,613 of its 43,488 instance nodes, mostly in the
corridors and the channels. Its own exported network, solved in ngspice under
full load, gives under 0.01 mV at that cell. At the partitions' taps the two
solutions agree to 0.01 mV. The sign-off command reads the same solver, so its
top-level figure can carry this error as well. The check takes only the
resistors of the export and writes the currents itself, at the nodes that the
solver's voltage file gives for each instance. Without a solve before it,
``write_pg_spice`` stops with ``map::at`` while it lists the sinks, as it did
in run G1. Its own list of sources, where it completes, holds the same M7 nodes
that the check takes as the reference.

.. list-table::
   :header-rows: 1

   * - database
     - top's cells
     - VDD
     - VSS
   * - early top, new grid
     - left out
     - 1.56 mV (0.223%), ``u_bank1``
     - 1.29 mV (0.184%), ``u_bank3``
   * - early top, old grid
     - left out
     - 2.69 mV (0.385%), ``u_bank2``
     - 3.13 mV (0.447%), ``u_bank1``
   * - early top after the tree stage, old grid
     - 21.8 mW at an input activity of 0.1
     - 4.98 mV (0.712%), north corridor
     - 4.91 mV (0.702%), north corridor

The partitions' power is 73.97 mW for each bank, from the bank's power check
of run G1, and 92.6 mW for the tally, the figure of run T6 typed into a
report, since no tally report was on disk. The top's cells of the third row
have a power table written by OpenSTA at a default input activity, with no
workload, so that row only shows the check working with cells. It gives about
twice the 10 mW of P4.

On the new grid the worst point is the east end of a bank's VDD pin strap
(``u_bank1`` at 192.29 21.99 um), which runs 5.1 um beyond its last cut at
187.416 um. The even spread of run G1 gave at most 0.57 mV because the
exported network ends each strap at its last cut, so that spread left the ends
out. The taps cover them. On the old grid the check gives 0.10 mV less on VDD
and 0.33 mV more on VSS than that spread.

What was not run
----------------

The full top was not run on the new grid, so neither routing, the deck nor the
command's own ir check has seen it; the 80 nm cut pitch meets the deck's 45 nm
V6 spacing by construction. The top's own cells (about 10 mW in P4) are left
out of the estimates, the tally's current is spread evenly since its final
database was not ready, and the chip's feed of the M7 pins is not modelled:
the pins are ideal, as the command takes them.

The stand-in check has not run on the final top: ``build/pbm/final.odb`` and
the top's sign-off folder did not exist when it was written, so it has not
seen the top's workload power table either.


Straps at the partitions' centre columns
----------------------------------------

The release build's top (P12) failed only the command's ir check, with
1.7141% on VDD at ``u_bank1`` and 1.7461% on VSS at ``u_bank3``. Each
partition's current enters its M6 pin straps in the column under its
centre, so the figure follows the distance from that column to the nearest
M7 strap of the net on the regular 5.4 um pattern:

.. list-table::
   :header-rows: 1

   * - partition
     - centre column (um)
     - nearest VDD strap on P12 (um)
     - nearest VSS strap on P12 (um)
     - after the added straps (VDD, VSS, um)
   * - ``u_bank0``
     - 62.046
     - 1.170
     - 0.434
     - 0.304, 0.434
   * - ``u_bank1``
     - 151.902
     - 2.286
     - 2.378
     - 0.368, 0.368
   * - ``u_tally``
     - 312.066
     - 0.450
     - 1.186
     - 0.450, 0.288
   * - ``u_bank2``
     - 472.014
     - 1.602
     - 0.866
     - 0.128, 0.608
   * - ``u_bank3``
     - 561.870
     - 1.854
     - 2.590
     - 0.368, 0.368

The two worst points of P12 are the two columns furthest from a strap of
their net. ``flow/openroad/top_pdn.tcl`` now adds, after ``pdngen``, an M7
strap of a net beside each partition's centre column where the pattern
leaves none within 0.6 um. The strap runs the die's height like the others,
is a box of the net's pin, and gets the 21-cut crossing via that ``pdngen``
made for the pattern at each of the 17 M6 pin straps of its net and the seven
M6 corridor straps that it crosses. Eight straps were added, and
``check_power_grid`` finds both nets connected.

Before the top was run again, the same code was applied to P12's final
database in a scratch session, and the command ran its power and ir checks
on that copy (``signoff run`` with a copy of ``signoff/pbm.toml`` that names
it, ``--only power,ir``). The straps cross P12's M7 signal wires there, which
the ir check does not read.

::

   PASS  ir           2 of 2 items passed, 456 s
           note: static, with ideal supplies: VDD over its 117 pin shapes on M7; VSS over its 117 pin shapes on M7
   drop/VDD  0.92743 % (at most 1.5), 6.49 mV at u_tally (312.072, 65.193)
   drop/VSS  0.72243 % (at most 1.5), 5.06 mV at u_bank0 (62.064, 64.809)

The worst points are now the two columns where the pattern's own strap, at
0.45 and 0.43 um, was near enough to keep. The rows ``pbm:ir:drop/VDD``,
``pbm:ir:drop/VSS`` and their B0 twins are removed from ``signoff/pending``,
since a row under which nothing fails must go. The command's placement of a
partition's current is unchanged, so ``scripts/ir_spread.py`` still gives
the project's figure with the current spread over the pins.

The routed top P13, built on this grid (:doc:`top_setup`), read the same
figures in the command's whole run: 0.92743% on VDD at ``u_tally`` and
0.72243% on VSS at ``u_bank0``, with the deck and the grid check passing over
the added straps and their cuts.
