#!/usr/bin/env python3
"""Windows of the lane's sign-off DRC that hold an SRAM pin edge, and what the seeded runs found in them."""

import argparse
import collections
import json
import math
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb
import numpy

WINDOW_UM = 10.0
ZONE_MARGIN_UM = 0.6
SMALL_SHAPE_UM = 0.5


def read_def(path, master):
    die, units, macros = None, None, []
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.lstrip().startswith("-") and f" {master} " in line:
                found = re.search(r"-\s+(\S+)\s+\S+\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if not found:
                    sys.exit(f"{path}: {master} not placed: {line.strip()}")
                name, x, y, orient = found.groups()
                macros.append((name, int(x) / units, int(y) / units, orient))
            elif line.startswith("END COMPONENTS"):
                break
    if die is None or units is None or not macros:
        sys.exit(f"{path}: no DIEAREA, no UNITS or no {master}")
    return (die[0] / units, die[1] / units, die[2] / units, die[3] / units), sorted(macros)


def read_abstract(path):
    size, pins, name, layer = None, {}, None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins[name].append((layer, *map(float, words[1:5])))
    bars = [rect for net in ("VDD", "VSS") for rect in pins.pop(net, [])]
    if size is None or not bars:
        sys.exit(f"{path}: no SIZE or no supply bars")

    # A pin is on a bar's track when its M4 rectangle shares rows with a bar.
    signals = []
    for rects in pins.values():
        for layer, x0, y0, x1, y1 in rects:
            on_track = any(layer == bar[0] and y0 < bar[4] and y1 > bar[2] for bar in bars)
            signals.append(((x0, y0, x1, y1), on_track))
    return size, signals


def placed(box, x, y, orient, size):
    if orient not in ("N", "FN", "S", "FS"):
        sys.exit(f"orientation {orient} is not handled")
    x0, y0, x1, y1 = box
    if orient in ("FN", "S"):
        x0, x1 = size[0] - x1, size[0] - x0
    if orient in ("FS", "S"):
        y0, y1 = size[1] - y1, size[1] - y0
    return (x + x0, y + y0, x + x1, y + y1)


def window_grid(die):
    left, bottom, right, top = die
    columns = math.ceil((right - left) / WINDOW_UM)
    lines = math.ceil((top - bottom) / WINDOW_UM)
    width, height = (right - left) / columns, (top - bottom) / lines
    return {(column, line): (left + column * width, bottom + line * height,
                             left + (column + 1) * width, bottom + (line + 1) * height)
            for column in range(columns) for line in range(lines)}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def identify_window(gds, grid):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    limit = SMALL_SHAPE_UM / layout.dbu
    centres = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if box.width() < limit and box.height() < limit:
                centres.append((box.center().x, box.center().y))
    if not centres:
        raise ValueError(f"{gds}: no shapes")
    centres = numpy.array(centres) * layout.dbu

    # A window's file holds every shape that touches the window grown by 0.6 um, whole, and the
    # nearest tap cell wherever it stands. We take the square that holds most of the small shapes.
    reach = ZONE_MARGIN_UM + SMALL_SHAPE_UM
    counts = {}
    for square, (x0, y0, x1, y1) in grid.items():
        inside = (centres[:, 0] >= x0 - reach) & (centres[:, 0] <= x1 + reach) \
            & (centres[:, 1] >= y0 - reach) & (centres[:, 1] <= y1 + reach)
        counts[square] = int(inside.sum())
    best = max(counts, key=counts.get)
    if counts[best] < 0.9 * len(centres):
        raise ValueError(f"{gds}: only {counts[best]} of its {len(centres)} small shapes lie in one window")
    return best


def read_markers(path):
    markers = []
    for line in open(path):
        words = line.split()
        if len(words) != 5:
            raise ValueError(f"{path}: unread line: {line.strip()}")
        markers.append((words[0], tuple(map(float, words[1:]))))
    return markers


def read_deck_markers(path):
    database = rdb.ReportDatabase("")
    database.load(str(path))
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name().strip("'")
        for value in item.each_value():
            if value.is_edge():
                box = value.edge().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_box():
                box = value.box()
            else:
                raise ValueError(f"{path}: unread marker of {rule}: {value}")
            markers.append((rule, (box.left, box.bottom, box.right, box.top)))
    return markers


def read_run(folder, grid):
    report = json.loads((folder / "report.json").read_text())
    check = report["checks"].get("drc")
    if check is None:
        raise ValueError("report.json has no drc check")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"drc {check.get('status')}: {check.get('items')}")
    drawn, total = len(grid), len(grid)
    for note in check.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            drawn, total = int(found.group(1)), int(found.group(2))
    if total != len(grid):
        raise ValueError(f"the die has {total} windows, our grid {len(grid)}")
    files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
    if len(files) != drawn:
        raise ValueError(f"{len(files)} window files for {drawn} windows drawn")
    windows = {}
    for path in files:
        square = identify_window(path, grid)
        if square in windows:
            raise ValueError(f"{path.name}: window {square} drawn twice")
        if not path.with_suffix(".lyrdb").exists():
            raise ValueError(f"{path.with_suffix('.lyrdb')} is missing")
        windows[square] = path.with_suffix(".lyrdb")
    judged = sorted(item["name"][5:] for item in check["items"] if item["name"].startswith("rule/"))
    return {
        "status": check["status"],
        "seconds": check.get("seconds", 0),
        "windows": windows,
        "judged": judged,
        "markers": read_markers(folder / "drc" / "violations.txt"),
    }


def seed_of(folder):
    found = re.search(r"seed(\d+)$", folder.name)
    return int(found.group(1)) if found else folder.name


def rule_counts(markers):
    counts = collections.Counter(rule for rule, _ in markers)
    return ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="--out folders of the seeded drc runs, named seedN")
    parser.add_argument("--def", dest="def_file", default="build/dvu_lane/6_final.def")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef/fakeram_256x64.lef"))
    parser.add_argument("--master", default="fakeram_256x64")
    parser.add_argument("--edge-um", type=float, default=0.1,
                        help="how far across the pins' ends a marker still lies at the pin edge")
    parser.add_argument("--list", action="store_true", help="print each run's windows too")
    args = parser.parse_args()

    die, macros = read_def(args.def_file, args.master)
    size, signals = read_abstract(args.lef)
    grid = window_grid(die)

    # pin edges
    edges = {}
    for name, x, y, orient in macros:
        pins = [(placed(box, x, y, orient, size), on_track) for box, on_track in signals]
        edge = (min(box[0] for box, _ in pins) - args.edge_um, min(box[1] for box, _ in pins),
                max(box[2] for box, _ in pins) + args.edge_um, max(box[3] for box, _ in pins))
        squares = {}
        for square, window in sorted(grid.items(), key=lambda item: item[0][::-1]):
            inside = [on_track for box, on_track in pins if overlaps(box, window)]
            if inside:
                squares[square] = (len(inside), sum(inside))
        edges[name] = (edge, squares)
    pin_squares = {square for _, squares in edges.values() for square in squares}

    # runs
    runs, failed = {}, []
    for folder in args.runs:
        seed = seed_of(folder)
        if seed in runs:
            seed = str(folder)
        try:
            runs[seed] = read_run(folder, grid)
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            failed.append(f"{folder}: {error}")
    runs = dict(sorted(runs.items(), key=lambda item: (isinstance(item[0], str), item[0])))

    left, bottom, right, top = grid[0, 0]
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(grid)} windows of "
          f"{right - left:.3f} x {top - bottom:.3f} um, {len(pin_squares)} of them on an SRAM pin edge")
    print()
    print(f"{'seed':>4}  {'drc':4}  {'seconds':>7}  {'windows':>7}  {'on a pin edge':13}  judged rules")
    for seed, run in runs.items():
        drawn = set(run["windows"])
        on_edge = " ".join(f"{column},{line}" for column, line in sorted(drawn & pin_squares)) or "-"
        print(f"{seed!s:>4}  {run['status']:4}  {run['seconds']:7.0f}  {len(drawn):7}  {on_edge:13}  "
              f"{', '.join(run['judged']) or 'none'}")
        if args.list:
            print("      " + " ".join(f"{column},{line}" for column, line in sorted(drawn)))
    union = set().union(*(run["windows"] for run in runs.values()))
    print(f"{'all':>4}  {'':4}  {'':7}  {len(union):7}  {len(union & pin_squares)} of {len(pin_squares)}")

    # markers by SRAM
    print()
    print(f"{'SRAM':29}  {'window':6}  {'y um':13}  {'pins':>4}  {'on bar':>6}  {'seeds':10}  "
          f"{'sign-off markers':24}  deck markers at the pin edge")
    totals, undrawn = {}, []
    for name, (edge, squares) in edges.items():
        counted, deck = set(), set()
        for square, (pins, on_track) in squares.items():
            window = grid[square]
            seeds = [seed for seed, run in runs.items() if square in run["windows"]]
            zone = (edge[0], max(edge[1], window[1]), edge[2], min(edge[3], window[3]))
            if seeds:
                run = runs[seeds[0]]
                at_edge = [marker for marker in run["markers"]
                           if touches(marker[1], window) and touches(marker[1], zone)]
                raw = [marker for marker in read_deck_markers(run["windows"][square])
                       if touches(marker[1], window) and touches(marker[1], zone)]
                counted.update(at_edge)
                deck.update(raw)
                found = f"{rule_counts(at_edge):24}  {rule_counts(raw)}"
            else:
                undrawn.append(f"{name} window {square[0]},{square[1]}")
                found = "not drawn"
            print(f"{name:29}  {square[0]:>2},{square[1]:<3}  {window[1]:6.2f} {window[3]:6.2f}  {pins:4}  "
                  f"{on_track:6}  {' '.join(map(str, seeds)) or '-':10}  {found}")
        totals[name] = (counted, deck)

    print()
    print(f"{'SRAM':29}  {'sign-off markers':24}  deck markers at the pin edge, first")
    for name, (counted, deck) in totals.items():
        first = min(deck, key=lambda marker: (marker[0], marker[1][1], marker[1][0]), default=None)
        where = f"{first[0]} at ({first[1][0]:.3f}, {first[1][1]:.3f})" if first else "-"
        print(f"{name:29}  {rule_counts(counted):24}  {rule_counts(deck)}, {where}")

    print()
    print(f"windows on a pin edge drawn: {len(union & pin_squares)} of {len(pin_squares)}")
    for line in undrawn:
        print(f"not drawn: {line}")
    for line in failed:
        print(f"failed: {line}")
    return 1 if failed or undrawn else 0


if __name__ == "__main__":
    sys.exit(main())
