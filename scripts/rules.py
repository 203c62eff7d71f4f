#!/usr/bin/env python3
"""Manufacturability rules: derive them from the installed ASAP7 kit, and check a DEF against them."""

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
CELL_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
MACRO_LEFS = [PLATFORM / "lef" / "fakeram_256x64.lef"]
TRACKS_TCL = PLATFORM / "openRoad" / "make_tracks.tcl"

# The rules as the specification words them, per level. Everything in microns comes from the kit.
# A reservation starts on the layer's first track from the die origin, so the flow, the top
# level's via stacks and this checker all find the same tracks.
LEVELS = {
    "dvu_lane": {"clock_layers": ["M5", "M6"], "reserved_layer": "M6", "reserved_period": 4},
    "dvu": {"clock_layers": ["M6", "M7"], "reserved_layer": "M7", "reserved_period": 5, "blocks": ["dvu_lane"]},
}
CLOCK_PORTS = ["clk", "ring_clk"]
PADDING_PIN_COUNT = 5
PADDING_SITES = 1

# Clock tree cells: everything else on a clock net is a leaf.
TREE_CELL = re.compile(r"^(BUF|INV|ICG|HB)")

# Wires below the clock layers that are no longer than this are pin access, not routing.
CLOCK_STUB_UM = 1.0


# kit views

def lef_statements(path):
    """Yield each LEF line split into words, with comments removed."""
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if words:
                yield words


def read_tech(path):
    layers = {}
    vias = {}
    sites = {}
    name = None
    section = None
    via_layer = None
    for words in lef_statements(path):
        key = words[0]
        if section is None:
            if key == "LAYER" and len(words) >= 2:
                section, name = "layer", words[1]
                layers[name] = {}
            elif key == "VIA" and len(words) >= 2:
                section, name = "via", words[1]
                vias[name] = []
            elif key == "SITE" and words[-1] != ";":
                section, name = "site", words[1]
                sites[name] = {}
            elif key in ("VIARULE", "PROPERTYDEFINITIONS"):
                section, name = "other", words[1] if key == "VIARULE" else key
            continue
        if key == "END" and len(words) >= 2 and words[1] == name:
            section = None
            continue
        if section == "layer":
            if key == "TYPE":
                layers[name]["type"] = words[1]
            elif key == "DIRECTION":
                layers[name]["direction"] = words[1]
            elif key == "PITCH" and "pitch" not in layers[name]:
                layers[name]["pitch"] = float(words[1])
            elif key == "WIDTH" and "width" not in layers[name] and words[1] != "0.0":
                try:
                    layers[name]["width"] = float(words[1])
                except ValueError:
                    pass
        elif section == "via":
            if key == "LAYER":
                via_layer = words[1]
            elif key == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                vias[name].append((via_layer, (x1, y1, x2, y2)))
        elif section == "site" and key == "SIZE":
            sites[name] = {"width": float(words[1]), "height": float(words[3])}
    return layers, vias, sites


def read_cells(paths):
    """Masters with their class, size and signal pins (name to direction)."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        for words in lef_statements(path):
            key = words[0]
            if key == "MACRO":
                name = words[1]
                cells[name] = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
            elif name is None:
                continue
            elif key == "CLASS" and pin is None:
                cells[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE" and pin is None:
                cells[name]["width"] = float(words[1])
                cells[name]["height"] = float(words[3])
            elif key == "PIN":
                pin = words[1]
                cells[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif key == "DIRECTION" and pin is not None:
                cells[name]["pins"][pin]["direction"] = words[1]
            elif key == "USE" and pin is not None:
                cells[name]["pins"][pin]["use"] = words[1]
            elif key == "END" and len(words) >= 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    pins = cells[name]["pins"]
                    cells[name]["pins"] = {
                        key: value for key, value in pins.items() if value["use"] not in ("POWER", "GROUND")
                    }
                    name = None
    return cells


def read_track_origins(path):
    """First track of each layer in its preferred direction, from the platform's make_tracks."""
    origins = {}
    pattern = re.compile(r"make_tracks\s+(\S+)\s+(.*)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if not match:
                continue
            options = dict(re.findall(r"-(\w+)\s+(\S+)", match.group(2)))
            origins.setdefault(match.group(1), {key: float(value) for key, value in options.items()})
    return origins


# generate

def derive_rules():
    layers, _, _ = read_tech(TECH_LEF)
    _, _, sites = read_tech(CELL_LEFS[0])
    cells = read_cells(CELL_LEFS)
    tracks = read_track_origins(TRACKS_TCL)
    site = sites["asap7sc7p5t"]

    padded = sorted(
        name for name, cell in cells.items()
        if cell["class"] == "CORE" and len(cell["pins"]) >= PADDING_PIN_COUNT
    )

    levels = {}
    for level, wanted in LEVELS.items():
        layer = wanted["reserved_layer"]
        horizontal = layers[layer]["direction"] == "HORIZONTAL"
        axis = "y" if horizontal else "x"
        pitch = tracks[layer][f"{axis}_pitch"]
        if abs(pitch - layers[layer]["pitch"]) > 1e-6:
            raise SystemExit(f"{layer}: make_tracks pitch {pitch} differs from the technology LEF")
        for clock_layer in wanted["clock_layers"]:
            if clock_layer not in layers:
                raise SystemExit(f"the kit has no layer {clock_layer}")
        levels[level] = {
            "clock_layers": wanted["clock_layers"],
            "reserved": {
                "layer": layer,
                "direction": layers[layer]["direction"],
                "first": tracks[layer][f"{axis}_offset"],
                "pitch": round(pitch * wanted["reserved_period"], 6),
                "track_pitch": pitch,
                "period": wanted["reserved_period"],
                "width": layers[layer]["width"],
            },
        }
    return {
        "site_width": site["width"],
        "row_height": site["height"],
        "padding_sites": PADDING_SITES,
        "padding_pin_count": PADDING_PIN_COUNT,
        "padded_masters": padded,
        "clock_ports": CLOCK_PORTS,
        "levels": levels,
    }


def write_rules(rules, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "rules.json").write_text(json.dumps(rules, indent=1) + "\n")

    lines = ["# Generated by scripts/rules.py from the installed ASAP7 kit; do not edit", ""]
    lines.append(f"set rule_padding_sites {rules['padding_sites']}")
    lines.append("set rule_padded_masters {")
    lines.extend(f"    {name}" for name in rules["padded_masters"])
    lines.append("}")
    for level, entry in rules["levels"].items():
        reserved = entry["reserved"]
        lines.append("")
        lines.append(f"set rule_clock_layers({level}) {{{' '.join(entry['clock_layers'])}}}")
        lines.append(f"set rule_reserved_layer({level}) {reserved['layer']}")
        lines.append(f"set rule_reserved_first({level}) {reserved['first']}")
        lines.append(f"set rule_reserved_pitch({level}) {reserved['pitch']}")
        lines.append(f"set rule_reserved_width({level}) {reserved['width']}")
    (out_dir / "rules.tcl").write_text("\n".join(lines) + "\n")

    (out_dir / "padding.txt").write_text("\n".join(rules["padded_masters"]) + "\n")


# DEF reading

class Def:
    def __init__(self):
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.components = {}
        self.pins = {}
        self.vias = {}
        self.nets = {}
        self.special_shapes = []


def def_tokens(path):
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
            for token in line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split():
                yield token


def statements(tokens):
    """Group tokens into statements. A section's END line has no semicolon, so it stands alone."""
    statement = []
    ending = False
    for token in tokens:
        if ending:
            yield ["END", token]
            ending = False
        elif token == "END" and not statement:
            ending = True
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def points_and_vias(words, start):
    """Parse a routing stream: returns (layer, width, items) pieces, each item a point or a via."""
    pieces = []
    index = start
    layer = None
    width = None
    items = []
    last = [0.0, 0.0]
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            if layer is not None:
                pieces.append((layer, width, items))
            layer = words[index + 1]
            index += 2
            width = None
            items = []
            if index < len(words) and re.fullmatch(r"-?\d+(\.\d+)?", words[index]):
                width = float(words[index])
                index += 1
            continue
        if word == "+":
            if index + 1 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
                continue
            if layer is not None:
                pieces.append((layer, width, items))
            layer = None
            if index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 1
                continue
            return pieces, index
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else float(values[0])
            y = last[1] if values[1] == "*" else float(values[1])
            extension = float(values[2]) if len(values) > 2 and values[2] != "*" else None
            last = [x, y]
            items.append(("point", x, y, extension))
            index = close + 1
            continue
        if word == "RECT":
            # A routed net's patch is RECT ( dx1 dy1 dx2 dy2 ) from the last point; a special
            # wire's is RECT ( x1 y1 ) ( x2 y2 ).
            close = words.index(")", index)
            values = words[index + 2:close]
            if len(values) == 4:
                dx1, dy1, dx2, dy2 = (float(value) for value in values)
                items.append(("rect", last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            else:
                close = words.index(")", close + 1)
                values = [value for value in words[index + 1:close] if value not in ("(", ")")]
                items.append(("rect", *(float(value) for value in values[:4])))
            index = close + 1
            continue
        if word in ("VIRTUAL", "TAPER"):
            index += 1
            continue
        if word == "TAPERRULE":
            index += 2
            continue
        if word in ("DO", "BY", "STEP"):
            index += 2 if word != "STEP" else 3
            continue
        if layer is not None:
            items.append(("via", word, last[0], last[1]))
        index += 1
    if layer is not None:
        pieces.append((layer, width, items))
    return pieces, index


def read_def(path):
    design = Def()
    section = None
    for words in statements(def_tokens(path)):
        if not words:
            continue
        head = words[0]
        if head == "END" and len(words) >= 2 and words[1] == section:
            section = None
            continue
        if section is None:
            if head == "UNITS":
                design.units = float(words[3])
            elif head == "DIEAREA":
                values = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = values[0::2], values[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                section = head
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            entry = {"master": master, "placed": False}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    entry.update(placed=True, x=float(words[index + 2]), y=float(words[index + 3]),
                                 orient=words[index + 5])
            design.components[name] = entry
        elif section == "PINS":
            read_pin(design, words)
        elif section == "VIAS":
            read_via(design, words)
        elif section in ("NETS", "SPECIALNETS"):
            read_net(design, words, special=section == "SPECIALNETS")
    return design


def read_pin(design, words):
    name = words[1]
    entry = {"net": None, "use": "SIGNAL", "shapes": [], "origin": None}
    layer = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            entry["net"] = words[index + 1]
        elif word == "USE":
            entry["use"] = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            numbers = [float(value) for value in words[index + 2:index + 12]
                       if re.fullmatch(r"-?\d+(\.\d+)?", value)][:4]
            entry["shapes"].append((layer, tuple(numbers)))
        elif word in ("PLACED", "FIXED", "COVER"):
            entry["origin"] = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
        index += 1
    design.pins[name] = entry


def read_via(design, words):
    name = words[1]
    shapes = []
    fields = {}
    index = 2
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            key = words[index + 1]
            values = []
            index += 2
            while index < len(words) and words[index] != "+":
                if words[index] not in ("(", ")"):
                    values.append(words[index])
                index += 1
            if key == "RECT":
                shapes.append((values[0], tuple(float(value) for value in values[1:5])))
            else:
                fields[key] = values
            continue
        index += 1
    if "VIARULE" in fields:
        cut_w, cut_h = (float(value) for value in fields["CUTSIZE"])
        space_x, space_y = (float(value) for value in fields["CUTSPACING"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        bottom, _, top = fields["LAYERS"]
        bx, by, tx, ty = (float(value) for value in fields["ENCLOSURE"])
        ox, oy = (float(value) for value in fields.get("ORIGIN", ["0", "0"]))
        offsets = [float(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        array_w = columns * cut_w + (columns - 1) * space_x
        array_h = rows * cut_h + (rows - 1) * space_y
        for layer, ex, ey, dx, dy in ((bottom, bx, by, offsets[0], offsets[1]),
                                      (top, tx, ty, offsets[2], offsets[3])):
            shapes.append((layer, (ox + dx - array_w / 2 - ex, oy + dy - array_h / 2 - ey,
                                   ox + dx + array_w / 2 + ex, oy + dy + array_h / 2 + ey)))
    design.vias[name] = shapes


def read_net(design, words, special):
    name = words[1]
    index = 2
    connections = []
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.append(tuple(words[index + 1:close][:2]))
        index = close + 1
    use = "SIGNAL"
    wiring = []
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "USE":
                use = words[index + 2]
                index += 3
                continue
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                pieces, index = points_and_vias(words, index + 1)
                wiring.extend(pieces)
                continue
            if key == "RECT":
                layer = words[index + 2]
                values = [float(value) for value in words[index + 3:index + 11]
                          if re.fullmatch(r"-?\d+(\.\d+)?", value)][:4]
                wiring.append((layer, None, [("rect", *values)]))
                index += 11
                continue
        index += 1
    design.nets[name] = {"connections": connections, "use": use, "wiring": wiring, "special": special}


def wire_shapes(design, layers, vias, pieces):
    """Rectangles in microns, as (layer, x1, y1, x2, y2, segment length)."""
    scale = design.units
    shapes = []
    for layer, width, items in pieces:
        default = layers.get(layer, {}).get("width", 0.0)
        half = (width / scale / 2) if width else default / 2
        previous = None
        for item in items:
            if item[0] == "point":
                _, x, y, _ = item
                x, y = x / scale, y / scale
                if previous is not None and (x, y) != previous:
                    x1, x2 = sorted((previous[0], x))
                    y1, y2 = sorted((previous[1], y))
                    length = (x2 - x1) + (y2 - y1)
                    shapes.append((layer, x1 - half, y1 - half, x2 + half, y2 + half, length))
                previous = (x, y)
            elif item[0] == "rect":
                # the parser has already placed a patch at its point
                _, x1, y1, x2, y2 = item
                shapes.append((layer, min(x1, x2) / scale, min(y1, y2) / scale,
                               max(x1, x2) / scale, max(y1, y2) / scale, 0.0))
            elif item[0] == "via":
                _, via, x, y = item
                x, y = x / scale, y / scale
                geometry = design.vias.get(via)
                if geometry is None:
                    geometry = [(name, tuple(value * scale for value in box)) for name, box in vias.get(via, [])]
                for via_layer, box in geometry:
                    if via_layer in layers and layers[via_layer].get("type") == "ROUTING":
                        shapes.append((via_layer, x + box[0] / scale, y + box[1] / scale,
                                       x + box[2] / scale, y + box[3] / scale, 0.0))
                previous = (x, y)
    return shapes


def pin_shapes(design, pin):
    if pin["origin"] is None:
        return []
    scale = design.units
    px, py, orient = pin["origin"]
    shapes = []
    for layer, box in pin["shapes"]:
        x1, y1, x2, y2 = box
        corners = [(x1, y1), (x2, y2)]
        turned = {
            "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
            "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
            "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
        }[orient]
        moved = [turned(x, y) for x, y in corners]
        xs = sorted(point[0] for point in moved)
        ys = sorted(point[1] for point in moved)
        shapes.append((layer, (px + xs[0]) / scale, (py + ys[0]) / scale,
                       (px + xs[1]) / scale, (py + ys[1]) / scale, 0.0))
    return shapes


# checks

def check_reserved(design, rules, layers, vias, level):
    reserved = rules["levels"][level]["reserved"]
    layer = reserved["layer"]
    horizontal = reserved["direction"] == "HORIZONTAL"
    half = reserved["width"] / 2
    first = reserved["first"]
    pitch = reserved["pitch"]
    found = []

    def hits(low, high):
        # reserved tracks whose band overlaps (low, high)
        start = math.ceil((low - half - first) / pitch - 1e-9)
        stop = math.floor((high + half - first) / pitch + 1e-9)
        return [first + k * pitch for k in range(start, stop + 1)
                if first + k * pitch + half > low + 1e-9 and first + k * pitch - half < high - 1e-9]

    for name, net in design.nets.items():
        for shape in wire_shapes(design, layers, vias, net["wiring"]):
            if shape[0] != layer:
                continue
            low, high = (shape[2], shape[4]) if horizontal else (shape[1], shape[3])
            for track in hits(low, high):
                found.append(f"{layer} track at {track:.3f} um: net {name}, shape "
                             f"({shape[1]:.3f} {shape[2]:.3f}) ({shape[3]:.3f} {shape[4]:.3f})")
    for name, pin in design.pins.items():
        for shape in pin_shapes(design, pin):
            if shape[0] != layer:
                continue
            low, high = (shape[2], shape[4]) if horizontal else (shape[1], shape[3])
            for track in hits(low, high):
                found.append(f"{layer} track at {track:.3f} um: pin {name}")
    return found


def check_block_reserved(design, rules, layers, vias, level, cells):
    """The top's own metal over each hardened block, against the block's reserved tracks."""
    found = []
    scale = design.units
    for block in LEVELS[level].get("blocks", []):
        reserved = rules["levels"][block]["reserved"]
        layer = reserved["layer"]
        horizontal = reserved["direction"] == "HORIZONTAL"
        half = reserved["width"] / 2
        pitch = reserved["pitch"]
        instances = [(name, component) for name, component in design.components.items()
                     if component["master"] == block and component["placed"]]
        if instances and block not in cells:
            raise SystemExit(f"rules: no LEF gives the size of {block}; pass it with --block-lef")
        shapes = []
        for name, net in design.nets.items():
            shapes.extend((f"net {name}", shape) for shape in wire_shapes(design, layers, vias, net["wiring"])
                          if shape[0] == layer)
        for name, pin in design.pins.items():
            shapes.extend((f"pin {name}", shape) for shape in pin_shapes(design, pin) if shape[0] == layer)
        for instance, component in instances:
            width, height = cells[block]["width"], cells[block]["height"]
            orient = component["orient"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = component["x"] / scale, component["y"] / scale
            x1, y1 = x0 + width, y0 + height
            # The tracks count from the block's own origin, which a flip moves to the far edge.
            if horizontal:
                flipped = orient in ("S", "FS", "E", "FW")
                origin = y1 - reserved["first"] if flipped else y0 + reserved["first"]
            else:
                flipped = orient in ("S", "FN", "W", "FW")
                origin = x1 - reserved["first"] if flipped else x0 + reserved["first"]
            for owner, shape in shapes:
                _, sx1, sy1, sx2, sy2, _ = shape
                if sx2 <= x0 or sx1 >= x1 or sy2 <= y0 or sy1 >= y1:
                    continue
                low, high = (sy1, sy2) if horizontal else (sx1, sx2)
                start = math.ceil((low - half - origin) / pitch - 1e-9)
                stop = math.floor((high + half - origin) / pitch + 1e-9)
                for k in range(start, stop + 1):
                    track = origin + k * pitch
                    inside = (y0 <= track <= y1) if horizontal else (x0 <= track <= x1)
                    if inside and track + half > low + 1e-9 and track - half < high - 1e-9:
                        found.append(f"{block} {instance}: {layer} track at {track:.3f} um: {owner}, shape "
                                     f"({sx1:.3f} {sy1:.3f}) ({sx2:.3f} {sy2:.3f})")
    return found


def check_padding(design, rules, cells):
    scale = design.units
    site = rules["site_width"]
    padded = set(rules["padded_masters"])
    rows = {}
    for name, component in design.components.items():
        cell = cells.get(component["master"])
        if not component["placed"] or cell is None or not cell["class"].startswith("CORE"):
            continue
        if cell["class"] == "CORE SPACER":
            continue
        x = component["x"] / scale
        rows.setdefault(round(component["y"] / scale, 3), []).append((x, x + cell["width"], name, component["master"]))
    found = []
    for row in rows.values():
        row.sort()
        for index, (x1, x2, name, master) in enumerate(row):
            if master not in padded:
                continue
            neighbours = []
            if index > 0:
                neighbours.append(row[index - 1])
            if index + 1 < len(row):
                neighbours.append(row[index + 1])
            for nx1, nx2, other, _ in neighbours:
                gap = (x1 - nx2) if nx2 <= x1 + 1e-9 else (nx1 - x2)
                if gap < site * rules["padding_sites"] - 1e-6:
                    found.append(f"{name} ({master}) is {max(gap, 0):.3f} um from {other}")
    return found


def check_clock_layers(design, rules, cells, layers, vias, level):
    allowed = set(rules["levels"][level]["clock_layers"])
    sinks = {}
    drivers = {}
    for name, net in design.nets.items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                if pin in rules["clock_ports"]:
                    drivers[name] = "port"
                continue
            component = design.components.get(instance)
            if component is None:
                continue
            cell = cells.get(component["master"], {"pins": {}})
            direction = cell["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                drivers.setdefault(name, instance)
            else:
                sinks.setdefault(name, []).append(instance)
    output_net = {}
    for name, net in design.nets.items():
        for instance, pin in net["connections"]:
            if drivers.get(name) == instance:
                output_net[instance] = name

    frontier = [name for name, driver in drivers.items() if driver == "port"]
    seen = set()
    trunks = []
    while frontier:
        name = frontier.pop()
        if name in seen:
            continue
        seen.add(name)
        tree_sinks = [instance for instance in sinks.get(name, [])
                      if TREE_CELL.match(design.components[instance]["master"])]
        if tree_sinks:
            trunks.append(name)
        frontier.extend(output_net[instance] for instance in tree_sinks if instance in output_net)

    found = []
    routed = 0
    for name in trunks:
        for shape in wire_shapes(design, layers, vias, design.nets[name]["wiring"]):
            routed += 1
            if shape[0] not in allowed and shape[5] > CLOCK_STUB_UM:
                found.append(f"net {name}: {shape[5]:.2f} um on {shape[0]}")
    return found, len(trunks), routed


def check(args):
    rules = json.loads(Path(args.rules).read_text()) if args.rules else derive_rules()
    layers, vias, _ = read_tech(TECH_LEF)
    cells = read_cells(CELL_LEFS + MACRO_LEFS + [Path(lef) for lef in args.block_lef])
    design = read_def(args.def_file)

    reserved = check_reserved(design, rules, layers, vias, args.level)
    block_reserved = check_block_reserved(design, rules, layers, vias, args.level, cells)
    padding = check_padding(design, rules, cells)
    clock, trunk_count, routed = check_clock_layers(design, rules, cells, layers, vias, args.level)

    entry = rules["levels"][args.level]
    lines = [f"rules on {args.def_file} ({args.level})", ""]
    lines.append(f"{'rule':<40}{'violations':>12}")
    lines.append(f"{'clock trunks on ' + '-'.join(entry['clock_layers']):<40}{len(clock):>12}")
    lines.append(f"{'padding of ' + str(rules['padding_sites']) + ' site':<40}{len(padding):>12}")
    reserved_rule = f"reserved {entry['reserved']['layer']} tracks (1 in {entry['reserved']['period']})"
    lines.append(f"{reserved_rule:<40}{len(reserved):>12}")
    for block in LEVELS[args.level].get("blocks", []):
        inner = rules["levels"][block]["reserved"]
        block_rule = f"{block} {inner['layer']} tracks (1 in {inner['period']})"
        lines.append(f"{block_rule:<40}{len(block_reserved):>12}")
    lines.append("")
    if routed == 0:
        lines.append(f"note: {trunk_count} clock trunk nets, none routed yet, so the clock layer rule had nothing to judge")
    for title, items in (("clock", clock), ("padding", padding), ("reserved", reserved),
                         ("block reserved", block_reserved)):
        for item in items[:args.limit]:
            lines.append(f"{title}: {item}")
        if len(items) > args.limit:
            lines.append(f"{title}: ... {len(items) - args.limit} more")
    total = len(clock) + len(padding) + len(reserved) + len(block_reserved)
    lines.append("")
    lines.append("RULES PASS" if total == 0 else f"RULES FAIL ({total} violations)")
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    sys.stdout.write(text)
    return 0 if total == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("generate", help="write the rules for the flow")
    generate.add_argument("--out", default="build/rules")
    checking = commands.add_parser("check", help="report violations on a DEF")
    checking.add_argument("def_file")
    checking.add_argument("--level", choices=sorted(LEVELS), required=True)
    checking.add_argument("--rules", help="rules.json from 'generate' (default: derive afresh)")
    checking.add_argument("--report")
    checking.add_argument("--limit", type=int, default=20, help="items listed per rule")
    checking.add_argument("--block-lef", action="append", default=[],
                          help="LEF of a hardened block placed in the DEF (its size)")
    args = parser.parse_args()
    if args.command == "generate":
        write_rules(derive_rules(), Path(args.out))
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
