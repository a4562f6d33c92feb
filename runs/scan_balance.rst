Scan chains balanced by length
==============================

In run P4 every partition had four chains, so the tally's chains held 2,408
flops against the banks' 419 and set a shift time three times what the
design needs. The chains are now balanced at about 800 flops: two in each
bank, 12 in the tally, and at the top four of its own on ``clk`` and one on
``mgmt_clk``, still 25 pins. The partitions' scan port widths changed in the
RTL with this as the reason (``BANK_CHAINS`` and ``TALLY_CHAINS`` in the
package); the top passes chains 0 to 7 through the banks and 8 to 19 through
the tally.

.. list-table::
   :header-rows: 1

   * - level
     - P4 chains and longest
     - now, after the spare stage's restitch
   * - ``pbm_bank``
     - 4, 419 flops
     - 2, 837 flops (run B9)
   * - ``pbm_tally``
     - 4, 2,408 flops
     - 12, 732 flops (run T7)
   * - ``pbm`` (own)
     - 4 on ``clk``, 1 on ``mgmt_clk``
     - 4 of 665 flops, 1 of 416 (development run D1)

The longest chain falls from 2,408 to 837 flops, so a full load shifts 2.9
times faster at the same 100 MHz.

Chain ends
----------

The scan stage now ends each chain on a BUFx2 beside its ``scan_out`` pin,
since sign-off asks for a buffer or an inverter between a port and the logic.
In P4 the chain ran straight to the last flop and the ECO stage buffered the
port on the routed database. Timing-driven global placement removed four of
the tally's twelve buffers and all five of the top's as redundant, and the
spare stage's restitch then made new ones with no place, which the placement
check caught (``DPL-0033`` on ``scan_out_buffer_20`` to ``_24`` of the top).
The spare stage now places such a buffer beside its port before detailed
placement.

The placement stage buffers every other port too, inputs included: 162 inputs
of the bank, 167 of the tally (where T6 left 9 driving logic directly), and
218 inputs and 61 outputs of the top. The ECO stage keeps its port pass as a
guard and found nothing to buffer in B9.
