# Edson-PBM

Edson-PBM is the packet-buffer accounting block of one shared-buffer slice in a
25.6 Tb/s data-center switch. It keeps a 32-bit entry for each of the slice's
8,192 cells in four bank partitions, hands free cells to the ingress buffer
writer, links each packet's cells, decrements a cell's copy count for every
transmitted copy and frees it at zero, and decides admission to 512 egress
queues by dynamic threshold in a tally partition. The top steers requests to
the banks, tallies occupancy, reclaims the rest of late-dropped packets and
decodes configuration from a management ring. It is built in ASAP7 at
1.125 GHz at the slow corner.

![Routed top level](runs/img/pbm_final.png)

## Status

Both partitions are signed off: the sign-off command's whole run says
`SIGNOFF PASS` on `pbm_bank` (run B17: B16's whole flow from synthesis, then
the ECO stage's second round of commit `46bc9bb`) and on `pbm_tally` (run
T14: T12's whole flow, then the same second round). B0 of both partitions is
laid out on them with an empty base-layer XOR (runs E12 and E11), and both
sign off (`SIGNOFF PASS` on `pbm_bank_b0` and `pbm_tally_b0`, 29 checks each)
with A0's twelve bench runs; the tally's first run had failed its mutants
check, since the B0 design files' bench lists lacked A0's `lanes` run (fixed
in `5e97475`). The top is not signed off: its run on these partitions (P9) was routed and
repaired, and the sign-off command fails it on three checks: setup by 1.8 ps
at two of the walker's credit counter bits, clock slew at one register of the
ring clock, and static IR drop 0.2 points over the top's 1.5%
(`runs/top_clock.rst`). The figures below come from the runs that each row names (`runs/runs.rst`);
each run's record names the flow commit that made it. The picture above is
the top of run P9.

| level | stage reached | `signoff run` verdict | what fails |
|---|---|---|---|
| `pbm_bank` | GDS and views (B17) | SIGNOFF PASS, 28 checks (B17; also B13 to B16) | nothing |
| `pbm_bank_b0` | GDS and views on B17 (E12) | SIGNOFF PASS, 29 checks (E12 with A0's twelve runs; E9 on B16) | nothing |
| `pbm_tally` | GDS and views (T14) | SIGNOFF PASS, 28 checks (T14; OPEN in T12, FAIL in T10, T11) | nothing |
| `pbm_tally_b0` | GDS and views on T14 (E11) | SIGNOFF PASS, 29 checks (E11 with A0's twelve runs; FAIL in its first run, whose bench lacked `lanes`) | nothing; mutant 28 survives unanswered |
| `pbm` | GDS and views on B17 and T14 (P9) | SIGNOFF FAIL, 26 passed; failed: ir, slack, clocks (P9) | setup at SS by 1.8 ps at `u_walker.g_rcl_credit[3].u_credit.count[3]` (2 of 6,848 endpoints); clock slew 80.5 ps at TT at one `mgmt_clk` register (limit 60); IR drop 1.71% and 1.75% (limit 1.5%) |

The tally's RTL changed twice after freeze, each time with a sign-off or
testbench report as the reason: the area reduction (66,787 to 56,833 cells
without buffers and ties, against 60,000) and the DR-20 fix for late drops
during an incast (three flops and about 25 gates). Its outline is rederived
at 54% from the netlist: 224.100 x 92.070 um (20,633 um2, against 23,094 um2
at freeze).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 1.125 GHz, both modes | met at sign-off | bank +18.7 ps; tally +5.3 ps; top -1.8 ps (2 endpoints) | B17, T14, P9 |
| hold at FF, both modes | met at sign-off | bank +1.6 ps; tally +2.4 ps; top +5.8 ps | B17, T14, P9 |
| flat timing across the hierarchy | met | P9 with B17 and T14: hold meets at FF in both modes; setup at SS -1.8 ps at the walker and -17.0 ps at `u_bank0`'s first scan flop from `scan_in[1]` in func mode | P9 |
| top clock at SS | the top's registers within 20 ps of each partition's | routed: top's registers 616.6 ps; partitions' registers 634.1 to 647.6 ps, three more than 20 ps after; the top's arrivals spread 81.0 ps against the bank's 65.6 ps | P9 |
| slack of the B0 stages at A0 | at least 300 ps | bank arbiter 331.1 ps, tally compare 319.8 ps, routed and extracted | B14, T10 |
| B0 base-layer XOR against A0 | empty | 0 polygons on M1 and below in both partitions | E9, E8 |
| enqueue and transmit rate, random traffic | 0.75 and 1.5 a cycle | 0.980 and 1.776 | sign-off bench, B15 |
| enqueue and transmit rate, spread over banks | 1.0 and 2.0 a cycle | 1.000 and 2.000 | bench `spread` |
| transmit rate during an incast to one queue | 2.0 a cycle | 2.000, admissions 1.000 | bench `backpressure` |
| late drops during an incast decided in time | every one | 8 of 8 macros (0 misses) | bench `lanes` |
| admission verdict and chain response latency | 7 and 9 cycles | 6 and 6 | bench `latency` |
| SLVT share | 35% of cells | bank 0.0%, tally 2.2% placed | B9, T7 |
| partition utilization, spares included | 54% at RTL freeze, placed under the floorplan check's 56% | bank 50.3%; tally 54.0% at the outline and 58.4% placed | B9, T7 |
| outline | about 5:1 | 607.284 x 130.140 um, 4.7:1 | P5 |
| static IR drop | 3% a rail (partitions and top 1.5%) | bank and tally pass the sign-off command's ir check (B17, T14); the top P9 fails it at 1.71% (VDD, at `u_bank1`) and 1.75% (VSS, at `u_bank3`), with each partition's power spread over the cuts on its M6 pins (trial P7 read 0.59%); top and worst partition added: 2.31% (VDD) and 2.40% (VSS) against 3% (`make check-ir-sum`) | B17, T14, P9 |
| spare cells | 2% of instances, each gate type and a spare flop in every 30 um square | bank 3.90%, every tiled square served; spare pins without a VIA12: bank 1, tally 35 | B9, B15, T11 |
| clock insertion, partitions | one target, 300 ps at SS | routed and extracted, after the ECO stage took off one root delay buffer in each: bank 293.1 ps (skew 65.6 ps), tally 293.1 ps (skew 53.8 ps) (T11 without it: 315.9 ps) | B17, T14 |
| scan chains | about 800 flops a chain | bank 2 (longest 837), tally 12 (longest 732), top 4 of 665 and 1 of 416 | B9, T7, D1 |
| four-state reset | no control output unknown | bank passes from X and from all ones | B9 |
| mutants caught | 85% of all, 70% in control logic | bank 28 of 30 and 17 of 20; tally 28 of 30 and 20 of 20 with the new `lanes` case; survivors answered in `runs/mutants.rst`; top 90% and 85% | M-T9, B14, T10, P4 |
| line and branch coverage | 90% | bank and tally pass the sign-off command's coverage check | B15, T11 |

## Open

- The top is not signed off. P9, the top on B17 and T14, routed with no
  violation; its ECO stage's first round read the clock roots at 576.6 to
  656.6 ps at SS on the routed wires (57 pads) and, after its swaps, six of
  the walker's reclaim credit counters up to 17.8 ps short of setup. The
  cause is placement: one counter (`g_rcl_credit[3]`) sits in the north
  corridor and the rest of the walker in the south, so the path crosses the
  partitions' row twice (798 ps of data) and its launch and capture clocks
  part after the trunk's sixth buffer. The second round (commit `2139f86`)
  puts delay buffers at the clock pins of such endpoint registers where
  their launches and hold have room (An Efficient Timing Closure Methodology
  in ASIC ECO Step, section 3.2.1); in P9 it chose four registers (six
  buffers) and left `g_rcl_credit[3]`'s two counters 1.8 and 0.9 ps short,
  whose own launches miss. Keeping the walker in one corridor is the fix at
  the cause, not made. P9's first-round database had its eight clock pads of
  `u_mgmt`'s clock gates renamed by a one-off script to the names that the
  corrected stage gives (commit `f332463`), since the backslashes in their
  names stopped the second round's SPEF reader. The own checks on P9
  (`top_clock_match`, `flat_timing` in `signoff/pending`): three partitions'
  registers see the clock 21.9 to 31.0 ps after the top's, and flat timing
  adds -17.0 ps at `u_bank0`'s first scan flop from `scan_in[1]` in func mode.
- The top's other two sign-off misses in P9, each first seen there and not
  yet attempted: clock slew of 80.5 ps at TT (limit 60) at one register of
  the ring clock, whose leaf net runs from its buffer in the north corridor
  to ten registers in the ring-node region, and static IR drop of 1.71%
  (VDD) and 1.75% (VSS) against the top's 1.5%, where the command spreads
  each partition's power over the M6-to-M7 cuts on its pins (trial P7 read
  0.59%). The project's own estimate with the partitions' power on their
  pins reads 0.40% and 0.41%, and the sum of top and partition stays under
  3% (2.31%, 2.40%).
- B0: both partitions' B0 sign off with A0's twelve bench runs (E11, E12);
  the tally's mutants check passes with survivor 28 of B0's draw (bit 2 of a
  pending count in macro 7's lane), which needs a better test. The B0 top's stream and views are built (`make
  build/b0/pbm/final.gds`), but it has no sign-off run, and a flat XOR of the
  top's B0 stream against A0's did not end in 25 minutes. `make handoff`
  gathers both revisions from these builds (A0 41 files, B0 46), which are
  not signed off at the top. B0 without the bank change and release 1.0 are
  not done.
- The ECO stage's swap analysis cannot trust the timer once it has swapped
  cells between queries (it read the tally at -1130.7 ps where a fresh session
  read +5.2 ps), so the swaps are checked in a session of their own; a slew
  pass in the timer crashed it (an assertion in its edge table), so the drivers
  of pins near the slew limit are changed in the database instead.
- B17 and T14 kept the first ECO round's database of B16 and T12: the
  commits after `73080ed` change the first round's code only in names, and
  the second round's useful skew finds no setup miss in either partition, so
  their stages were marked current rather than run again. A build from an
  empty folder runs them all.
- The tally's routing needs about 25 GB at eight threads, and the final
  stage's router check needed 40 GB over the whole tally until it was split
  into strips.
- The tally's placed utilization (58.4%) is over the floorplan check's 56%,
  since placement repair adds 13.8% to the synthesized cells.
- Spare pins without a VIA12: the final stage takes off a spare output stub
  that meets a corner-spacing marker, 1 in the bank and 35 in the tally, and
  B0 cannot rewire those pins on V1 and above only (`signoff/pending`).
- The ECO stage's slew list (the check session's `report_check_types`)
  reads the tally macros' write-mask pins at up to 1.58 ns, where a path
  report on T10's final SPEF reads 101 ps at such a pin and sign-off about
  15 ps at macro 5's; the stage skips macro pins, whose views carry no slew
  limit, and the cause of the listing is not found.
- Admissions alternating between queues of one tally macro still stall the
  macro's other queues (DR-15, partition notes).

## Revision B0

B0 is the metal-only revision. In every bank a transmit decrement and a
late-drop reclaim that both wait take turns, and the tally admits to any queue
that holds fewer than 16 cells (`doc/interface.rst`, Revision B0). The RTL,
reference model and testbench are A0's with the patches in `eco/`, which make
applies to a copy in `build/b0/src`, so that A0's sources stay as they are.
`B0_BANK=a0` leaves out the bank change, for the A0 banks with the B0 tally in
`build/b0_bank_a0`.

| target | what it does |
|---|---|
| `make b0-src` | copies `rtl/` and `tb/` and applies the patches |
| `make b0-synth` | synthesizes each level of the copy with the project's script |
| `make b0-gates` | counts the cells that each change adds |
| `make b0-bench` | runs B0's twelve testbench runs |
| `make b0-directed` | runs `reclaim` and `small_queue` on A0, where they must fail, and on B0 |

The sign-off configurations are `signoff/pbm_bank_b0.toml`,
`signoff/pbm_tally_b0.toml` and `signoff/pbm_b0.toml`
(`-D revision=b0_bank_a0` for the A0 banks). Each starts from A0's final
database with placement, base layers, M1, pins and the clock tree frozen. In
run R1 the B0 testbench passes on B0, with `reclaim_share` 0.407 (0.000 on A0)
and 52 admissions below 16 cells, and the sign-off command passes design and
bench for both revisions. `make b0-layout` lays B0 out on A0's final
partitions (`runs/b0_layout.rst`): it rewires the spares with no cell added,
moved or resized, routes the changed nets in a scratch session that holds
every other net, and lands each pin on its A0 VIA12, or wholly inside the pin
where it had none, so that M1 and the layers under it stay as they were. On
the A0 bank of run B14 and tally of run T10, B0 (runs E6 and E5) has an empty
base-layer XOR on both (`make xor-check`), and the sign-off command's design,
equiv, rtl, frozen, timing, routing, lvs and drc checks pass on both but for
the tally's slack, where B0 keeps A0's misses (-2.4 ps of setup at SS, -0.6
ps of hold at FF). On the bank of run B15, B0 (run E7) has an empty
base-layer XOR again and passes the sign-off command's whole run
(`SIGNOFF PASS pbm_bank_b0`, 29 checks: setup +19.9 ps, hold +0.4 ps,
`reclaim_share` 0.407, 52 admissions below 16 cells). On the bank of run B16, B0 (run E9) again has an
empty base-layer XOR and passes the whole run (`SIGNOFF PASS pbm_bank_b0`,
29 checks: setup +18.5 ps, hold +1.4 ps). On the tally of run T11, B0 (run
E8) has an empty base-layer XOR too, with no sign-off run. On the partitions
of record, B17 and T14, B0 (runs E12 and E11) has an empty base-layer XOR on
both; the bank's whole run passes (`SIGNOFF PASS pbm_bank_b0`, 29 checks:
setup +18.6 ps, hold +1.5 ps) and the tally's fails only its mutants check
(22 of 30 caught), since the B0 design files' bench lists had
`+test=reclaim` where A0's lists have `+test=lanes`. The limits allow twelve runs, so
B0's bench now keeps A0's twelve, with the reclaim phase at the end of the
`backpressure` run too (`reclaim` still runs alone for `make b0-directed`);
`make b0-bench` passes all twelve on B0 (`reclaim_share` 0.407). Both
partitions' sign-off runs on them pass (29 checks each); the tally's mutants
check leaves mutant 28 of its draw (bit 2 of a pending count in macro 7's
lane) with no answer yet. `make signoff` runs the three B0
levels after their A0 levels, and B0 without the bank change at the top
(function, equiv, frozen and timing). The B0 top, the
hand-off of both revisions and release 1.0 are not done.

## Using the repository

You need the machine's EDA tools on `PATH` (`yosys` with `read_slang`,
`openroad`, `sta`, `verilator`, `iverilog` and `klayout`), the Python of
`$PYTHON_EXE` with KLayout's module for the layout pictures and the stream-out,
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME` (default
`/opt/orfs/flow`), and the sign-off command `signoff`, which is the project's
sign-off: only its `SIGNOFF PASS` signs a level off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/pbm.toml --only lock,design,bench,mutants,coverage`, the bank through placement, `signoff run --early` on every level, the floorplan and scan check, then `make unit` |
| `make bench` | builds the testbench with Verilator and runs every run |
| `make unit` | the bank, tally and ring-node unit testbenches and the top's link visibility check |
| `make synth`, `make trial` | synthesis of the three levels, and at `BANK_CELLS` of 1,536 and 2,560 too |
| `make place` | the partitions through detailed placement |
| `make build/LEVEL/final.gds` | one level through every stage to GDS |
| `make signoff` | every level to GDS, `signoff run --record` on each, then the project's own checks |
| `make handoff` | GDS, LEF, Liberty and SPEF (SS, TT, FF), netlist and SDC of both modes for every level, and the ECO scripts, in `build/handoff/a0` and `build/handoff/b0` with a manifest (Integration notes, Hand-off views) |
| `make checks`, `make check-cases` | scan shift, four-state reset, spare and outline checks, the IR drop of top and partition added on each rail, the top's IR drop with each partition's current on its pins, and each of them on its bad input |
| `make flat-timing`, `make clock-trees`, `make corridors` | flat timing in `sta`, clock insertion and skew of each level, the top's corridor density |
| `make floorplan-check` | the utilization, Vt, floorplan and scan checks of the placed partitions |

The sign-off command's ir check at the top put each partition's whole current
into one node up to P4; on the trial top P7 it passes, and its 'tool:' row is
dropped. `scripts/ir_spread.py` (`make check-ir-spread`) stays as the
project's own estimate of the top's drop. It spreads each partition's power from its own run evenly over
its M6 supply pins, sets the top's cells at their power from the top's run,
solves the grid that OpenROAD exports in ngspice at the typical corner
(0.70 V) and holds each rail to the top's 1.5%.

Everything is built under `build/`. A stage is redone when the content of its
scripts or inputs changes. `make signoff` takes hours and runs outside CI.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `pbm_pkg.sv` holds the sizes |
| `models/` | behavioural models of the two register-file macros |
| `tb/` | the self-checking testbench and its reference model |
| `tests/` | unit testbenches, the clock-gate model for simulation, and the checks' bad inputs in `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys synthesis and the OpenROAD stages, one script a stage |
| `eco/` | the nets that the ECO stage routes again, by level, and B0's patches and make rules |
| `scripts/` | the project's own checks, cell counts and content stamps |
| `designs/`, `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits |
| `doc/` | the specification, plan, constraints, integration notes and design review |
| `runs/` | the run table and the records of the runs that decided something |
