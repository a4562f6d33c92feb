#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gates
from gate_netlist import say, fail

# valid, ready and credit handshakes, packet ends and the tally's status outputs
CONTROL = re.compile(r"(valid|ready|credit|last|open|full)$")

STARTS = {"x": "", "one": "+flops_one"}

# least reset lengths from the integration notes, Resets; a partition's
# synchronous rst_n is held as long as the core reset
RESET_HOLD = {"rst_n": ("clk", 16), "mgmt_rst_n": ("mgmt_clk", 8)}


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is X or Z after reset.")
    parser.add_argument("level", help="pbm_bank, pbm_tally or pbm")
    parser.add_argument("netlist", help="gate netlist, or a database to write one from")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=NETLIST",
                        help="gate netlist or database of a partition that the level instantiates")
    parser.add_argument("--run-cycles", type=int, default=128, help="clk cycles after the last reset ends")
    parser.add_argument("--start", choices=sorted(STARTS), action="append",
                        help="initial state of flops and macro words (default: x, then one)")
    parser.add_argument("--out", help="work folder (default build/LEVEL/reset_four_state)")
    args = parser.parse_args()
    out = args.out or os.path.join("build", args.level, "reset_four_state")
    os.makedirs(out, exist_ok=True)
    started = time.time()

    # read the level and its partitions, and the models of their masters
    design = gates.design(args.level)
    modules, files, masters, macros, cells = gates.read_level(args.level, args.netlist, args.partition, out)
    top = modules[args.level]
    empty = []
    for master in sorted(masters - macros - set(cells)):
        users = [pins for module in modules.values()
                 for inst_master, pins in module.instances.values() if inst_master == master]
        if gates.PHYSICAL_ONLY.match(master) and not any(users):
            empty.append(master)
        else:
            fail(f"no model or netlist for {master}")
    models = os.path.join(out, "cells.v")
    gates.write_models(cells, models)
    with open(models, "a") as handle:
        for master in empty:
            handle.write(f"module {master} ();\nendmodule\n")
    files += [models] + sorted(os.path.join("models", name + ".sv") for name in macros)
    say(f"{len(cells)} cell models from Liberty, {len(macros)} macro models")

    # find the macro words that the all-ones start fills
    memories = []
    for path, module in macro_paths(modules, args.level, "dut"):
        depth = int(re.search(r"_(\d+)x\d+$", module).group(1))
        memories.append((path, depth))
    controls = [port for port, (direction, bits) in top.ports.items()
                if direction == "output" and CONTROL.search(port) and port != "scan_out"]
    if not controls:
        fail(f"{args.level} has no control outputs")
    say(f"control outputs: {', '.join(controls)}")

    # build once, run from each start
    testbench = write_testbench(out, args.level, top, design, controls, memories,
                                args.run_cycles)
    binary = os.path.join(out, "simulation.vvp")
    log = os.path.join(out, "build.log")
    say(f"building with Icarus ({len(files)} files)")
    with open(log, "w") as handle:
        result = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "reset_tb", testbench] + files,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(open(log).read()[-3000:])
        fail(f"Icarus could not build the simulation (see {log})")

    failures = 0
    for start in args.start or ["x", "one"]:
        say(f"running from {start}, every reset held for its least time")
        run_log = os.path.join(out, f"run_{start}.log")
        command = ["vvp", "-n", binary] + ([STARTS[start]] if STARTS[start] else [])
        begun = time.time()
        result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
        with open(run_log, "w") as handle:
            handle.write(result.stdout + result.stderr)
        samples = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("SAMPLE ")]
        if result.returncode != 0 or len(samples) != args.run_cycles:
            print(result.stdout[-2000:], result.stderr[-2000:])
            fail(f"the run from {start} stopped early ({len(samples)} samples, see {run_log})")
        say(f"{len(samples)} samples in {time.time() - begun:.0f} s")

        # require 0 or 1 on every control output once every reset has ended
        unknown = {}
        for sample in samples:
            cycle, values = sample[0], sample[1:]
            for port, value in zip(controls, values):
                if value not in ("0", "1"):
                    unknown.setdefault(port, []).append((int(cycle), value))
        for port, seen in unknown.items():
            cycle, value = seen[0]
            when = f"{cycle + 1} cycles after the last release"
            say(f"{port} is {value} in {len(seen)} of {len(samples)} samples, first {when}")
        last = dict(zip(controls, samples[-1][1:]))
        say("at the end: " + " ".join(f"{port}={value}" for port, value in last.items()))
        say(f"FIGURE reset_unknown_controls_{args.level}_{start} {len(unknown)}")
        failures += len(unknown)

    say(f"{time.time() - started:.0f} s")
    if failures:
        fail(f"{failures} control outputs of {args.level} unknown after reset")
    say(f"PASS: {len(controls)} control outputs of {args.level} known after reset, "
        f"from {' and '.join(args.start or ['x', 'one'])}")


def macro_paths(modules, name, path):
    """Yield the hierarchical path and module of every macro under a module."""
    for instance, (master, _) in modules[name].instances.items():
        child = f"{path}.{escape(instance)}"
        if master in modules:
            yield from macro_paths(modules, master, child)
        elif os.path.exists(os.path.join("models", master + ".sv")):
            yield child, master


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def write_testbench(out, level, top, design, controls, memories, run_cycles):
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    resets = {reset["port"]: reset["active"] for reset in [design.get("reset")] + design.get("more_resets", []) if reset}
    for port in resets:
        if port not in RESET_HOLD or RESET_HOLD[port][0] not in clocks:
            fail(f"no hold time known for the reset {port}")
    core = design["clocks"][0]["port"]
    connections = []
    for port, (direction, bits) in top.ports.items():
        if direction == "output":
            value = f"{port}_seen" if port in controls else ""
        elif port in clocks:
            value = f"clock_{port}"
        elif port in resets:
            value = f"{'!' if resets[port] == 'low' else ''}asserted_{port}"
        elif port.endswith("_ready"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    lines = ["`timescale 1ns/1ps", "module reset_tb;"]
    for port, period in clocks.items():
        lines += [f"  logic clock_{port} = 1'b0;", f"  always #{period / 2} clock_{port} = ~clock_{port};"]
    for port in controls:
        lines.append(f"  wire {port}_seen;")
    lines.append("")
    for port in resets:
        clock, cycles = RESET_HOLD[port]
        lines += [f"  // hold {port} for {cycles} {clock} cycles",
                  f"  logic asserted_{port} = 1'b1;",
                  f"  initial begin repeat ({cycles}) @(posedge clock_{clock}); @(negedge clock_{clock}); "
                  f"asserted_{port} = 1'b0; end"]
    lines += ["", f"  {level} dut (", ",\n".join(connections), "  );", ""]
    lines += ["  // fill every macro word for the all-ones start", "  initial begin",
              '    if ($test$plusargs("flops_one")) begin']
    for path, depth in memories:
        lines.append(f"      for (int word = 0; word < {depth}; word++) {path}.mem[word] = '1;")
    lines += ["    end", "  end", ""]
    released = " && ".join(f"!asserted_{port}" for port in resets) or "1'b1"
    samples = " ".join(["%0d"] + ["%b"] * len(controls))
    values = ", ".join(["cycle"] + [f"{port}_seen" for port in controls])
    lines += [
        "  initial begin",
        f"    wait ({released});",
        f"    for (int cycle = 0; cycle < {run_cycles}; cycle++) begin",
        f"      @(negedge clock_{core});",
        f'      $display("SAMPLE {samples}", {values});',
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    path = os.path.join(out, "reset_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


if __name__ == "__main__":
    main()
