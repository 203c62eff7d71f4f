"""Floorplan utilization: standard-cell area over the core less the macros and their halos.

Run as: openroad -python -exit scripts/utilization.py DATABASE [--band LOW HIGH]
Taps, endcaps and fill are not part of the netlist and are left out of the cell area.
"""

import argparse
import sys

import odb

NOT_NETLIST = ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "CORE_TIEHIGH_WELLTAP")


def union_area(boxes):
    """Area covered by a few rectangles, by cutting the plane at every edge."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def measure(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())

    cell_area = 0
    cells = 0
    blocked = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            halo = inst.getHalo()
            x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
            if halo is not None:
                x1 -= halo.xMin()
                y1 -= halo.yMin()
                x2 += halo.xMax()
                y2 += halo.yMax()
            clipped = (max(x1, core_box[0]), max(y1, core_box[1]), min(x2, core_box[2]), min(y2, core_box[3]))
            if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
                blocked.append(clipped)
            continue
        if master.getType() in NOT_NETLIST:
            continue
        cell_area += master.getWidth() * master.getHeight()
        cells += 1

    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    macro_area = union_area(blocked)
    free = core_area - macro_area
    return {
        "cells": cells,
        "cell_area_um2": cell_area / scale ** 2,
        "core_um": ((core_box[2] - core_box[0]) / scale, (core_box[3] - core_box[1]) / scale),
        "core_area_um2": core_area / scale ** 2,
        "macro_halo_area_um2": macro_area / scale ** 2,
        "free_area_um2": free / scale ** 2,
        "utilization_pct": 100.0 * cell_area / free if free else float("inf"),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--band", nargs=2, type=float, default=(51.0, 53.0), metavar=("LOW", "HIGH"),
                        help="allowed utilization in percent (default: 51 to 53, the floorplan's 52%%)")
    args = parser.parse_args()

    figures = measure(args.database)
    width, height = figures["core_um"]
    print(f"core                 {width:.3f} x {height:.3f} um ({figures['core_area_um2']:.1f} um2)")
    print(f"macros and halos     {figures['macro_halo_area_um2']:.1f} um2")
    print(f"free area            {figures['free_area_um2']:.1f} um2")
    print(f"standard cells       {figures['cells']} ({figures['cell_area_um2']:.1f} um2)")
    print(f"utilization          {figures['utilization_pct']:.2f} %")
    low, high = args.band
    if low <= figures["utilization_pct"] <= high:
        print(f"UTILIZATION PASS (band {low:g} to {high:g} %)")
        return 0
    print(f"UTILIZATION FAIL: outside the band {low:g} to {high:g} %")
    return 1


if __name__ == "__main__":
    sys.exit(main())
