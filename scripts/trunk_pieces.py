#!/usr/bin/env python3
"""Clock trunk pieces off their layers, by net kind and by their distance to the tree cells' pins."""

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rules  # noqa: E402


def read_pin_rects(paths, masters):
    """Signal pin rectangles of the named masters, in microns from the cell's origin."""
    pins = {}
    for path in paths:
        name = pin = None
        layer = None
        for words in rules.lef_statements(path):
            key = words[0]
            if key == "MACRO":
                name = words[1] if words[1] in masters else None
                if name:
                    pins[name] = {}
            elif name is None:
                continue
            elif key == "PIN":
                pin = words[1]
                pins[name][pin] = []
            elif key == "LAYER" and pin is not None:
                layer = words[1]
            elif key == "RECT" and pin is not None:
                values = [float(word) for word in words[1:5]]
                pins[name][pin].append((layer, *values))
            elif key == "END" and len(words) >= 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return pins


def place(box, component, width, height, scale):
    """A cell rectangle in the die, for the row orientations."""
    _, x1, y1, x2, y2 = box
    x, y, orient = component["x"] / scale, component["y"] / scale, component["orient"]
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    return (x + x1, y + y1, x + x2, y + y2)


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def net_kind(name, driver):
    if driver.startswith("ICG"):
        return "clock gate output"
    if re.search(r"_leaf_delay\d+_clock$", name):
        return "leaf delay chain link"
    if name.startswith("delaynet_"):
        return "root delay chain link"
    if re.search(r"_delay\d+(_\d+)?_clock$", name):
        return "delay chain link"
    if "ring_clock_entry_repeater" in name:
        return "ring entry repeater"
    if name.startswith("clknet_0_"):
        return "first net below a root"
    if "__leaf_" in name or name.startswith("clknet_leaf_"):
        return "leaf level net"
    if name.startswith(("clknet_", "clkbuf_")):
        return "tree level net"
    if name.endswith("_clock"):
        return "H-tree, tap or feed"
    return "other"


def wide_nets(path):
    """Nets routed on a non-default rule."""
    wide = set()
    current = None
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1)
                if "NONDEFAULTRULE" in line and current:
                    wide.add(current)
    return wide


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--level", choices=sorted(rules.LEVELS), required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--csv", required=True)
    parser.add_argument("--summary")
    args = parser.parse_args()

    rule_set = json.loads(Path(args.rules).read_text())
    layers, vias, _ = rules.read_tech(rules.TECH_LEF)
    lefs = rules.CELL_LEFS + rules.MACRO_LEFS + [Path(lef) for lef in args.block_lef]
    cells = rules.read_cells(lefs)
    design = rules.read_def(args.def_file)
    allowed = set(rule_set["levels"][args.level]["clock_layers"])
    wide = wide_nets(args.def_file)

    # trunk nets, as the rule script finds them
    sinks, drivers = {}, {}
    for name, net in design.nets.items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                if pin in rule_set["clock_ports"]:
                    drivers[name] = ("PIN", pin)
                continue
            component = design.components.get(instance)
            if component is None:
                continue
            direction = cells.get(component["master"], {"pins": {}})["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                drivers.setdefault(name, (instance, pin))
            else:
                sinks.setdefault(name, []).append((instance, pin))
    output_net = {driver[0]: name for name, driver in drivers.items()}
    frontier = [name for name, driver in drivers.items() if driver[0] == "PIN"]
    seen, trunks = set(), []
    while frontier:
        name = frontier.pop()
        if name in seen:
            continue
        seen.add(name)
        tree = [s for s in sinks.get(name, []) if rules.TREE_CELL.match(design.components[s[0]]["master"])]
        if tree:
            trunks.append(name)
        frontier.extend(output_net[s[0]] for s in tree if s[0] in output_net)

    masters = {design.components[i]["master"] for n in trunks for i, _ in
               sinks.get(n, []) + [drivers.get(n, ("PIN", ""))] if i != "PIN"}
    pin_rects = read_pin_rects(lefs, masters)

    rows = []
    for name in trunks:
        tree_pins, leaves = [], 0
        for instance, pin in sinks.get(name, []) + [drivers.get(name, ("PIN", ""))]:
            if instance == "PIN":
                continue
            component = design.components[instance]
            master = component["master"]
            if not rules.TREE_CELL.match(master) and (instance, pin) != drivers.get(name):
                leaves += 1
                continue
            size = cells[master]
            for box in pin_rects.get(master, {}).get(pin, []):
                tree_pins.append((instance, master, pin,
                                  place(box, component, size["width"], size["height"], design.units)))
        tree_sinks = sum(1 for s in sinks.get(name, []) if rules.TREE_CELL.match(design.components[s[0]]["master"]))
        for shape in rules.wire_shapes(design, layers, vias, design.nets[name]["wiring"]):
            if shape[0] in allowed or shape[5] <= rules.CLOCK_STUB_UM:
                continue
            box = shape[1:5]
            nearest = min(tree_pins, key=lambda p: gap(box, p[3]), default=None)
            driver = drivers.get(name, ("", ""))
            driver_master = "port" if driver[0] == "PIN" else design.components.get(driver[0], {}).get("master", "")
            rows.append({
                "level": args.level, "net": name, "kind": net_kind(name, driver_master),
                "wide": "yes" if name in wide else "",
                "layer": shape[0], "length_um": round(shape[5], 3),
                "x1": round(box[0], 3), "y1": round(box[1], 3), "x2": round(box[2], 3), "y2": round(box[3], 3),
                "driver": driver_master,
                "tree_sinks": tree_sinks, "leaf_sinks": leaves,
                "nearest_tree_pin": f"{nearest[0]}/{nearest[2]}" if nearest else "",
                "nearest_master": nearest[1] if nearest else "",
                "distance_um": round(gap(box, nearest[3]), 3) if nearest else "",
            })

    with open(args.csv, "w", newline="") as handle:
        handle.write(f"# scripts/trunk_pieces.py --level {args.level} {args.def_file}\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]) if rows else ["level"])
        writer.writeheader()
        writer.writerows(rows)

    lines = [f"{args.level}: {len(rows)} pieces off {'-'.join(sorted(allowed))} on "
             f"{len({r['net'] for r in rows})} of {len(trunks)} trunk nets ({args.def_file})", ""]
    by_kind = defaultdict(list)
    for row in rows:
        by_kind[row["kind"]].append(row)
    lines.append(f"{'kind':<28}{'pieces':>7}{'nets':>6}  {'layers':<24}{'length um':>12}{'to pin um':>12}"
                 f"{'wide':>6}{'mixed':>7}")
    for kind, items in sorted(by_kind.items(), key=lambda item: -len(item[1])):
        layer_count = Counter(r["layer"] for r in items)
        lengths = [r["length_um"] for r in items]
        distances = [r["distance_um"] for r in items if r["distance_um"] != ""]
        mixed = sum(1 for r in items if r["leaf_sinks"])
        wide_count = sum(1 for r in items if r["wide"])
        lines.append(f"{kind:<28}{len(items):>7}{len({r['net'] for r in items}):>6}  "
                     f"{' '.join(f'{k}:{v}' for k, v in sorted(layer_count.items())):<24}"
                     f"{min(lengths):>5.2f}-{max(lengths):<6.2f}"
                     f"{(min(distances) if distances else 0):>5.2f}-{(max(distances) if distances else 0):<6.2f}"
                     f"{wide_count:>6}{mixed:>7}")
    lines.append("")
    bins = Counter()
    for row in rows:
        d = row["distance_um"]
        bins["touching a tree pin" if d == 0 else "within 0.5 um" if d != "" and d <= 0.5 else
             "within 2 um" if d != "" and d <= 2 else "farther"] += 1
    lines.append("distance to the nearest tree cell pin on the net: " +
                 ", ".join(f"{k} {v}" for k, v in bins.items()))
    text = "\n".join(lines) + "\n"
    if args.summary:
        Path(args.summary).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
