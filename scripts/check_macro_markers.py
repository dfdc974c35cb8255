#!/usr/bin/env python3
# DRC markers on nested macro abstracts

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

PREFIX = "check_macro_markers:"


class Failure(Exception):
    pass


def progress(message):
    print(f"{PREFIX} {message}", flush=True)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"can't read {what} {path}: {error.strerror}")


def digest(path):
    try:
        return hashlib.sha256(Path(path).read_bytes()).hexdigest()
    except OSError as error:
        raise Failure(f"can't read {path}: {error.strerror}")


def read_report(run):
    path = Path(run) / "report.json"
    try:
        report = json.loads(read_text(path, "the run's report"))
        return report, report["checks"], report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path} is not a sign-off report ({error})")


def orient(x, y, width, height, orientation):
    """A point of a cell of the given size, placed at the origin in a DEF orientation."""
    table = {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }
    if orientation not in table:
        raise Failure(f"unknown orientation {orientation}")
    return table[orientation]


def place(box, width, height, origin, orientation):
    x1, y1 = orient(box[0], box[1], width, height, orientation)
    x2, y2 = orient(box[2], box[3], width, height, orientation)
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1], max(x1, x2) + origin[0], max(y1, y2) + origin[1])


def read_lef(path, layer):
    """The macro's name, size and pin rectangles on one layer, in um."""
    text = read_text(path, "the macro LEF")
    macro = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not macro or not size:
        raise Failure(f"{path} has no MACRO or SIZE statement")
    rectangles, pin, current = [], None, None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = current = None
        elif words[0] == "OBS":
            pin = current = None
        elif pin and words[0] == "LAYER":
            current = words[1]
        elif pin and current == layer and words[0] in ("POLYGON", "PATH"):
            raise Failure(f"{path}:{number}: {words[0]} on {layer} is not read")
        elif pin and current == layer and words[0] == "RECT":
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise Failure(f"{path}:{number}: can't read '{line.strip()}'")
            rectangles.append((pin, box))
    if not rectangles:
        raise Failure(f"{path} has no pin shape on {layer}")
    return macro.group(1), float(size.group(1)), float(size.group(2)), rectangles


def read_def(path, master):
    """The design's name, size and the placements of one master, in um."""
    text = read_text(path, "the DEF")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (design and units and die and section):
        raise Failure(f"{path} lacks DESIGN, UNITS, a rectangular DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    left, bottom, right, top = (int(value) / scale for value in die.groups())
    if left or bottom:
        raise Failure(f"{path} has its die origin at ({left}, {bottom}), not at 0 0")
    places = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] != master:
            continue
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not placed:
            raise Failure(f"{path}: {words[1]} ({master}) is not placed")
        origin = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
        places.append((words[1], origin, placed.group(3)))
    return design.group(1), right, top, places


def read_markers(path, rule):
    markers = []
    for number, line in enumerate(read_text(path, "the marker file").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            box = tuple(float(value) for value in words[1:])
        except ValueError:
            box = ()
        if len(box) != 4:
            raise Failure(f"{path}:{number}: can't read '{line.strip()}'")
        if words[0] == rule:
            markers.append((min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])))
    return markers


def inside(marker, box, tolerance):
    return (marker[0] >= box[0] - tolerance and marker[1] >= box[1] - tolerance
            and marker[2] <= box[2] + tolerance and marker[3] <= box[3] + tolerance)


def check(arguments):
    rule = arguments.rule
    layer = arguments.layer or rule.split(".")[0]

    # Read the run's verdict on the rule
    report, checks, inputs = read_report(arguments.run)
    drc = checks.get("drc")
    if not isinstance(drc, dict) or drc.get("status") not in ("pass", "fail"):
        raise Failure(f"the run in {arguments.run} has no finished drc check")
    item = next((each for each in drc.get("items", []) if each.get("name") == f"rule/{rule}"), None)
    expected = 0
    if item:
        counted = re.match(r"(\d+) of ", item.get("text", ""))
        if not counted:
            raise Failure(f"can't read the count of rule/{rule}: '{item.get('text')}'")
        expected = int(counted.group(1))
    progress(f"run {report.get('name')} ({report.get('verdict')}): drc {drc['status']}, rule/{rule} has {expected} markers")

    # Hold the layouts to the ones that the runs judged
    _, _, block_inputs = read_report(arguments.block_run)
    if digest(arguments.top_def) not in inputs.values():
        raise Failure(f"{arguments.top_def} is not the DEF that the run in {arguments.run} judged")
    if digest(arguments.block_def) not in block_inputs.values():
        raise Failure(f"{arguments.block_def} is not the DEF that the run in {arguments.block_run} judged")
    shared = [name for name, value in block_inputs.items() if name.endswith(".gds") and value in inputs.values()]
    if not shared:
        raise Failure(f"the run in {arguments.run} did not judge the GDS of the run in {arguments.block_run}")
    progress(f"both DEFs match their runs, and both runs read {shared[0]}")

    # Read the markers of the rule
    markers = read_markers(Path(arguments.run) / "drc" / "violations.txt", rule)
    progress(f"{len(markers)} {rule} markers in {Path(arguments.run) / 'drc' / 'violations.txt'}")
    if not item and markers:
        raise Failure(f"the report has no item rule/{rule}, yet the marker file holds {len(markers)} of its markers")
    if len(markers) != expected:
        raise Failure(f"the marker file holds {len(markers)} {rule} markers where the report counts {expected}")

    # Place the macro's pins in the top
    macro, macro_width, macro_height, pins = read_lef(arguments.macro_lef, layer)
    block, block_width, block_height, macros = read_def(arguments.block_def, macro)
    top, _, _, blocks = read_def(arguments.top_def, block)
    if not macros or not blocks:
        raise Failure(f"no {macro} in {arguments.block_def}, or no {block} in {arguments.top_def}")
    progress(f"{len(pins)} {layer} pin shapes of {macro}, {len(macros)} in {block}, {len(blocks)} {block} in {top}")
    placed = []
    for block_name, block_origin, block_orientation in blocks:
        for macro_name, macro_origin, macro_orientation in macros:
            outline = place((0, 0, macro_width, macro_height), macro_width, macro_height, macro_origin, macro_orientation)
            outline = place(outline, block_width, block_height, block_origin, block_orientation)
            shapes = []
            for pin, box in pins:
                box = place(box, macro_width, macro_height, macro_origin, macro_orientation)
                shapes.append((pin, place(box, block_width, block_height, block_origin, block_orientation)))
            placed.append((f"{block_name}/{macro_name}", outline, shapes))

    # Find the pin under each marker
    # The block's GDS holds the macro as an empty cell, so a grid via that lands on
    # its pins stands alone at the top, where the block's own run sees it merged.
    tolerance, where, stray = arguments.tolerance, {}, []
    for marker in markers:
        found = next((f"{name} {pin}" for name, outline, shapes in placed if inside(marker, outline, tolerance)
                      for pin, box in shapes if inside(marker, box, tolerance)), None)
        if found:
            where[found] = where.get(found, 0) + 1
        else:
            stray.append(marker)
    for name, count in sorted(where.items()):
        progress(f"{count} on {name}")
    for marker in stray[:5]:
        progress(f"not on a {macro} pin: {marker[0]:.3f} {marker[1]:.3f} {marker[2]:.3f} {marker[3]:.3f}")

    if stray:
        return f"FAIL {len(stray)} of {len(markers)} {rule} markers lie off the {layer} pins of every {macro} in a {block}"
    return f"PASS {len(markers)} of {len(markers)} {rule} markers lie on the {layer} pins of {macro} in a {block}"


def main():
    parser = argparse.ArgumentParser(description="Check that a DRC rule's markers lie on a nested macro's pins.")
    parser.add_argument("run", help="sign-off output folder of the top")
    parser.add_argument("--block-run", required=True, help="sign-off output folder of the hardened block")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--layer", help="LEF layer of the pins (default: the rule's prefix)")
    parser.add_argument("--tolerance", type=float, default=0.002, help="um")
    arguments = parser.parse_args()
    try:
        verdict = check(arguments)
    except Failure as error:
        verdict = f"FAIL {error}"
    except Exception as error:
        verdict = f"FAIL stopped on {type(error).__name__}: {error}"
    print(f"{PREFIX} {verdict}", flush=True)
    sys.exit(0 if verdict.startswith("PASS") else 1)


if __name__ == "__main__":
    main()
