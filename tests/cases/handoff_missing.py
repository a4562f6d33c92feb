#!/usr/bin/env python3
"""Hand-off with a missing view"""

# The build tree is made of small stand-in files at test time. It is named by
# an absolute path, so that the flow's rules for build/ never try to remake the
# missing file.

import os
import shutil
import subprocess
import sys

LEVELS = ["pbm_bank", "pbm_tally", "pbm"]
CORNERS = ["ss", "tt", "ff"]
MISSING = "pbm_tally/final.spef"


def write_tree(root):
    for level in LEVELS:
        folder = os.path.join(root, level)
        os.makedirs(folder)
        names = ["final.gds", "final.odb", "final.v", "final.spef", "abstract.done", f"{level}.lef"]
        names += [f"{level}_{corner}.lib" for corner in CORNERS]
        for name in names:
            with open(os.path.join(folder, name), "w") as stand_in:
                stand_in.write(f"stand-in {level}/{name}\n")


def gather(tree, out, log):
    command = [os.environ.get("MAKE", "make"), "--no-print-directory", "handoff-a0",
               f"HANDOFF_FROM={tree}", f"HANDOFF={out}"]
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode


def fail(message, log):
    with open(log) as stream:
        sys.stdout.writelines(stream.readlines()[-15:])
    print(f"handoff-case: FAIL: {message}")
    return 1


def main():
    work = os.path.abspath(sys.argv[1])
    shutil.rmtree(work, ignore_errors=True)
    tree = os.path.join(work, "build")
    out = os.path.join(work, "handoff")
    write_tree(tree)

    # gather the whole tree, so that the failure below has one cause
    print("handoff-case: every view present")
    log = os.path.join(work, "whole.log")
    if gather(tree, out, log) != 0:
        return fail("the gathering failed with every view present", log)
    with open(os.path.join(out, "a0", "manifest.tsv")) as manifest:
        rows = manifest.readlines()[1:]
    print(f"handoff-case:   {len(rows)} files in the manifest")

    # gather again without the tally's SPEF
    print(f"handoff-case: without {MISSING}")
    os.remove(os.path.join(tree, MISSING))
    log = os.path.join(work, "missing.log")
    if gather(tree, out, log) == 0:
        return fail(f"the gathering passed without {MISSING}", log)
    missing = os.path.join(tree, MISSING)
    with open(log) as stream:
        lines = [line.rstrip() for line in stream if line.startswith("handoff: FAIL")]
    if not any(f"{missing} is missing" in line for line in lines):
        return fail(f"the gathering did not stop on {MISSING}", log)
    for line in lines:
        print(f"  {line}")
    print(f"handoff-case: PASS: the hand-off stopped on the missing {MISSING}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
