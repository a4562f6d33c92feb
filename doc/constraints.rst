Constraints
===========

Each level has one SDC file for each mode, in ``constraints/``: ``pbm``,
``pbm_bank`` and ``pbm_tally``, each in ``func`` and ``shift``. The margins,
drivers, loads and derates that every file shares are in
``constraints/common.sdc``, and the top's crossings and asynchronous resets
are in ``constraints/pbm_crossings.sdc``, which both of the top's modes read.
Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

Clocks and margins
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - levels
   * - ``clk``
     - 888.8 ps
     - 10,000 ps
     - every level
   * - ``mgmt_clk``
     - 2,500 ps, asynchronous to ``clk``
     - 10,000 ps
     - top

Every clock has a setup uncertainty of 27 ps and a hold uncertainty of 8 ps.
Cell and net delays are derated by 5% early and late. The register-file
macros have only a typical view, so their cell delays are derated by 10%
instead, at the level that contains them.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

In ``func``, ``test_mode`` and ``scan_en`` are held at 0 by case analysis. In
``shift`` both are held at 1, which holds every internal reset inactive and
connects the chains.

Port budgets
------------

Every budget counts from the mean clock arrival at the level's registers
(``at_mean_arrival`` from the sign-off tool's ``sdc.tcl``). Every minimum delay
is 0.

.. list-table::
   :header-rows: 1

   * - level
     - interface
     - ports
     - clock
     - input max
     - output max
   * - top
     - ingress
     - ``ing_*`` (outputs other than the verdict)
     - ``clk``
     - 355
     - 355
   * - top
     - admission verdict
     - ``ing_verdict_valid``, ``ing_verdict_admit``
     - ``clk``
     -
     - 485
   * - top
     - egress
     - ``egr_*``
     - ``clk``
     - 400
     - 400
   * - top
     - management ring
     - ``mgmt_*`` except ``mgmt_rst_n``
     - ``mgmt_clk``
     - 1,250
     - 1,250
   * - top
     - test, chains 0 to 23
     - ``test_mode``, ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - ``clk``
     - 10
     - 10
   * - top
     - chain 24
     - ``scan_in[24]``, ``scan_out[24]``
     - ``mgmt_clk``
     - 1,250
     - 1,250
   * - bank, tally
     - every hop
     - every port except ``clk``
     - ``clk``
     - 500
     - 500
   * - every level
     - shift
     - every port except clocks and raw resets
     - own domain
     - 2,000
     - 2,000

The top's budgets for traffic are the specification's. The test ports and
scan chains carry no traffic in ``func``. They are given a budget there, rather
than a false path, so that every path stays timed. It is 10 ps, because the
chains of the west banks cross the die to the scan pins on the east edge and
need nearly the whole cycle.

The partitions' budgets are derived from the hop between the top and a
partition. A hop is one full cycle (888.8 ps) from a flop of the top to a flop
of the partition, or back. The top's side of it is the flop's clock-to-output
delay and up to about 300 um of repeated wire, which is given 500 ps. Each
partition input therefore has an input delay of 500 ps, and each output an
output delay of 500 ps. After the 27 ps of setup uncertainty, the partition
keeps about 360 ps for its own pin-to-flop and flop-to-pin paths. Every
partition input lands in a flop at its edge and every output is driven by a
flop, so this is ample. If you move a partition or lengthen a corridor, check
the longest hop wire against the 500 ps before you change these figures.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_max_delay 888.8 -ignore_clock_latency`` from ``clk`` to
       ``mgmt_clk`` and back
     - top, both
     - The Gray-coded pointers, the reset handshake and the held FIFO words
       must settle within one core period at the receiving synchronizer.
   * - ``set_false_path -hold`` between ``clk`` and ``mgmt_clk``
     - top, both
     - The receiving synchronizer absorbs any arrival.
   * - ``set_max_delay 888.8 -ignore_clock_latency`` from ``rst_n`` and
       ``mgmt_rst_n``
     - top, both
     - The raw resets are asynchronous to both clocks and reach only their
       two-stage synchronizers.
   * - ``set_false_path -hold`` from ``rst_n`` and ``mgmt_rst_n``
     - top, both
     - The synchronizers resolve any arrival.

There is no other exception, no clock group and no full false path. A
partition's ``rst_n`` is a synchronous input from a flop of the top and is
timed like any other hop port.
