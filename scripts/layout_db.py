"""Layout database loading for the project's checks"""

import glob
import os
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
KIT_LEFS = ["lef/asap7_tech_1x_201209.lef"] + [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] \
    + ["lef/fakeregfile_128x64.lef", "lef/fakeregfile_64x64.lef"]


def load(path, lefs=()):
    """Return the block of a database, or of a DEF read over the kit's LEFs."""
    if not os.path.exists(path):
        print(f"FAIL: no such input {path}", flush=True)
        sys.exit(1)
    print(f"reading {path}", flush=True)
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        for lef in [os.path.join(PLATFORM, name) for name in KIT_LEFS] + list(lefs):
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL: {path} holds no design", flush=True)
        sys.exit(1)
    return chip.getBlock()


def partition_lefs(folder="build"):
    """LEFs of the hardened partitions, for a top-level DEF."""
    return sorted(glob.glob(os.path.join(folder, "pbm_*", "pbm_*.lef")))
