#!/usr/bin/env python3
"""Top IR drop with the partitions' current on their pins"""

import argparse
import csv
import gzip
import json
import os
import re
import subprocess
import sys
import tomllib

RAILS = ("VDD", "VSS")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")

# the typical corner that the sign-off command judges static drop at
TYPICAL_LIBERTY = os.path.join(PLATFORM, "lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz")

# the current placed on each rail must match the reports' power
POWER_TOLERANCE = 0.005

TAP = ".ir_tap_"

# a node of an exported network, such as ITermNode_M1_198180_67770 (database units)
NODE = re.compile(r"(ITermNode|BPinNode|Node)_(\w+?)_(-?\d+)_(-?\d+)")


def say(message):
    print(message, flush=True)


def read_report(folder, failures):
    """Return a level's report, or None when it is missing or unreadable."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        failures.append(f"no report {path}")
        return None
    say(f"reading {path}")
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        failures.append(f"{path} does not read as JSON: {error}")
        return None


def power_of(report, folder, failures):
    """Return a level's power in mW from its passed power check, or None."""
    check = (report.get("checks") or {}).get("power")
    if not check:
        failures.append(f"{folder}: the report holds no power check")
        return None
    if check.get("status") != "pass":
        failures.append(f"{folder}: its power check says {check.get('status')}, so its figure can't stand")
        return None
    figure = (check.get("figures") or {}).get("power_mw") or {}
    if not isinstance(figure.get("value"), (int, float)):
        failures.append(f"{folder}: the power check gives no power_mw figure")
        return None
    return float(figure["value"])


def read_instance_powers(folder, partition_masters, failures):
    """Return the top's own cells and their power in W from the power check's instance table."""
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        failures.append(f"no instance power table {path}")
        return None
    say(f"reading {path}")
    powers = {}
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, [])
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            failures.append(f"{path}: header not understood: {header}")
            return None
        total = header.index("total_w")
        for row in rows:
            if len(row) != len(header):
                failures.append(f"{path}: line not understood: {row}")
                return None
            # partitions take their own run's figure
            if row[1] in partition_masters:
                say(f"  {row[0]} ({row[1]}) set from its own run instead of {float(row[total]) * 1000:.3f} mW")
                continue
            try:
                powers[row[0]] = float(row[total])
            except ValueError:
                failures.append(f"{path}: power not understood: {row}")
                return None
    return powers


def supply_of(liberty):
    """Nominal voltage of a Liberty file."""
    opener = gzip.open if liberty.endswith(".gz") else open
    with opener(liberty, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)", line)
            if match:
                return float(match.group(1))
    return None


def read_powers(path):
    """Instance powers in W from a file of name and watts lines."""
    powers = {}
    with open(path) as handle:
        for line in handle:
            name, watts = line.rstrip("\n").split("\t")
            powers[name] = float(watts)
    return powers


def read_sources(path):
    """Each rail's source shapes as (layer, x1, y1, x2, y2) in database units."""
    sources = {rail: [] for rail in RAILS}
    with open(path) as handle:
        for line in handle:
            rail, layer, *box = line.split()
            sources[rail].append((layer, *map(int, box)))
    return sources


def solve_rail(rail, folder, sources, powers, supply, unit, failures):
    """Solve one rail's exported network in ngspice with every instance's current at its node.

    Returns the drop in mV at each instance's node as {instance: (mV, x, y)}, the
    solver's own drop at the same nodes, and the current placed in A."""
    network = os.path.join(folder, f"{rail}.sp")
    voltages = os.path.join(folder, f"{rail}.voltage.csv")
    for path in (network, voltages):
        if not os.path.isfile(path):
            failures.append(f"{rail}: OpenROAD wrote no {path}")
            return None

    # name a SPICE node for each network node; the pins' nodes are the reference
    names = {}
    feeds = 0
    source_layers = {box[0] for box in sources[rail]}

    def node(name):
        nonlocal feeds
        if name not in names:
            match = NODE.fullmatch(name)
            if not match:
                raise ValueError(f"node not understood: {name}")
            layer, x, y = match.group(2), int(match.group(3)), int(match.group(4))
            fed = match.group(1) != "ITermNode" and layer in source_layers and any(
                layer == box[0] and box[1] <= x <= box[3] and box[2] <= y <= box[4] for box in sources[rail])
            feeds += fed
            names[name] = "0" if fed else f"n{len(names) + 1}"
        return names[name]

    deck_path = os.path.join(folder, f"{rail}.cir")
    complete = False
    resistors = 0
    with open(network) as handle, open(deck_path, "w") as deck:
        deck.write(f"* {rail} drop with each partition's current on its pins\n")
        for line in handle:
            if line.startswith("* Sinks"):
                complete = True
                break
            if not line.startswith("R"):
                continue
            fields = line.split()
            first, second = node(fields[1]), node(fields[2])
            if first != second:
                resistors += 1
                deck.write(f"R{resistors} {first} {second} {fields[3].split('=')[1]}\n")

        # Draw each instance's current at its node. The voltage file keeps the
        # database's escapes in names, which the power tables leave out.
        with open(voltages) as table:
            rows = list(csv.DictReader(table))
        placed = {}
        amps = 0.0
        for row in rows:
            name = row["Instance"].replace("\\", "")
            watts = powers.get(name, 0.0)
            if watts == 0.0 or name in placed:
                continue
            spot = f"ITermNode_{row['Layer']}_{round(float(row['X location']) * unit)}_{round(float(row['Y location']) * unit)}"
            if spot not in names:
                failures.append(f"{rail}: {name} has no node in the exported network")
                continue
            placed[name] = spot
            amps += watts / supply
            deck.write(f"I{len(placed)} {names[spot]} 0 {watts / supply:.9g}\n")
        deck.write(".options klu\n.control\nset filetype=ascii\nop\n")
        deck.write(f"write {rail}.raw\n.endc\n.end\n")
    if not complete or resistors == 0:
        failures.append(f"{rail}: the exported network {network} ends before its list of sinks")
        return None
    if feeds == 0:
        failures.append(f"{rail}: no node of the network lies on the pins")
        return None
    say(f"  {rail}: {resistors} resistors, {len(names)} nodes, {feeds} on the pins, "
        f"{amps * 1000:.2f} mA at {len(placed)} instances")

    # solve
    log = os.path.join(folder, f"{rail}.ngspice.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["ngspice", "-b", os.path.basename(deck_path)], cwd=folder,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
        status = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        status = error
    raw = os.path.join(folder, f"{rail}.raw")
    if status != 0 or not os.path.isfile(raw):
        failures.append(f"{rail}: ngspice did not solve the network ({status}), see {log}")
        return None

    # read the node voltages
    with open(raw) as handle:
        text = handle.read().split("\n")
    count = int(next(line for line in text if line.startswith("No. Variables:")).split()[-1])
    start = text.index("Variables:")
    variables = [text[start + 1 + index].split()[1] for index in range(count)]
    values = []
    for line in text[text.index("Values:") + 1:]:
        values.extend(float(token) for token in line.split()[-1:])
    volts = dict(zip(variables, values))

    drops = {}
    own = {}
    for row in rows:
        name = row["Instance"].replace("\\", "")
        spot = f"ITermNode_{row['Layer']}_{round(float(row['X location']) * unit)}_{round(float(row['Y location']) * unit)}"
        if names.get(spot, "0") == "0":
            continue
        drops[name] = (max(0.0, -1000.0 * volts[f"v({names[spot]})"]), float(row["X location"]), float(row["Y location"]))
        solver = float(row["Voltage"])
        own[name] = 1000.0 * (supply - solver if rail == "VDD" else solver)
    return drops, own, amps


def main():
    parser = argparse.ArgumentParser(description="Solve the top's static IR drop with each partition's "
                                     "power spread evenly over its M6 supply pins.")
    parser.add_argument("database", help="the top's database, such as build/pbm/final.odb, or a DEF")
    parser.add_argument("--lef", action="append", default=[], help="the partitions' LEFs, for a DEF")
    parser.add_argument("--top", help="the top's sign-off folder, such as build/signoff/pbm")
    parser.add_argument("--partition", action="append", required=True, help="a partition's sign-off folder")
    parser.add_argument("--limits", default="signoff/pbm.limits.toml", help="the top's limits")
    parser.add_argument("--piece", type=float, default=0.54, help="um of pin strap for each tap")
    parser.add_argument("--out", default="build/pbm/checks/ir_spread")
    parser.add_argument("--without-top-cells", action="store_true",
                        help="leave the top's own cells out, for a database with none placed yet")
    args = parser.parse_args()
    failures = []
    os.makedirs(args.out, exist_ok=True)

    # read the limit and the supply
    limit_pct = None
    try:
        with open(args.limits, "rb") as handle:
            limit_pct = tomllib.load(handle)["limits"]["ir_drop_pct"]
        say(f"limit {limit_pct}% a rail at the top, from {args.limits}")
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        failures.append(f"no ir_drop_pct limit in {args.limits}: {error}")
    supply = supply_of(TYPICAL_LIBERTY) if os.path.isfile(TYPICAL_LIBERTY) else None
    if supply is None:
        failures.append(f"no nominal voltage in {TYPICAL_LIBERTY}")
    else:
        say(f"typical corner at {supply:.2f} V, from {os.path.basename(TYPICAL_LIBERTY)}")

    # read each partition's power from its own run
    partitions = {}
    for folder in args.partition:
        report = read_report(folder, failures)
        if report is None:
            continue
        master = report.get("top")
        power = power_of(report, folder, failures)
        if master and power is not None:
            partitions[master] = power
            say(f"{master}: {power:.2f} mW from its own run, which says {report.get('verdict')}")
        elif not master:
            failures.append(f"{folder}: the report names no top design")

    # read the top's own cells from the top's run
    powers = {}
    if args.without_top_cells:
        say("NOTE: the top's own cells are left out")
    elif not args.top:
        failures.append("no top sign-off folder given for the top's own cells")
    else:
        report = read_report(args.top, failures)
        if report is not None:
            total = power_of(report, args.top, failures)
            powers = read_instance_powers(args.top, partitions, failures)
            if total is not None and powers is not None:
                say(f"top: {total:.2f} mW in its power check, {sum(powers.values()) * 1000:.2f} mW "
                    f"in {len(powers)} cells of its own")

    if not os.path.isfile(args.database):
        failures.append(f"no such input {args.database}")
    if failures:
        for failure in failures:
            say(f"FAIL: {failure}")
        sys.exit(1)

    # hand the powers to OpenROAD
    partition_file = os.path.join(args.out, "partitions.txt")
    with open(partition_file, "w") as handle:
        for master, power in partitions.items():
            handle.write(f"{master}\t{power / 1000.0:.9g}\n")
    power_file = os.path.join(args.out, "top_cells.txt")
    with open(power_file, "w") as handle:
        for name, watts in powers.items():
            handle.write(f"{name}\t{watts:.9g}\n")

    # place the taps and export both rails
    log = os.path.join(args.out, "openroad.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_spread.tcl")
    environment = dict(os.environ, IR_DB=args.database, IR_LEFS=" ".join(args.lef), IR_LIBERTY=TYPICAL_LIBERTY,
                       IR_PARTITIONS=partition_file, IR_POWERS=power_file, IR_SUPPLY=str(supply),
                       IR_PIECE=str(args.piece), IR_OUT=args.out)
    say(f"exporting the grid of {args.database} from OpenROAD, log in {log}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", script],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=7200)
        status = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        status = error
    lines = open(log).read().splitlines() if os.path.isfile(log) else []

    # read OpenROAD's log
    unit = None
    for line in lines:
        if line.startswith(("resistance of", "top cells", "exporting", "write_pg_spice")) or " taps" in line:
            say(f"  {line}")
        if line.startswith("FAIL:"):
            failures.append(line[len("FAIL: "):])
        if line.startswith("[ERROR") or line.startswith("[WARNING PSM"):
            failures.append(f"OpenROAD: {line}")
        match = re.match(r"top cells without power: (\d+)(.*)", line)
        if match and int(match.group(1)) and not args.without_top_cells:
            failures.append(f"{match.group(1)} top cells with signal pins have no power in the table, "
                            f"such as{match.group(2)}")
        match = re.match(r"EXPORTED (\d+)", line)
        if match:
            unit = int(match.group(1))
    if status != 0 or unit is None:
        failures.append(f"OpenROAD did not finish ({status}), see {log}")
    if failures:
        for failure in failures:
            say(f"FAIL: {failure}")
        sys.exit(1)

    # add up the power placed on each rail: every partition's taps and the top's cells
    tap_powers = read_powers(os.path.join(args.out, "tap_powers.txt"))
    all_powers = dict(powers, **tap_powers)
    expected_w = {rail: sum(powers.values()) for rail in RAILS}
    instances = set()
    with open(os.path.join(args.out, "taps.txt")) as handle:
        for line in handle:
            name, rail, _, _, _, watts = line.split()
            instances.add(name)
            expected_w[rail] += float(watts)
    sources = read_sources(os.path.join(args.out, "sources.txt"))

    # solve each rail in ngspice and judge its worst drop
    for rail in RAILS:
        say(f"solving {rail} in ngspice")
        solution = solve_rail(rail, args.out, sources, all_powers, supply, unit, failures)
        if solution is None:
            continue
        drops, own, amps = solution
        if not drops:
            failures.append(f"{rail}: no instance node in the solution")
            continue
        if abs(amps * supply - expected_w[rail]) > POWER_TOLERANCE * expected_w[rail]:
            failures.append(f"{rail}: {amps * supply * 1000:.2f} mW placed, "
                            f"not the {expected_w[rail] * 1000:.2f} mW of the reports")

        # worst of each partition and of the top's cells
        worst = {}
        for name, (drop, x, y) in drops.items():
            region = name.split(TAP)[0] if TAP in name else name if name in instances else "top cells"
            if region not in worst or drop > worst[region][0]:
                worst[region] = (drop, name, x, y)
        for region, (drop, name, x, y) in sorted(worst.items()):
            say(f"  {rail} {region}: {drop:.2f} mV ({100.0 * drop / 1000.0 / supply:.3f}%) "
                f"at {name} ({x:.2f}, {y:.2f})")
        apart = max(((abs(own[name] - drops[name][0]), name) for name in drops), default=(0.0, ""))
        say(f"  {rail}: OpenROAD's own solution differs by up to {apart[0]:.2f} mV, at {apart[1]}")

        drop, name, x, y = max(worst.values())
        percent = 100.0 * drop / 1000.0 / supply
        place = name.split(TAP)[0]
        say(f"FIGURE ir_spread_pct_{rail} {percent:.3f} (at {place}, {x:.2f} {y:.2f} um)")
        say(f"FIGURE ir_spread_mv_{rail} {drop:.2f}")
        if percent > limit_pct:
            failures.append(f"{rail}: {percent:.3f}% ({drop:.2f} mV at {place}, {x:.2f} {y:.2f} um) "
                            f"over the top's {limit_pct}%")

    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    left_out = ", the top's own cells left out" if args.without_top_cells else ""
    say(f"PASS: the top's static IR drop is at most {limit_pct}% on {' and '.join(RAILS)} "
        f"with each partition's power on its pins{left_out}")


if __name__ == "__main__":
    main()
