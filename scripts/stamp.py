#!/usr/bin/env python3
"""Content stamp of a stage's inputs."""

import argparse
import glob
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Rewrite STAMP only when the content of the inputs changes.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*", help="input files")
    parser.add_argument("--listed", help="file naming more inputs, one a line; used when it exists")
    parser.add_argument("--otherwise", default="", help="glob of inputs when the listing is absent")
    parser.add_argument("--text", action="append", default=[], help="a setting that the stage depends on")
    args = parser.parse_args()

    # gather the inputs
    names = list(args.inputs)
    if args.listed and os.path.exists(args.listed):
        with open(args.listed) as listing:
            names += [line.strip() for line in listing if line.strip()]
    elif args.otherwise:
        names += sorted(glob.glob(args.otherwise))

    # hash names, contents and settings
    digest = hashlib.sha256()
    for text in args.text:
        digest.update(f"text {text}\n".encode())
    for name in dict.fromkeys(names):
        digest.update(f"file {name}\n".encode())
        try:
            with open(name, "rb") as source:
                digest.update(hashlib.sha256(source.read()).digest())
        except FileNotFoundError:
            digest.update(b"missing")
    line = digest.hexdigest() + "\n"

    # rewrite only on a change, so that make sees the date move
    try:
        with open(args.stamp) as old:
            if old.read() == line:
                return 0
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as new:
        new.write(line)
    print(f"stamp: {args.stamp} changed", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
