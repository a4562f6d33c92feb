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

Release 1.0 is commit `4dfcd10`. Its build ran from a clean clone with an
empty build folder on a new machine, `make -k -j4 signoff
SIGNOFF_FLAGS=--release`, which makes every level of both revisions and runs
`signoff run --release` on each (`runs/release.rst`, 17:06 to 22:09 UTC on
2026-12-22). Both partitions of both revisions sign off under the release
bars. Both tops fail them on the static IR drop alone (1.7141% on VDD and
1.7461% on VSS against 1.5%), since the sign-off command feeds each
partition's whole current at one column under its centre and that column lay
up to 2.6 um from an M7 strap of its net.

After the release, the top's power-grid stage adds an M7 strap of each net
beside every partition's centre column (`runs/top_power_grid.rst`). The top
built on it, P13 (flow of `f3c235c`), passed the command's ir check at
0.927% and 0.722%, but missed setup at SS by 21.8 ps on the walker's reclaim
credit counter, which global placement had left north of the partitions' row
while every pin it reaches lies south of it. On a new machine the partitions
were rebuilt (B20 and T17, equal to B19 and T16 in every figure the command
prints) and the top placed again with each credit counter that lies more than
40 um from the median of the pins it reaches moved onto that point (P16,
commit `7c63172`). P16 meets setup at SS (+16.9 ps), hold at FF (+4.0 ps),
ir and the deck, and flat timing finds no negative endpoint; it missed the
slew limit at SS on three nets that the banks' output pins drive into the
north corridor, which the ECO stage now buffers at the pin. P17 (commit
`2569dee`, P16 with those buffers) ends in SIGNOFF PASS under `--record`:
setup +16.9 ps at SS, hold +4.0 ps at FF (`runs/top_setup.rst`). The picture above is the top of run P12,
release 1.0's; P16's is `runs/img/pbm_p16.png`.

| level | run | verdict | what fails |
|---|---|---|---|
| `pbm_bank` | B19 (release 1.0); B20 (`e7cc88a`) | SIGNOFF PASS, 29 passed under `--release`; SIGNOFF PASS, 28 passed under `--record` | nothing |
| `pbm_bank_b0` | E15 on B19 (release 1.0); E17 on B20 | SIGNOFF PASS, 30 passed under `--release`; SIGNOFF PASS, 29 passed under `--record` | nothing |
| `pbm_tally` | T16 (release 1.0); T17 (`e7cc88a`) | SIGNOFF PASS, 29 passed under `--release`; SIGNOFF PASS, 28 passed under `--record` | nothing |
| `pbm_tally_b0` | E16 on T16 (release 1.0); E18 on T17 | SIGNOFF PASS, 30 passed under `--release`; SIGNOFF PASS, 29 passed under `--record` | nothing |
| `pbm` | P12 (release 1.0) | SIGNOFF FAIL, 29 passed; failed: ir | IR drop 1.7141% and 1.7461% against 1.5% |
| `pbm` | P16 (`7c63172`) | SIGNOFF FAIL, 27 passed; failed: slack (two pending setup rows that no miss fills any more); open: electrical | slew at SS 355.8, 339.5 and 333.2 ps on three nets from the banks' pins |
| `pbm` | P17 (`2569dee`, sign-off on `4aa5f13`) | SIGNOFF PASS, 29 passed under `--record` | nothing |
| `pbm_b0` | P17 over E17 and E18 | SIGNOFF PASS, 30 passed under `--record` | nothing |
| `pbm_b0_bank_a0` | P17 over B20 and E18 | SIGNOFF PARTIAL, 15 passed, none failed (`--only function,equiv,frozen,timing`) | nothing |
| `pbm_b0` | P12 over E15 and E16 (release 1.0) | SIGNOFF FAIL, 30 passed; failed: ir | IR drop 1.7144% and 1.7464% |
| `pbm_b0_bank_a0` | P12 over B19 and E16 (release 1.0) | SIGNOFF PARTIAL, 15 passed, none failed (`--only function,equiv,frozen,timing`) | nothing |

The V1 runs sign off the release build's partition databases again with the
testbench of `7e46ec1`, which fixes the reference model's order at an empty
queue, states the core-reset rule for ring commands and adds the `lanes`
run's row-0 check. Under `--record` the record check writes the figures
instead of judging them, so those runs count one check fewer.

`make handoff` gathered both revisions of release 1.0 (A0 41 files, B0 47).
The project's own checks on B20, T17, P16 and P17: scan shift, four-state reset,
outline and channels, the corridors, the B0 stages' slack and the base-layer
XOR of every level pass; spares (pins without a VIA12: bank 1, tally 35,
top 2) and the top's clock match at SS (four partitions 21.8 to 29.1 ps after
the top's registers) miss, each on its row in `signoff/pending`; flat timing
has no negative endpoint and fails on that clock match alone.

The tally's RTL changed twice after freeze, each time with a sign-off or
testbench report as the reason: the area reduction (66,787 to 56,833 cells
without buffers and ties, against 60,000) and the DR-20 fix for late drops
during an incast (three flops and about 25 gates). Its outline is rederived
at 54% from the netlist: 224.100 x 92.070 um (20,633 um2, against 23,094 um2
at freeze).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 1.125 GHz, both modes | met at sign-off | bank +18.7 ps; tally +5.3 ps; top +16.9 ps (P17; -21.8 ps on P13); B0 bank +18.6 ps, tally +5.1 ps, top +16.8 ps (P17) | B20, T17, P17, P13, P12, E17, E18 |
| hold at FF, both modes | met at sign-off | bank +1.6 ps; tally +2.4 ps; top +4.0 ps (P17); B0 bank +1.5 ps, tally +2.4 ps, top +4.0 ps (P17) | B20, T17, P17, P12, E17, E18 |
| flat timing across the hierarchy | met | P17 with B20 and T17: no negative endpoint in func or shift mode at SS or FF (func at SS: top +0.4 ps, tally +1.9 ps, banks +22.2 to +29.6 ps); the check fails on the clock match below | P16, P17 |
| top clock at SS | the top's registers within 20 ps of each partition's, their spread within 80 ps | routed (`make clock-trees`): top's registers 603.6 ps, spread 26.3 ps; partitions' registers 621.8 to 635.7 ps, four more than 20 ps after | P16, P17 |
| slack of the B0 stages at A0 | at least 300 ps | bank arbiter 331.7 ps, tally compare 319.1 ps, routed and extracted | B19, T16 |
| B0 base-layer XOR against A0 | empty | 0 differences on M1 and below at every level of B0 and of B0 without the bank change | E15, E16, P12 |
| enqueue and transmit rate, random traffic | 0.75 and 1.5 a cycle | 0.980 and 1.776 | sign-off bench, B15 |
| enqueue and transmit rate, spread over banks | 1.0 and 2.0 a cycle | 1.000 and 2.000 | bench `spread` |
| transmit rate during an incast to one queue | 2.0 a cycle | 2.000, admissions 1.000 | bench `backpressure` |
| late drops during an incast decided in time | every one | 8 of 8 macros (0 misses) | bench `lanes` |
| admission verdict and chain response latency | 7 and 9 cycles | 6 and 6 | bench `latency` |
| SLVT share | 35% of cells | bank 0.0%, tally 2.2% placed | B9, T7 |
| partition utilization, spares included | 54% at RTL freeze, placed under the floorplan check's 56% | bank 50.3%; tally 54.0% at the outline and 58.4% placed | B9, T7 |
| outline | about 5:1 | 607.284 x 130.140 um, 4.7:1 | P5 |
| static IR drop | 3% a rail (partitions and top 1.5%) | every level passes the sign-off command's ir check (B20, T17, E17, E18, P17); the top reads 0.927% (VDD, at `u_tally`) and 0.722% (VSS, at `u_bank0`) with the straps at the partitions' centre columns (P12 without them 1.7141% and 1.7461%); with each partition's power spread over its M6 supply pins 0.313% and 0.399%; top and worst partition added: 1.521% (VDD) and 1.373% (VSS) against 3% (`make check-ir-sum`) | B20, T17, P12, P17 |
| spare cells | 2% of instances, each gate type and a spare flop in every 30 um square | bank 3.71%, tally 3.17%, top 4.98%, every tiled square served; spare pins without a VIA12: bank 1, tally 35, top 2 (P16 and P17; 3 on P13) | B19, T16, P13, P16, P17 |
| clock insertion, partitions | one target, 300 ps at SS | routed and extracted, after the ECO stage took off one root delay buffer in each: bank 293.1 ps (skew 65.6 ps), tally 293.1 ps (skew 53.8 ps) (T11 without it: 315.9 ps) | B17, T14 |
| scan chains | about 800 flops a chain | shift through every chain: bank 2 (longest 837), tally 12 (longest 732), top 25 with its partitions' (longest 837) | B19, T16, P12, P13 |
| four-state reset | no control output unknown | every level passes from X and from all ones | B19, T16, P12, P13 |
| mutants caught | 85% of all, 70% in control logic | bank 28 of 30 and 17 of 20; tally 28 of 30 and 20 of 20 with the new `lanes` case; survivors answered in `runs/mutants.rst`; top 90% and 85% with the `lanes` run's check of row 0 of every macro, which catches survivor 105 | M-T9, B14, T10, P4 |
| line and branch coverage | 90% | bank and tally pass the sign-off command's coverage check | B15, T11 |

## Open

- P17 signs off at the top in both revisions (SIGNOFF PASS under
  `--record`; B0 without the bank change passes its partial run). Release 1.0
  (commit `4dfcd10`) predates it: its tops fail the ir check, and no release
  run has been made of the commit that signs the top off.
- The top's clock match misses at SS (row `top_clock_match`): on P16 the
  registers of `u_bank1`, `u_bank2`, `u_bank3` and `u_tally` see `clk` 25.0
  to 32.1 ps after the top's 603.6 ps (`make clock-trees`), while the top's
  spread, 26.3 ps, is within 80. Three attempts are recorded in
  `runs/top_clock.rst`. The cause of what remains was read on P12: the ECO
  stage balances late arrivals with each partition's midway insertion from an
  ideal clock edge, which leaves the partitions 18.2 ps plus 6.9 ps late in
  the midway measure of the check and the port budgets. Balancing midway
  arrivals, with each partition's insertion as it sees the clock at the top,
  is not built. Flat timing (row `flat_timing`) fails on this alone: on P16
  with B20 and T17 it finds no negative endpoint in either mode at SS or FF.
- Spare pins without a VIA12 (row `spare_pin_vias`): the final stage takes
  off a spare output stub that meets a corner-spacing marker, 1 in the bank,
  35 in the tally and 2 at the top (P16), and B0 cannot rewire those pins on V1
  and above only.
- The testbench drives the core reset only in the first 0.4 cycles after a
  falling edge of `clk`, and does not simulate a synchronizer that takes a
  change one edge late. The core-reset rule for ring commands
  (`doc/interface.rst`, Resets) was seen to fail when moved by one ring
  cycle, or by one core cycle at one end (seed 819 of 1,000), but not when
  its other end or its bound after `rst_n` falls was moved
  (`runs/mutants.rst`).
- The tally's placed utilization (58.4%) is over the floorplan check's 56%,
  since placement repair adds 13.8% to the synthesized cells.
- The ECO stage's swap analysis cannot trust the timer once it has swapped
  cells between queries (it read the tally at -1130.7 ps where a fresh session
  read +5.2 ps), so the swaps are checked in a session of their own; a slew
  pass in the timer crashed it (an assertion in its edge table), so the drivers
  of pins near the slew limit are changed in the database instead.
- The ECO stage's slew list (the check session's `report_check_types`)
  reads the tally macros' write-mask pins at up to 1.58 ns, where a path
  report on T10's final SPEF reads 101 ps at such a pin and sign-off about
  15 ps at macro 5's; the stage skips macro pins, whose views carry no slew
  limit, and the cause of the listing is not found.
- The tally's routing needs about 25 GB at eight threads, and the final
  stage's router check needed 40 GB over the whole tally until it was split
  into strips.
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
| `make b0-bench` | runs B0's twelve testbench runs (eleven with `B0_BANK=a0`) |
| `make b0-directed` | runs `reclaim` and `small_queue` on A0, where they must fail, and on B0 (`small_queue` only with `B0_BANK=a0`) |

The sign-off configurations are `signoff/pbm_bank_b0.toml`,
`signoff/pbm_tally_b0.toml` and `signoff/pbm_b0.toml`
(`-D revision=b0_bank_a0` for the A0 banks). Each starts from A0's final
database with placement, base layers, M1, pins and the clock tree frozen.
`make b0-layout` lays B0 out on A0's final partitions (`runs/b0_layout.rst`):
it rewires the spares with no cell added, moved or resized, routes the
changed nets in a scratch session that holds every other net, and lands each
pin on its A0 VIA12, or wholly inside the pin where it had none, so that M1
and the layers under it stay as they were. The B0 top is A0's top layout over
the B0 partitions' views and streams: `flow/openroad/b0_top.tcl` writes its
database from A0's top DEF over the B0 partitions' abstracts, and its
base-layer XOR against A0 treats each partition as a block of its own
(`runs/checks.rst`). B0 without the bank change is the same top over A0's
banks and the B0 tally, and its testbench leaves out the bank change's runs
(`eco/b0_bench_reclaim.patch`), which fail on A0's banks.

In release 1.0 both B0 partitions pass `signoff run --release` (E15 on B19,
E16 on T16, 30 checks each), with `reclaim_share` 0.407 (0.000 on A0) and 52
admissions below 16 cells with no miss; the base-layer XOR against A0 is
empty at every level, B0 without the bank change included; the B0 top and B0
without the bank change are in the status table above. Earlier B0 runs are
in `runs/b0_layout.rst` and `runs/runs.rst`.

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
| `make signoff` | every level to GDS, `signoff run --record` on each (`SIGNOFF_FLAGS=--release` for the release bars), then the project's own checks |
| `make handoff` | GDS, LEF, Liberty and SPEF (SS, TT, FF), netlist and SDC of both modes for every level, and the ECO scripts, in `build/handoff/a0` and `build/handoff/b0` with a manifest (Integration notes, Hand-off views) |
| `make checks`, `make check-cases` | scan shift, four-state reset, spare and outline checks, the IR drop of top and partition added on each rail, the top's IR drop with each partition's current on its pins, and each of them on its bad input |
| `make flat-timing`, `make clock-trees`, `make corridors` | flat timing in `sta`, clock insertion and skew of each level, the top's corridor density |
| `make floorplan-check` | the utilization, Vt, floorplan and scan checks of the placed partitions |

The sign-off command's ir check at the top puts each partition's whole
current into one column of nodes under the partition's centre. The top's grid
therefore has M7 straps of both nets beside those columns, and the command's
figure then stays within the top's share. `scripts/ir_spread.py` (`make
check-ir-spread`) gives the project's own estimate of the top's drop with the
current where a real grid carries it. It spreads each partition's power from
its own run evenly over its M6 supply pins, sets the top's cells at their power
from the top's run, solves the grid that OpenROAD exports in ngspice at the
typical corner (0.70 V) and holds each rail to the top's 1.5%.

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
