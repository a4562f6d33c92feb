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

![Placed top level](runs/img/pbm_place.png)

## Targets and results

Figures of the current databases (runs B4, T5 and P3 in `runs/runs.rst`) are
from placement: ideal clocks, placement parasitics, and partition abstracts at
the top, so they are estimates and nothing here is signed off.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 1.125 GHz, placed | within 44 ps of the period at placement; met at sign-off | bank +2 ps, tally -17 ps, top +4 ps | B4, T5, P3 |
| hold at FF, placed, before hold repair | met at sign-off | bank -5 ps, tally -3 ps, top +1 ps | B4, T5, P3 |
| slack of the B0 stages at A0 | at least 300 ps | bank arbiter 351 ps, tally compare 328 ps | B4, T5 |
| enqueue and transmit rate, random traffic | 0.75 and 1.5 a cycle | 0.98 and 1.776 | bench `workload` |
| enqueue and transmit rate, spread over banks | 1.0 and 2.0 a cycle | 1.000 and 2.000 | bench `spread` |
| admission verdict latency | 7 cycles | 6 | bench `latency` |
| chain response latency | 9 cycles | 6 | bench `latency` |
| SLVT share | 35% of cells | bank 0.2%, tally 1.4%, top 1.2% | B4, T5, P3 |
| partition utilization, spares included | 54% at RTL freeze | bank 49.2% (set by the macros), tally 54.0% from the netlist and 56.0% placed | B4, T5 |
| outline | about 5:1 | 612.8 x 130.1 um, 4.7:1 | P3 |
| channels between partitions | 12 um | 6 um | P3 |
| routing layers | partitions M1 to M6, top M1 to M7 | signals on M2 to M6 and M2 to M7 | flow settings |
| global-route overflow after placement | none before detailed routing | bank 0, tally 0, top 805 | B4, T5, P3 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, 17 of 20 | `make ci` |
| static IR drop | 3% a rail | not measured yet | none |
| spare cells | 2% of instances at each level | area reserved in the outline, cells not placed yet | none |

## Status

The specification, the RTL of all levels at full size (four banks of eight
128x64 macros and a tally of eight 64x64 macros, 40 macros in all), the
testbench with its reference model, the constraints and the flow through
detailed placement are in place. `signoff run signoff/pbm.toml --only
lock,design,bench,mutants` passes, and `signoff run --early` passes on the
placed bank and on the synthesized tally and top. `BANK_CELLS` stays at 2,048
after trial synthesis at three sizes (112,109 cells in all).

Open: clock trees, routing, GDS, spare cells, IR drop and the full sign-off run
at every level; the four-state reset simulation, the scan shift simulation and
flat timing; the top's 805 vertical overflow at global routing; and the tally's
placed utilization, which reads 56.0% against the floorplan check's ceiling of
56% (listed in `signoff/pending`). Six drawn mutants survive; three change no output, and three change only
timing or an idle macro read that the specification leaves free
(`runs/mutants.rst`). The figures in this README come from the flow and RTL of
commit `7f2d28c` and the report changes that follow it.

## Using the repository

You need the machine's EDA tools on `PATH` (`yosys` with `read_slang`,
`openroad` and `verilator`), the Python of `$PYTHON_EXE` with KLayout's module
for the layout pictures, OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`
(default `/opt/orfs/flow`), and the sign-off command `signoff`, which is the
project's sign-off: only its `SIGNOFF PASS` signs a level off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/pbm.toml --only lock,design,bench,mutants`, the bank partition through placement, `signoff run --early` on every level, and the floorplan and scan check |
| `make bench` | builds the testbench with Verilator and runs every run |
| `make synth` | synthesizes the three levels |
| `make trial` | synthesizes every level at `BANK_CELLS` of 1,536, 2,048 and 2,560 |
| `make place` | takes the partitions and the top through detailed placement |
| `make floorplan-check` | the utilization, Vt, floorplan and scan checks of the placed partitions |

Everything is built under `build/`. A stage is redone when the content of its
inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `pbm_pkg.sv` holds the sizes |
| `models/` | behavioural models of the two register-file macros |
| `tb/` | the self-checking testbench and its reference model |
| `tests/` | unit benches of the partitions and the clock-gate model for simulation |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys synthesis and the OpenROAD stages |
| `scripts/` | the project's own checks, cell counts and content stamps |
| `designs/`, `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits |
| `doc/` | the specification, plan, constraints, integration notes and design review |
| `runs/` | the run table and the records of the runs that decided something |
