#!/usr/bin/env python3
# Design descriptions of the ECO levels
#
# Each is the released level's description with its sources and bench taken
# from the patched copy, and the runs of the patched run list.

import json
import os
import sys

root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
os.chdir(root)
copy = sys.argv[1] if len(sys.argv) > 1 else "build/eco/src"


def patched(path):
    # Take a source from the copy where the copy has it
    if path.split("/", 1)[0] in ("rtl", "tb", "tests", "models"):
        return "%s/%s" % (copy, path)
    return path


def sources(folder):
    return sorted("%s/%s" % (folder, name) for name in os.listdir(os.path.join(copy, folder))
                  if name.endswith((".v", ".sv")))


# Read the patched run list
runs = []
with open(os.path.join(copy, "tests/cases/runs.txt")) as handle:
    for line in handle:
        line = line.strip()
        if line and not line.startswith("#"):
            runs.append(line)
if not runs:
    sys.exit("make_designs: no runs in the patched run list")

common = sources("rtl/common")
bank = sources("rtl/bank")
hub = sources("rtl/hub")
levels = {"bank": (common + bank, hub), "hub": (common + bank + hub, [])}

for level, (files, bench_sources) in levels.items():
    with open("designs/%s.json" % level) as handle:
        design = json.load(handle)
    released = set(design["files"])
    for path in files:
        if path not in released and not os.path.exists(path):
            print("make_designs: %s is new in the patched sources" % path)
    design["files"] = [patched(path) for path in files]
    design["inc"] = [patched(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [patched(path) for path in bench_sources] + \
        [patched(path) for path in bench["files"] if path.startswith("tb/")]
    bench["inc"] = [patched(path) for path in bench["inc"]]
    bench["plusargs"] = runs
    design["model"] = patched(design["model"])
    with open("designs/%s-eco.json" % level, "w") as handle:
        json.dump(design, handle, indent=4)
        handle.write("\n")
    print("make_designs: wrote designs/%s-eco.json with %d runs" % (level, len(runs)))
