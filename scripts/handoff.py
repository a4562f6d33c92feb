#!/usr/bin/env python3
"""Hand-off folder of one revision"""

import argparse
import hashlib
import os
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Copy the views of one revision into OUT and write its manifest.")
    parser.add_argument("out", help="hand-off folder, written anew")
    parser.add_argument("items", nargs="+", metavar="FILE=SOURCE=STAGE",
                        help="name in the folder, file it is copied from, and the stage that made it")
    args = parser.parse_args()
    revision = os.path.basename(os.path.normpath(args.out))

    # split the items
    items = []
    for item in args.items:
        fields = item.split("=")
        if len(fields) != 3 or not all(fields):
            print(f"handoff: FAIL: cannot read item '{item}'")
            return 1
        items.append(fields)

    # Check every source before copying anything, so that a missing view
    # leaves no part-written folder behind.
    faults = []
    for name, source, stage in items:
        if not os.path.isfile(source):
            faults.append(f"{source} is missing ({name}, made by {stage})")
        elif os.path.getsize(source) == 0:
            faults.append(f"{source} is empty ({name}, made by {stage})")
    if faults:
        for fault in faults:
            print(f"handoff: FAIL: {revision}: {fault}")
        return 1

    # copy into a fresh folder
    partial = args.out.rstrip("/") + ".partial"
    shutil.rmtree(partial, ignore_errors=True)
    rows = []
    for name, source, stage in items:
        target = os.path.join(partial, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        size = os.path.getsize(target)
        rows.append((name, size, sha256(target), stage, source))
        print(f"handoff: {revision}: {name} ({size} bytes, {stage})")

    # write the manifest and put the folder in place
    with open(os.path.join(partial, "manifest.tsv"), "w") as manifest:
        manifest.write("file\tbytes\tsha256\tstage\tsource\n")
        for row in rows:
            manifest.write("\t".join(str(field) for field in row) + "\n")
    shutil.rmtree(args.out, ignore_errors=True)
    os.rename(partial, args.out)
    total = sum(row[1] for row in rows)
    print(f"handoff: {revision}: {len(rows)} files, {total / 1e6:.1f} MB in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
