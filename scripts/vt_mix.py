"""SLVT share of the standard cells of one level, against the 28% limit.

Run as: openroad -python -exit scripts/vt_mix.py DATABASE [--limit PERCENT]
"""

import argparse
import collections
import os
import sys

import odb

# Taps, fill and decap carry no logic, and a hardened lane or an SRAM is no standard cell.
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_TIEHIGH_WELLTAP")
FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT"}


def count(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    counts = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            counts["macro"] += 1
        elif master.getType() in PHYSICAL_ONLY:
            counts["physical"] += 1
        else:
            name = master.getName()
            counts[next((flavour for suffix, flavour in FLAVOURS.items() if name.endswith(suffix)), "other")] += 1
    return block.getName(), counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent (default 28)")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        print(f"cannot read {args.database}")
        print("VT_MIX FAIL: no database")
        return 1
    name, counts = count(args.database)
    cells = sum(counts[flavour] for flavour in ("LVT", "RVT", "SLVT", "other"))
    if not cells:
        print(f"VT_MIX FAIL: {args.database} holds no standard cell")
        return 1

    print(f"{name}: {args.database}")
    print(f"{'flavour':10} {'cells':>8} {'share':>7}")
    for flavour in ("LVT", "RVT", "SLVT", "other"):
        print(f"{flavour:10} {counts[flavour]:8d} {100.0 * counts[flavour] / cells:6.1f}%")
    print(f"{'counted':10} {cells:8d}")
    print(f"not counted: {counts['physical']} taps, fill and decap, {counts['macro']} macros")

    share = 100.0 * counts["SLVT"] / cells
    if counts["other"]:
        print(f"VT_MIX FAIL: {counts['other']} cells of no known flavour")
        return 1
    if share > args.limit:
        print(f"VT_MIX FAIL: SLVT {share:.1f}% of {cells} cells (at most {args.limit:g}%)")
        return 1
    print(f"VT_MIX PASS: SLVT {share:.1f}% of {cells} cells (at most {args.limit:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
