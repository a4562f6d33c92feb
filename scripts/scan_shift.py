#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gates
from gate_netlist import say, fail

SHIFT_PERIOD_NS = 10


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a gate netlist.")
    parser.add_argument("level", help="pbm_bank, pbm_tally or pbm")
    parser.add_argument("netlist", help="final.v, or a database to write one from")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=NETLIST",
                        help="netlist or database of a partition that the level instantiates")
    parser.add_argument("--own-chains-only", action="store_true",
                        help="stub the partitions and flush only the chains that avoid them")
    parser.add_argument("--margin", type=int, default=128, help="cycles beyond the longest chain")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--out", help="work folder (default build/LEVEL/scan_shift)")
    args = parser.parse_args()
    out = args.out or os.path.join("build", args.level, "scan_shift")
    os.makedirs(out, exist_ok=True)
    started = time.time()

    # read the level and its partitions, and the models of their masters
    design = gates.design(args.level)
    modules, files, masters, macros, cells = gates.read_level(args.level, args.netlist, args.partition, out)
    top = modules[args.level]
    stubs = {}
    for master in sorted(masters - macros - set(cells)):
        users = [(module, pins) for module in modules.values()
                 for inst_master, pins in module.instances.values() if inst_master == master]
        if master in design.get("macros", []) and args.own_chains_only:
            stubs[master] = users[0][1]
        elif gates.PHYSICAL_ONLY.match(master) and not any(pins for _, pins in users):
            stubs[master] = {}
        else:
            fail(f"no model or netlist for {master}")
    models = os.path.join(out, "cells.v")
    gates.write_models(cells, models)
    files += [models] + [os.path.join("models", name + ".sv") for name in sorted(macros)]
    say(f"{len(cells)} cell models from Liberty, {len(macros)} macro models, "
        f"{len(stubs)} stubs ({', '.join(sorted(stubs)) or 'none'})")

    # trace the chains of each partition, then of the level through them
    through = {}
    for name in modules:
        if name != args.level:
            chains, problems = trace(modules[name], cells, {})
            if problems:
                for problem in problems:
                    say(f"{name}: {problem}")
                fail(f"chains of {name} are broken")
            through[name] = chains
            for chain, (flops, invert, path) in sorted(chains.items()):
                say(f"{name} chain {chain}: {flops} flops, {'inverting' if invert else 'not inverting'}")
    chains, problems = trace(top, cells, through, skip=set(stubs) if args.own_chains_only else set())
    for problem in problems:
        say(problem)

    # shift a random pattern through every traced chain at once
    width = len(top.ports["scan_in"][1])
    traced = {chain: info for chain, info in chains.items() if isinstance(info, tuple)}
    skipped = sorted(chain for chain, info in chains.items() if info == "stubbed")
    if not traced:
        fail("no chain traced")
    longest = max(flops for flops, _, _ in traced.values())
    cycles = longest + args.margin
    for chain, (flops, invert, path) in sorted(traced.items()):
        say(f"chain {chain}: {flops} flops, {'inverting' if invert else 'not inverting'}, via {path}")
    for chain in skipped:
        say(f"chain {chain}: passes a stubbed partition, not flushed here")
    patterns = {}
    for chain in range(width):
        generator = random.Random(1000 + chain)
        patterns[chain] = [generator.getrandbits(1) for _ in range(cycles)]
    testbench = write_testbench(out, args.level, top, design, patterns, cycles, stubs)
    say(f"shifting {cycles} cycles with {args.simulator}")
    lines = simulate(args.simulator, out, testbench, files)

    # compare each scan_out with its scan_in, delayed and inverted as traced
    outputs = [line.split()[1] for line in lines if line.startswith("OUT ")]
    if len(outputs) != cycles:
        fail(f"expected {cycles} samples of scan_out, read {len(outputs)}")
    failures = len(problems)
    for chain, (flops, invert, _) in sorted(traced.items()):
        column = width - 1 - chain
        wrong = []
        for cycle in range(flops, cycles):
            seen = outputs[cycle][column]
            expected = str(patterns[chain][cycle - flops] ^ invert)
            if seen != expected:
                wrong.append((cycle, seen, expected))
        compared = cycles - flops
        if wrong:
            failures += 1
            cycle, seen, expected = wrong[0]
            say(f"chain {chain}: {len(wrong)} of {compared} bits wrong, first at cycle {cycle} "
                f"(saw {seen}, expected {expected})")
        else:
            say(f"chain {chain}: {compared} bits out as shifted in")
    say(f"FIGURE scan_chains_{args.level} {len(traced)}")
    say(f"FIGURE scan_longest_chain_{args.level} {longest}")
    say(f"FIGURE scan_shift_failures_{args.level} {failures}")
    say(f"{time.time() - started:.0f} s")
    if failures:
        fail(f"{failures} chain faults in {args.level}")
    note = f", {len(skipped)} chains through stubbed partitions not flushed" if skipped else ""
    counted = f"{len(traced)} chain{'s' if len(traced) != 1 else ''}"
    say(f"PASS: {counted} of {args.level} shift, longest {longest} flops{note}")


def trace(module, cells, through, skip=()):
    """Follow each chain from scan_in through buffers, inverters, scan flops and
    partitions to scan_out. Return {chain: (flops, inversion, path)}, with None
    for a broken chain and "stubbed" for one through a stub, and the problems."""
    alias = {}

    def find(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in module.assigns:
        alias[find(left)] = find(right)

    # list the loads of each net, bus pins bit by bit
    loads = {}
    for instance, (master, pins) in module.instances.items():
        for pin, nets in pins.items():
            names = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - bit}]" for bit in range(len(nets))]
            for name, net in zip(names, nets):
                loads.setdefault(find(net), []).append((instance, name))
    ports_out = {find(net): net for net in module.ports.get("scan_out", ("", []))[1]}

    # sort the masters into buffers, inverters and scan flops
    kinds = {}
    for name, cell in cells.items():
        pins = cell["pins"]
        inputs = [pin for pin in pins if pins[pin]["direction"] == "input"]
        outputs = [pin for pin in pins if pins[pin]["direction"] == "output"]
        state = cell["state"]
        if not state and not cell["clock_gate"] and len(inputs) == 1 and len(outputs) == 1:
            function = pins[outputs[0]]["function"]
            values = [gates.evaluate(function, {inputs[0]: bit}) for bit in (0, 1)]
            if values in ([0, 1], [1, 0]):
                kinds[name] = ("pass", inputs[0], outputs[0], values[0])
        elif state and state["kind"] == "ff" and "SI" in pins and len(outputs) == 1:
            variable, complement = state["variables"]
            held = gates.evaluate(state["next_state"], {"SI": 1, "SE": 1})
            seen = gates.evaluate(pins[outputs[0]]["function"], {variable: held, complement: 1 - held})
            kinds[name] = ("flop", "SI", outputs[0], 1 - seen)

    def next_stop(net):
        """Return the stops reachable from a net through buffers and inverters."""
        stops = []
        frontier = [(find(net), 0)]
        while frontier:
            net, invert = frontier.pop()
            if net in ports_out:
                stops.append(("port", ports_out[net], invert))
            for instance, pin in loads.get(net, []):
                master = module.instances[instance][0]
                kind = kinds.get(master)
                if kind and kind[0] == "pass" and pin == kind[1]:
                    output = module.instances[instance][1].get(kind[2])
                    if output:
                        frontier.append((find(output[0]), invert ^ kind[3]))
                elif kind and kind[0] == "flop" and pin == "SI":
                    stops.append(("flop", instance, invert))
                elif master in through or master in skip:
                    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if match:
                        stops.append(("partition", (instance, int(match.group(1))), invert))
        return stops

    chains = {}
    problems = []
    on_chain = set()
    for index, start in enumerate(reversed(module.ports.get("scan_in", ("", []))[1])):
        chain = int(re.search(r"\[(\d+)\]", start).group(1)) if "[" in start else index
        net = start
        flops = 0
        invert = 0
        path = []
        while True:
            stops = next_stop(net)
            if len(stops) != 1:
                problems.append(f"chain {chain}: {len(stops)} successors after {flops} flops "
                                f"at net {net} ({', '.join(str(stop[1]) for stop in stops[:4])})")
                chains[chain] = None
                break
            kind, where, parity = stops[0]
            invert ^= parity
            if kind == "port":
                if where != f"scan_out[{chain}]":
                    problems.append(f"chain {chain}: ends at {where}")
                    chains[chain] = None
                else:
                    chains[chain] = (flops, invert, ", ".join(path) or "own flops only")
                break
            if kind == "flop":
                if where in on_chain:
                    problems.append(f"chain {chain}: loops back to {where}")
                    chains[chain] = None
                    break
                on_chain.add(where)
                flops += 1
                kind_info = kinds[module.instances[where][0]]
                invert ^= kind_info[3]
                output = module.instances[where][1].get(kind_info[2])
                if not output:
                    problems.append(f"chain {chain}: {where} has no output net")
                    chains[chain] = None
                    break
                net = output[0]
                continue
            instance, partition_chain = where
            master = module.instances[instance][0]
            if master in skip:
                chains[chain] = "stubbed"
                break
            inner = through[master].get(partition_chain)
            outputs = module.instances[instance][1].get("scan_out", [])
            if not isinstance(inner, tuple) or partition_chain >= len(outputs):
                problems.append(f"chain {chain}: {instance} has no chain {partition_chain} through it")
                chains[chain] = None
                break
            flops += inner[0]
            invert ^= inner[1]
            path.append(f"{instance} chain {partition_chain}")
            net = outputs[-1 - partition_chain]

    # require every scan flop on a chain
    scan_flops = [instance for instance, (master, _) in module.instances.items()
                  if kinds.get(master, ("",))[0] == "flop"]
    off = sorted(set(scan_flops) - on_chain)
    if off and all(isinstance(info, tuple) for info in chains.values()):
        problems.append(f"{len(off)} scan flops on no chain, for example {', '.join(off[:3])}")
    return chains, problems


def write_testbench(out, level, top, design, patterns, cycles, stubs):
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = {reset["port"]: 1 if reset["active"] == "low" else 0
              for reset in [design.get("reset", {})] + design.get("more_resets", []) if reset}
    width = len(top.ports["scan_in"][1])
    with open(os.path.join(out, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(width))) + "\n")
    connections = []
    for port, (direction, bits) in top.ports.items():
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif port in clocks:
            value = "clock"
        elif port in resets:
            value = f"1'b{resets[port]}"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  logic clock = 1'b0;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];",
        "",
        f"  {level} dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  always #{SHIFT_PERIOD_NS / 2} clock = ~clock;",
        "",
        "  initial begin",
        f'    $readmemb("{os.path.abspath(os.path.join(out, "pattern.mem"))}", pattern);',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge clock);",
        '      $display("OUT %b", scan_out);',
        "      scan_in = pattern[cycle];",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    # Stub the partitions left out with inputs only, of the widths that the
    # level connects, so that the nets they would drive float.
    for master, pins in stubs.items():
        ports = ", ".join(pins)
        lines.append(f"module {master} ({ports});")
        for pin, nets in pins.items():
            lines.append(f"  input [{len(nets) - 1}:0] {pin};")
        lines += ["endmodule", ""]
    path = os.path.join(out, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def simulate(simulator, out, testbench, files):
    log = os.path.join(out, "simulation.log")
    if simulator == "verilator":
        build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "-j", "4",
                 "-Mdir", os.path.join(out, "obj"), "-o", "simulation", testbench] + files
        run = [os.path.join(out, "obj", "simulation")]
    else:
        binary = os.path.join(out, "simulation.vvp")
        build = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", testbench] + files
        run = ["vvp", "-n", binary]
    say("building the simulation")
    with open(log, "w") as handle:
        result = subprocess.run(build, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(open(log).read()[-3000:])
        fail(f"{simulator} could not build the simulation (see {log})")
    say("running")
    result = subprocess.run(run, capture_output=True, text=True, timeout=1800)
    with open(log, "a") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail(f"the simulation stopped with status {result.returncode}")
    return result.stdout.splitlines()


if __name__ == "__main__":
    main()
