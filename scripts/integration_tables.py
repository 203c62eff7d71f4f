#!/usr/bin/env python3
"""Pin, scan chain, lane position and reserved track figures of the integration notes, from a build."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rules  # noqa: E402

TOP = "dvu"
LANE = "dvu_lane"
LANE_INSTANCE = re.compile(r"^u_lane(\d+)$")
REPEATER = re.compile(r"^(BUF|HB|INV)")
SCAN_FLOP = re.compile(r"^SDF")
SKIPPED_MASTERS = ("FILLER", "TAPCELL", "DECAP")
WIRE_KEYWORDS = ("ROUTED", "NEW", "FIXED", "COVER")
ROUTE_WORDS = {"(", "NEW", "+", "RECT", "MASK", "VIRTUAL"}
TOLERANCE = 0.0005
BIN_UM = 1.0


class BuildError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise BuildError(f"missing file: {path}")
    return path


def bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def port_list(names):
    """Bus names with their widths, as the tables write them."""
    widths = Counter(bus(name)[0] for name in names)
    return ", ".join(base if count == 1 else f"{base} ({count})" for base, count in sorted(widths.items()))


def um(value, places=1):
    return f"{value:.{places}f}"


# DEF reading

def read_def(path):
    """Die, pins, placed cells, net connections and the layers of regular and special wiring."""
    design = rules.Def()
    design.connections = {}
    design.signal_layers = set()
    design.supply_layers = set()
    design.via_names = set()
    section = None
    statement = []
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design.units = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement:
                    raise BuildError(f"{path}: unterminated statement in {section}")
                section = None
                continue

            # special wiring, layers only
            if section == "SPECIALNETS":
                for index, word in enumerate(words[:-1]):
                    if word in WIRE_KEYWORDS + ("RECT", "POLYGON") and words[index + 1] != "(":
                        design.supply_layers.add(words[index + 1])
                continue

            statement.extend(words)
            if statement[-1] != ";":
                continue
            finished, statement = statement[:-1], []
            if not finished or finished[0] != "-":
                raise BuildError(f"{path}: unparsed statement in {section}: {' '.join(finished[:6])}")
            if section == "VIAS":
                rules.read_via(design, finished)
            elif section == "COMPONENTS":
                read_component(design, finished)
            elif section == "PINS":
                rules.read_pin(design, finished)
            elif section == "NETS":
                read_net(design, finished)
    if section is not None:
        raise BuildError(f"{path}: ends inside {section}")
    if not design.pins or not design.connections:
        raise BuildError(f"{path}: no pins or no nets read")
    return design


def read_component(design, words):
    name, master = words[1], words[2]
    if master.startswith(SKIPPED_MASTERS):
        return
    entry = {"master": master}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            entry.update(x=float(words[index + 2]) / design.units, y=float(words[index + 3]) / design.units,
                         orient=words[index + 5])
    design.components[name] = entry


def read_net(design, words):
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.append(tuple(words[index + 1:close][:2]))
        index = close + 1
    design.connections[words[1]] = connections
    for index in range(index, len(words)):
        word = words[index]
        if word in WIRE_KEYWORDS and index + 1 < len(words) and words[index + 1] not in ("(", "+"):
            design.signal_layers.add(words[index + 1])
        elif words[index - 1] == ")" and word not in ROUTE_WORDS:
            design.via_names.add(word)


def routing_layers(design, tech_vias):
    """Signal layers, with both ends of every via that the signal wiring places."""
    layers = set(design.signal_layers)
    for via in design.via_names:
        geometry = design.vias.get(via) or tech_vias.get(via)
        if geometry is None:
            raise BuildError(f"via {via} is defined neither in the DEF nor in the kit")
        layers.update(layer for layer, _ in geometry)
    return layers


def layer_span(layers):
    metals = sorted(int(layer[1:]) for layer in layers if re.fullmatch(r"M\d+", layer))
    others = sorted(layer for layer in layers if not re.fullmatch(r"[MV]\d+", layer))
    text = ", ".join(f"M{number}" for number in metals)
    return text + (f" (and {', '.join(others)})" if others else "")


# pins

def edge_of(box, width, height):
    _, x1, y1, x2, y2 = box[:5]
    edges = [name for name, touches in (("west", x1 <= TOLERANCE), ("east", x2 >= width - TOLERANCE),
                                        ("south", y1 <= TOLERANCE), ("north", y2 >= height - TOLERANCE))
             if touches]
    return edges[0] if len(edges) == 1 else None


def def_signal_pins(design, path):
    width = (design.die[2] - design.die[0]) / design.units
    height = (design.die[3] - design.die[1]) / design.units
    pins = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = rules.pin_shapes(design, pin)
        if len(shapes) != 1:
            raise BuildError(f"{path}: pin {name} has {len(shapes)} shapes")
        layer, x1, y1, x2, y2, _ = shapes[0]
        edge = edge_of(shapes[0], width, height)
        if edge is None:
            raise BuildError(f"{path}: pin {name} is not on exactly one die edge")
        pins[name] = {"layer": layer, "edge": edge, "x": (x1 + x2) / 2, "y": (y1 + y2) / 2}
    return pins, width, height


# LEF reading

def read_abstract(path):
    """Size, pin rectangles and obstructions of a hand-off abstract."""
    abstract = {"size": None, "pins": defaultdict(list), "use": {}, "obstructions": defaultdict(list)}
    pin = None
    layer = None
    inside_obstruction = False
    for words in rules.lef_statements(need(path)):
        key = words[0]
        if key == "SIZE":
            abstract["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            abstract["use"][pin] = "SIGNAL"
        elif key == "USE" and pin is not None:
            abstract["use"][pin] = words[1]
        elif key == "OBS":
            inside_obstruction = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = (layer, *(float(value) for value in words[1:5]))
            if inside_obstruction:
                abstract["obstructions"][layer].append(box[1:])
            elif pin is not None:
                abstract["pins"][pin].append(box)
        elif key == "END" and len(words) >= 2 and words[1] == pin:
            pin = None
        elif key == "END" and len(words) == 1 and inside_obstruction:
            inside_obstruction = False
    if abstract["size"] is None:
        raise BuildError(f"{path}: no SIZE")
    return abstract


def compare_abstract(pins, abstract, path):
    """The hand-off abstract must carry the database's signal pins at the same places."""
    width, height = abstract["size"]
    signal = {name for name, use in abstract["use"].items() if use not in ("POWER", "GROUND")}
    if signal != set(pins):
        raise BuildError(f"{path}: signal pins differ from the DEF ({len(signal ^ set(pins))} names)")
    for name in signal:
        boxes = abstract["pins"][name]
        if len(boxes) != 1:
            raise BuildError(f"{path}: pin {name} has {len(boxes)} rectangles")
        layer, x1, y1, x2, y2 = boxes[0]
        entry = pins[name]
        if (layer != entry["layer"] or edge_of(boxes[0], width, height) != entry["edge"]
                or abs((x1 + x2) / 2 - entry["x"]) > TOLERANCE or abs((y1 + y2) / 2 - entry["y"]) > TOLERANCE):
            raise BuildError(f"{path}: pin {name} differs from the DEF")
    return len(signal)


def layer_spacing(path, wanted):
    """The plain SPACING statement of a routing layer in the kit's technology LEF."""
    layer = None
    for words in rules.lef_statements(path):
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = words[1]
        elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
            layer = None
        elif layer == wanted and words[0] == "SPACING" and len(words) == 3:
            return float(words[1])
    raise BuildError(f"{path}: no SPACING for {wanted}")


# tables

def pin_table(level, pins):
    print(f"{level} signal pins, by edge and layer")
    print(f"  {'edge':<7}{'layer':<7}{'pins':>5}  ports")
    groups = defaultdict(list)
    for name, entry in pins.items():
        groups[(entry["edge"], entry["layer"])].append(name)
    order = ("south", "north", "west", "east")
    for (edge, layer), names in sorted(groups.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        print(f"  {edge:<7}{layer:<7}{len(names):>5}  {port_list(names)}")
    print(f"  total {len(pins)}")
    print()


def top_groups(lane_bits, top_bits):
    """The rows of the block's pin table, by port name."""
    def scan_bit(name):
        base, index = bus(name)
        return index if base == "scan_out" else None

    return [
        ("s_axis_tdata, s_axis_tuser, s_axis_tvalid, s_axis_tlast, s_axis_tready",
         lambda name: name.startswith("s_axis_")),
        ("clk, rst_n", lambda name: name in ("clk", "rst_n")),
        (f"scan_in, scan_en, test_mode, scan_out[{max(top_bits)}:{min(top_bits)}]",
         lambda name: bus(name)[0] in ("scan_in", "scan_en", "test_mode")
         or scan_bit(name) in top_bits),
        ("scan_out[5i+4:5i] of lane i", lambda name: scan_bit(name) is not None and scan_bit(name) < lane_bits),
        ("m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tready", lambda name: name.startswith("m_axis_")),
        ("ring_in, ring_out, ring_clk, ring_rst_n", lambda name: name.startswith("ring_")),
    ]


def position_text(names, pins, axis):
    values = sorted(pins[name][axis] for name in names)
    if len(values) <= 2:
        return f"{axis} = " + " and ".join(um(value) for value in values) + " um"
    return f"{axis} = {um(values[0])} to {um(values[-1])} um"


def top_pin_rows(pins, lanes, lane_width, chains_a_lane, top_bits):
    lane_bits = chains_a_lane * len(lanes)
    print(f"{TOP} signal pins, by the rows of the table")
    print(f"  {'edge':<7}{'layer':<7}{'pins':>5}  {'position along the edge':<26}ports")
    placed = set()
    for title, member in top_groups(lane_bits, top_bits):
        names = [name for name in pins if member(name)]
        if not names:
            raise BuildError(f"no pin for the row {title}")
        sides = {(pins[name]["edge"], pins[name]["layer"]) for name in names}
        if len(sides) != 1:
            raise BuildError(f"the row {title} spans {sorted(sides)}")
        edge, layer = sides.pop()
        axis = "y" if edge in ("west", "east") else "x"
        print(f"  {edge:<7}{layer:<7}{len(names):>5}  {position_text(names, pins, axis):<26}{title}")
        placed.update(names)
    left = sorted(set(pins) - placed)
    if left:
        raise BuildError(f"pins in no row: {', '.join(left[:8])}")

    # each lane's scan outputs under it
    for index, (instance, entry) in enumerate(lanes):
        names = [f"scan_out[{chains_a_lane * index + chain}]" for chain in range(chains_a_lane)]
        xs = [pins[name]["x"] for name in names]
        under = entry["x"] <= min(xs) and max(xs) <= entry["x"] + lane_width
        print(f"  scan_out[{chains_a_lane * index + chains_a_lane - 1}:{chains_a_lane * index}]: "
              f"x = {um(min(xs))} to {um(max(xs))} um, {'under' if under else 'NOT under'} {instance} "
              f"({um(entry['x'], 3)} to {um(entry['x'] + lane_width, 3)} um)")
        if not under:
            raise BuildError(f"scan outputs of {instance} are not under it")
    print()


def read_chains(path):
    """Rows of a flow chain report, each checked against the flops listed under it."""
    rows = {}
    listed = Counter()
    current = None
    header_seen = False
    with open(need(path)) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if not text.strip():
                continue
            if text.startswith("chain  clock"):
                header_seen = True
                continue
            row = re.fullmatch(r"(\d+)\s+(\S+)\s+(\d+)\s+(\S+) \.\.\. (\S+)", text)
            heading = re.fullmatch(r"chain (\d+)", text)
            if heading:
                current = int(heading.group(1))
            elif row and current is None:
                rows[int(row.group(1))] = {"clock": row.group(2), "flops": int(row.group(3)),
                                           "first": row.group(4), "last": row.group(5)}
            elif current is not None and text.startswith("  "):
                listed[current] += 1
            else:
                raise BuildError(f"{path}: unparsed line: {text[:60]}")
    if not header_seen or not rows:
        raise BuildError(f"{path}: no chain table")
    for chain, entry in rows.items():
        if listed[chain] != entry["flops"]:
            raise BuildError(f"{path}: chain {chain} lists {listed[chain]} flops against {entry['flops']}")
    return rows


def drives(design, item):
    instance, pin = item
    if LANE_INSTANCE.match(instance):
        return pin.startswith("scan_out")
    return pin in ("Y", "QN", "Q")


def trace(design, port):
    """Follow a scan port through repeaters to the lane pin or the scan flop behind it.

    Scan outputs are followed back along their drivers only, because the last flop of a chain and
    the repeaters after it often drive functional logic too.
    """
    if not hasattr(design, "net_of"):
        design.net_of = {item: net for net, items in design.connections.items() for item in items}
    if port not in design.pins:
        return None
    toward_driver = port.startswith("scan_out")
    net = design.pins[port]["net"]
    behind = ("PIN", port)
    for _ in range(64):
        others = [item for item in design.connections.get(net, []) if item != behind and item[0] != "PIN"]
        if toward_driver:
            others = [item for item in others if drives(design, item)]
        if len(others) != 1:
            return None
        instance, pin = others[0]
        master = design.components.get(instance, {}).get("master", "")
        if LANE_INSTANCE.match(instance) or SCAN_FLOP.match(master):
            return others[0]
        if not REPEATER.match(master) or pin not in ("A", "Y"):
            return None
        behind = (instance, "Y" if pin == "A" else "A")
        net = design.net_of.get(behind)
    return None


def chain_ends(design, chains, bit_of, where):
    """Each chain's scan_in and scan_out must reach the first and last flops that the chain report names."""
    wrong = []
    for chain, entry in chains.items():
        bit = bit_of(chain)
        for port, flop, pins in ((f"scan_in[{bit}]", entry["first"], ("SI",)),
                                 (f"scan_out[{bit}]", entry["last"], ("QN", "Q"))):
            found = trace(design, port)
            if found is None or found[0] != flop or found[1] not in pins:
                wrong.append(f"{where} {port} does not reach {flop}")
    return wrong


def chain_table(top, lane, lane_chains, top_chains, lanes):
    print("scan chains")
    print(f"  {'level':<10}{'chain':>6}  {'clock':<10}{'flops':>6}")
    for level, chains in ((LANE, lane_chains), (TOP, top_chains)):
        for chain, entry in sorted(chains.items()):
            print(f"  {level:<10}{chain:>6}  {entry['clock']:<10}{entry['flops']:>6}")
    chains_a_lane = len(lane_chains)
    total = chains_a_lane * len(lanes) + len(top_chains)
    longest = max(entry["flops"] for entry in list(lane_chains.values()) + list(top_chains.values()))
    print(f"  chains in the block: {chains_a_lane} x {len(lanes)} lanes + {len(top_chains)} = {total}, "
          f"longest {longest} flops")

    # chain ends against the reports
    wrong = chain_ends(lane, lane_chains, lambda chain: chain, LANE)
    wrong += chain_ends(top, top_chains, lambda chain: chain, TOP)

    # bit of chain n of lane i
    for index, (instance, _) in enumerate(lanes):
        for chain in lane_chains:
            bit = chains_a_lane * index + chain
            for port, pin in ((f"scan_in[{bit}]", f"scan_in[{chain}]"), (f"scan_out[{bit}]", f"scan_out[{chain}]")):
                if trace(top, port) != (instance, pin):
                    wrong.append(f"{TOP} {port} does not reach {instance} {pin}")
    if wrong:
        raise BuildError("; ".join(wrong[:6]) + (f"; {len(wrong) - 6} more" if len(wrong) > 6 else ""))
    print(f"  traced in the DEFs: every chain's scan_in and scan_out reach the flops at its ends in the reports, "
          f"and chain n of lane i is on bit {chains_a_lane}i + n of the block's scan_in and scan_out")
    print()


def lane_positions(lanes, lane_width, lane_height):
    print("lane placements in the top DEF")
    print(f"  {'instance':<10}{'x um':>10}{'y um':>10}  orientation")
    for instance, entry in lanes:
        print(f"  {instance:<10}{um(entry['x'], 3):>10}{um(entry['y'], 3):>10}  {entry['orient']}")
    steps = {round(after[1]["x"] - before[1]["x"], 3) for before, after in zip(lanes, lanes[1:])}
    rows = {round(entry["y"], 3) for _, entry in lanes}
    print(f"  lane size {um(lane_width, 3)} x {um(lane_height, 3)} um, "
          f"x steps {', '.join(um(step, 3) for step in sorted(steps))} um, "
          f"channels {', '.join(um(step - lane_width, 3) for step in sorted(steps))} um, "
          f"y {', '.join(um(row, 3) for row in sorted(rows))} um")
    print()


# reserved tracks

def track_centres(first, pitch, length, half_width):
    centres = []
    centre = first
    while centre + half_width <= length + TOLERANCE:
        centres.append(centre)
        centre = first + len(centres) * pitch
    return centres


class Obstructions:
    """Obstruction rectangles of one layer, binned by the coordinate across the tracks."""

    def __init__(self, boxes, axis):
        self.bins = defaultdict(list)
        for x1, y1, x2, y2 in boxes:
            across = (y1, y2) if axis == "y" else (x1, x2)
            along = (x1, x2) if axis == "y" else (y1, y2)
            for number in range(int(across[0] // BIN_UM), int(across[1] // BIN_UM) + 1):
                self.bins[number].append((across, along))

    def clearance(self, centre, low, high, half_width):
        """Free distance from a track's centre to the nearest obstruction along (low, high), up to one bin."""
        free = BIN_UM
        number = int(centre // BIN_UM)
        for across, along in self.bins[number - 1] + self.bins[number] + self.bins[number + 1]:
            if along[1] <= low + TOLERANCE or along[0] >= high - TOLERANCE:
                continue
            if across[0] < centre + half_width - TOLERANCE and across[1] > centre - half_width + TOLERANCE:
                return 0.0
            free = min(free, across[0] - centre if across[0] >= centre else centre - across[1])
        return free


def reserved_tracks(rule_set, abstract, lanes, lane_height, lane_width, lane_abstract, spacing, reports):
    top_rule = rule_set["levels"][TOP]["reserved"]
    lane_rule = rule_set["levels"][LANE]["reserved"]
    width, height = abstract["size"]
    print("reserved tracks")
    print(f"  {'tracks':<36}{'direction':<12}{'first':<64}{'pitch':>8}{'count':>7}")

    # top M7 over the whole block
    half = top_rule["width"] / 2
    opening = {layer: half + value for layer, value in spacing.items()}
    centres = track_centres(top_rule["first"], top_rule["pitch"], width, half)
    boxes = Obstructions(abstract["obstructions"][top_rule["layer"]], "x")
    free = [boxes.clearance(centre, 0.0, height, half) for centre in centres]
    print(f"  {top_rule['layer'] + ', one in ' + str(top_rule['period']) + ' over the whole block':<36}"
          f"{top_rule['direction'].lower():<12}{'x = ' + um(top_rule['first'], 3) + ' um':<64}"
          f"{um(top_rule['pitch'], 3):>8}{len(centres):>7}")

    # lane M6 over each placed lane
    half_lane = lane_rule["width"] / 2
    lane_centres = track_centres(lane_rule["first"], lane_rule["pitch"], lane_height, half_lane)
    in_block = lanes[0][1]["y"] + lane_rule["first"]
    first_text = f"{um(lane_rule['first'], 3)} um above the lane's edge (y = {um(in_block, 3)} um in the block)"
    print(f"  {lane_rule['layer'] + ', one in ' + str(lane_rule['period']) + ' over each lane':<36}"
          f"{lane_rule['direction'].lower():<12}{first_text:<64}{um(lane_rule['pitch'], 3):>8}"
          f"{len(lane_centres):>7} a lane")

    lane_boxes = Obstructions(abstract["obstructions"][lane_rule["layer"]], "y")
    lane_free = Counter()
    for instance, entry in lanes:
        for centre in lane_centres:
            value = lane_boxes.clearance(entry["y"] + centre, entry["x"], entry["x"] + lane_width, half_lane)
            lane_free[instance, value >= opening[lane_rule["layer"]] - TOLERANCE, value > 0.0] += 1
    open_lane = sum(count for (_, _, opened), count in lane_free.items() if opened)
    usable = {instance: sum(count for (name, full, _), count in lane_free.items() if name == instance and full)
              for instance, _ in lanes}
    open_top = sum(1 for value in free if value > 0.0)
    full_top = sum(1 for value in free if value >= opening[top_rule["layer"]] - TOLERANCE)
    print(f"  open in {TOP}.lef: {open_top} of {len(centres)} {top_rule['layer']} tracks "
          f"({full_top} with {um(opening[top_rule['layer']], 3)} um free each side of the centre), "
          f"{open_lane} of {len(lane_centres) * len(lanes)} lane {lane_rule['layer']} tracks")
    print(f"  usable {lane_rule['layer']} tracks a lane, with {um(opening[lane_rule['layer']], 3)} um free "
          f"each side of the centre: {', '.join(str(count) for count in sorted(set(usable.values())))}")

    # rule reports
    for level, counts in reports.items():
        print(f"  rule report of {level}: " + ", ".join(f"{rule} {count}" for rule, count in counts))

    # what else the abstracts close
    closed = sorted((layer for layer in abstract["obstructions"] if re.fullmatch(r"M\d+", layer)),
                    key=lambda layer: int(layer[1:]))
    print(f"  {TOP}.lef obstructs {', '.join(closed)}")
    pieces = Counter()
    for name in ("VDD", "VSS"):
        for layer, x1, y1, x2, y2 in lane_abstract["pins"].get(name, []):
            pieces[layer, round(max(x2 - x1, y2 - y1), 3)] += 1
    if not pieces:
        raise BuildError(f"{LANE}.lef: no supply pin shapes")
    print(f"  {LANE}.lef supply pin pieces: "
          + ", ".join(f"{count} of {um(length, 3)} um on {layer}" for (layer, length), count in sorted(pieces.items())))
    gaps = lane_gaps(lane_abstract, lane_rule["layer"])
    holding = sum(1 for gap in gaps if any(
        layer == lane_rule["layer"] and y1 >= gap[0] - TOLERANCE and y2 <= gap[1] + TOLERANCE
        for name in ("VDD", "VSS") for layer, _, y1, _, y2 in lane_abstract["pins"].get(name, [])))
    print(f"  {LANE}.lef leaves {len(gaps)} gaps in its {lane_rule['layer']} obstruction, "
          f"{holding} of them holding a supply pin")
    print()


def lane_gaps(lane_abstract, layer):
    """Rows of the lane's width left open between its obstruction strips."""
    width, height = lane_abstract["size"]
    strips = sorted(lane_abstract["obstructions"][layer], key=lambda box: box[1])
    for x1, _, x2, _ in strips:
        if x1 > TOLERANCE or x2 < width - TOLERANCE:
            raise BuildError(f"{LANE}.lef: a {layer} obstruction does not span the lane")
    gaps = []
    reached = 0.0
    for _, y1, _, y2 in strips:
        if y1 > reached + TOLERANCE:
            gaps.append((reached, y1))
        reached = max(reached, y2)
    if reached < height - TOLERANCE:
        gaps.append((reached, height))
    return gaps


def read_rule_report(path):
    counts = []
    with open(need(path)) as handle:
        for line in handle:
            match = re.fullmatch(r"(\S.*tracks \(1 in \d+\))\s+(\d+)", line.strip())
            if match:
                counts.append((match.group(1), int(match.group(2))))
    if not counts:
        raise BuildError(f"{path}: no reserved track row")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="a build folder holding both levels and build/handoff")
    args = parser.parse_args()
    build = Path(args.build)

    try:
        rule_set = json.loads(need(build / "rules" / "rules.json").read_text())
        _, tech_vias, _ = rules.read_tech(need(rules.TECH_LEF))
        spacing = {}
        for level in (TOP, LANE):
            layer = rule_set["levels"][level]["reserved"]["layer"]
            spacing[layer] = layer_spacing(rules.TECH_LEF, layer)

        top_def = build / TOP / "6_final.def"
        lane_def = build / LANE / "6_final.def"
        top = read_def(top_def)
        lane = read_def(lane_def)
        top_pins, top_width, top_height = def_signal_pins(top, top_def)
        lane_pins, lane_width, lane_height = def_signal_pins(lane, lane_def)
        top_abstract = read_abstract(build / "handoff" / TOP / f"{TOP}.lef")
        lane_abstract = read_abstract(build / "handoff" / LANE / f"{LANE}.lef")
        lane_chains = read_chains(build / LANE / "reports" / "scan_chains.txt")
        top_chains = read_chains(build / TOP / "reports" / "scan_chains.txt")
        reports = {level: read_rule_report(build / "handoff" / level / f"{level}_rules.txt") for level in (TOP, LANE)}

        lanes = sorted(((name, entry) for name, entry in top.components.items() if LANE_INSTANCE.match(name)),
                       key=lambda item: int(LANE_INSTANCE.match(item[0]).group(1)))
        if not lanes or any(entry["master"] != LANE or "x" not in entry for _, entry in lanes):
            raise BuildError(f"{top_def}: no placed {LANE} instances")
        if [name for name, _ in lanes] != [name for name, _ in sorted(lanes, key=lambda item: item[1]["x"])]:
            raise BuildError("the lanes are not numbered from west to east")

        print(f"build {build}")
        print(f"  {TOP} die {um(top_width, 3)} x {um(top_height, 3)} um, {LANE} die {um(lane_width, 3)} x "
              f"{um(lane_height, 3)} um")
        print(f"  hand-off abstracts agree with the DEF pins: {TOP} {compare_abstract(top_pins, top_abstract, TOP)}, "
              f"{LANE} {compare_abstract(lane_pins, lane_abstract, LANE)}")
        print()

        pin_table(TOP, top_pins)
        top_pin_rows(top_pins, lanes, lane_width, len(lane_chains), set(top_chains))
        pin_table(LANE, lane_pins)
        chain_table(top, lane, lane_chains, top_chains, lanes)
        lane_positions(lanes, lane_width, lane_height)

        print("layers")
        for level, design in ((TOP, top), (LANE, lane)):
            print(f"  {level}: signal nets on {layer_span(routing_layers(design, tech_vias))}, "
                  f"supply nets on {layer_span(design.supply_layers)}")
        print()

        reserved_tracks(rule_set, top_abstract, lanes, lane_height, lane_width, lane_abstract, spacing, reports)
    except BuildError as error:
        print(f"INTEGRATION_TABLES FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
