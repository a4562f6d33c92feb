#!/usr/bin/env python3
"""IR drop across the levels"""

import argparse
import json
import os
import re
import sys

# the specification's limit for the whole path, top pins to cells
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")

# the ir check's item text, such as "0.59371 % (at most 1.5), 4.16 mV at u_tally (325.43, 65.19)"
ITEM = re.compile(r"^\s*([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (\S+)")

# levels must agree on the supply to within this share
SUPPLY_TOLERANCE = 0.01


def say(message):
    print(message, flush=True)


def read_level(folder, failures):
    """Return the level's name and its drop on each rail as (percent, mV, place)."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        failures.append(f"no report {path}")
        return None, {}
    say(f"reading {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        failures.append(f"{path} does not read as JSON: {error}")
        return None, {}
    name = report.get("name", os.path.basename(os.path.normpath(folder)))
    check = (report.get("checks") or {}).get("ir")
    if not check:
        failures.append(f"{path} holds no ir check")
        return name, {}
    items = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
    drops = {}
    for rail in RAILS:
        text = items.get(f"drop/{rail}")
        if text is None:
            failures.append(f"{name}: no drop/{rail} item in its ir check")
            continue
        match = ITEM.match(text)
        if not match:
            failures.append(f"{name}: drop/{rail} item not understood: {text}")
            continue
        percent, millivolts, place = float(match.group(1)), float(match.group(2)), match.group(3)
        drops[rail] = (percent, millivolts, place)
        say(f"{name} {rail}: {percent:.3f}% ({millivolts:.2f} mV at {place}), ir check {check.get('status')}")
    return name, drops


def supply_of(drops):
    """Work the supply back from the percent and millivolt figures of one rail."""
    for percent, millivolts, _ in drops.values():
        if percent > 0:
            return millivolts / percent * 100.0
    return None


def main():
    parser = argparse.ArgumentParser(description="Add the top's and the worst partition's static IR drop on each rail.")
    parser.add_argument("--top", required=True, help="the top's sign-off folder, such as build/signoff/pbm")
    parser.add_argument("--partition", action="append", required=True, help="a partition's sign-off folder")
    args = parser.parse_args()
    failures = []

    # read every level's report
    top_name, top = read_level(args.top, failures)
    partitions = [read_level(folder, failures) for folder in args.partition]

    # settle the supply that the levels were judged at
    supplies = [supply for supply in [supply_of(top)] + [supply_of(drops) for _, drops in partitions] if supply]
    if not supplies:
        failures.append("no rail with a drop to work the supply from")
    elif max(supplies) - min(supplies) > SUPPLY_TOLERANCE * max(supplies):
        failures.append("the levels were judged at different supplies: "
                        + ", ".join(f"{supply:.1f} mV" for supply in supplies))
    else:
        say(f"supply {supplies[0]:.1f} mV, limit {LIMIT_PCT}% for top and partition together")

    # add the top's drop and the worst partition's on each rail
    for rail in RAILS:
        if rail not in top or any(rail not in drops for _, drops in partitions):
            continue
        worst_name, worst = max(((name, drops[rail]) for name, drops in partitions), key=lambda entry: entry[1][0])
        total_mv = top[rail][1] + worst[1]
        total_pct = top[rail][0] + worst[0]
        say(f"FIGURE ir_sum_pct_{rail} {total_pct:.3f} ({top_name} {top[rail][0]:.3f} at {top[rail][2]}, "
            f"{worst_name} {worst[0]:.3f} at {worst[2]})")
        say(f"FIGURE ir_sum_mv_{rail} {total_mv:.2f}")
        if total_pct > LIMIT_PCT:
            failures.append(f"{rail}: {total_pct:.3f}% from the top's pins to the cells, over {LIMIT_PCT}% "
                            f"({top_name} {top[rail][0]:.3f}% + {worst_name} {worst[0]:.3f}%)")

    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    say(f"PASS: static IR drop of every level adds up to at most {LIMIT_PCT}% on {' and '.join(RAILS)}")


if __name__ == "__main__":
    main()
