#!/usr/bin/env python3
# Design descriptions of the ECO levels

import json
import os
import sys

root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
os.chdir(root)
if len(sys.argv) != 3:
    sys.exit("usage: make_designs.py PATCHED_COPY OUTPUT_FOLDER")
copy, out = sys.argv[1:]
if not os.path.isdir(os.path.join(copy, "rtl")):
    sys.exit("make_designs: FAIL, %s holds no patched sources" % copy)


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
    sys.exit("make_designs: FAIL, no runs in the patched run list")

common = sources("rtl/common")
bank = sources("rtl/bank")
hub = sources("rtl/hub")
levels = {"bank": (common + bank, hub), "hub": (common + bank + hub, [])}

# Take each level's own description, with the sources, bench and runs of the copy
for level, (files, bench_sources) in levels.items():
    with open("designs/%s.json" % level) as handle:
        design = json.load(handle)
    current = set(design["files"])
    for path in files:
        if path not in current:
            print("make_designs: %s is new in the patched sources" % path)
    design["files"] = [patched(path) for path in files]
    design["inc"] = [patched(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [patched(path) for path in bench_sources] + \
        [patched(path) for path in bench["files"] if path.startswith("tb/")]
    bench["inc"] = [patched(path) for path in bench["inc"]]
    bench["plusargs"] = runs
    design["model"] = patched(design["model"])
    target = os.path.join(out, "%s-eco.json" % level)
    with open(target, "w") as handle:
        json.dump(design, handle, indent=4)
        handle.write("\n")
    print("make_designs: wrote %s with %d runs" % (target, len(runs)))
