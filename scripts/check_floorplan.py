"""Floorplan and scan targets of a placed level, held against the flow's settings and the kit's limits.

Run as: openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE
DATABASE is an .odb, or a .def read over the kit's LEFs.
"""

import argparse
import fnmatch
import json
import os
import re
import sys
import tempfile
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import measure  # noqa: E402

# R10 band: 52% at the floorplan, about 67% once padding, hold buffers, the tree and repair are in
UTILIZATION_BAND = (51.0, 67.0)
ASPECT_TOLERANCE = 0.25
CENTRE_FRACTION = 0.10
CHAIN_LOOKAHEAD = 8


def tcl_words(text):
    """Split one Tcl list into its words, keeping braced groups whole."""
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                words = tcl_words(match.group(2))
                settings[match.group(1)] = words[0] if words else ""
    return settings


def setting_list(settings, name):
    return tcl_words(settings[name])


def setting_float(settings, name):
    return float(settings[name])


def layer_number(name):
    return int(re.fullmatch(r"M(\d+)", name).group(1))


def layer_range(text):
    low, high = text.split("-")
    return layer_number(low), layer_number(high)


def open_block(path, level_settings):
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = ["asap7_tech_1x_201209.lef"]
        lefs += [f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
        if "macro_master" in level_settings:
            lefs.append(level_settings["macro_master"] + ".lef")
        for lef in lefs:
            odb.read_lef(database, os.path.join(lef_dir, lef))
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    return database.getChip().getBlock()


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, problems, summary):
        if problems:
            self.failed.append(name)
            shown = problems[:8]
            more = f" and {len(problems) - len(shown)} more" if len(problems) > len(shown) else ""
            print(f"FAIL  {name:12s} {'; '.join(shown)}{more}")
        else:
            print(f"PASS  {name:12s} {summary}")


def box_of(inst, halo=False):
    box = inst.getBBox()
    x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    keepout = inst.getHalo() if halo else None
    if keepout is not None:
        x1 -= keepout.xMin()
        y1 -= keepout.yMin()
        x2 += keepout.xMax()
        y2 += keepout.yMax()
    return x1, y1, x2, y2


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# outline

def check_outline(block, report, settings):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    rows = block.getRows()
    problems = []
    if not rows:
        report.item("outline", ["the block has no rows"], "")
        return
    site = rows[0].getSite()
    site_width, row_height = site.getWidth(), site.getHeight()
    width, height = core.dx(), core.dy()
    if width % site_width:
        problems.append(f"core width {width / scale:.3f} um is not a whole number of sites")
    if height % row_height:
        problems.append(f"core height {height / scale:.3f} um is not a whole number of rows")
    if (core.xMin() - die.xMin()) % site_width or (core.yMin() - die.yMin()) % row_height:
        problems.append("the core's origin is off the site and row grid")
    if not (die.xMin() <= core.xMin() and core.xMax() <= die.xMax()
            and die.yMin() <= core.yMin() and core.yMax() <= die.yMax()):
        problems.append("the core reaches outside the die")
    for row in rows:
        box = row.getBBox()
        if row.getSite().getName() != site.getName():
            problems.append(f"row {row.getName()} uses site {row.getSite().getName()}")
        if (box.xMin() - core.xMin()) % site_width or (box.yMin() - core.yMin()) % row_height:
            problems.append(f"row {row.getName()} is off the grid")
    if "target_aspect" in settings:
        aspect = height / width
        target = setting_float(settings, "target_aspect")
        if abs(aspect - target) > ASPECT_TOLERANCE:
            problems.append(f"core aspect {aspect:.2f} is more than {ASPECT_TOLERANCE} from {target:g}")
    report.item("outline", problems,
                f"core {width / scale:.3f} x {height / scale:.3f} um, {width // site_width} sites x "
                f"{height // row_height} rows, die {die.dx() / scale:.3f} x {die.dy() / scale:.3f} um")


# utilization (R10)

def check_utilization(block, path, report):
    # The measuring script reads an .odb, so a DEF goes through a scratch copy.
    if not path.endswith(".odb"):
        path = os.path.join(tempfile.mkdtemp(), "check_floorplan.odb")
        odb.write_db(block.getChip().getDb(), path)
    figures = measure(path)
    low, high = UTILIZATION_BAND
    value = figures["utilization_pct"]
    problems = [] if low <= value <= high else [f"{value:.2f}% is outside {low:g} to {high:g}%"]
    report.item("utilization", problems,
                f"{value:.2f}% ({figures['cell_area_um2']:.1f} um2 over {figures['free_area_um2']:.1f} um2 "
                f"of core less macros and halos), band {low:g} to {high:g}%")


# lane SRAM stacks and their keep-outs

def check_macros(block, report, settings):
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    master_name = settings["macro_master"]
    per_stack = int(settings["macros_per_stack"])
    halo_needed = round(setting_float(settings, "macro_halo") * scale)
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: [int(part) if part.isdigit() else part
                                      for part in re.split(r"(\d+)", inst.getName())])
    problems = []
    if len(macros) != 2 * per_stack or any(inst.getMaster().getName() != master_name for inst in macros):
        problems.append(f"expected {2 * per_stack} {master_name}, found "
                        + ", ".join(sorted({inst.getMaster().getName() for inst in macros}) or ["none"])
                        + f" ({len(macros)})")
        report.item("macros", problems, "")
        return macros
    # The stacks are lifted off the core's edge by less than one M4 pitch, so that the macros' M4
    # pins lie on M4 tracks (planar access for the router).
    m4 = block.getTech().findLayer("M4")
    grid = block.findTrackGrid(m4)
    m4_tracks = set(grid.getGridY()) if grid else set()
    lift = macros[0].getBBox().yMin() - core.yMin()
    if not m4_tracks:
        problems.append("no M4 track grid")
    elif not 0 <= lift < m4.getPitchY():
        problems.append(f"stacks lifted {lift / scale:.3f} um, more than one M4 pitch")
    # The macros of a stack stand apart by the smallest whole number of M4 pitches that is at
    # least one row, which keeps the M4 wire into an upper macro's lowest pin clear of the macro
    # below.
    row_height = min(row.getSite().getHeight() for row in block.getRows())
    m4_pitch = m4.getPitchY()
    gap = -(-row_height // m4_pitch) * m4_pitch
    for index, inst in enumerate(macros):
        name = inst.getName()
        x, y = inst.getLocation()
        off_track = [mterm.getName() for mterm in inst.getMaster().getMTerms()
                     if mterm.getSigType() == "SIGNAL"
                     for mpin in mterm.getMPins() for box in mpin.getGeometry()
                     if box.getTechLayer() == m4
                     and (y + (box.yMin() + box.yMax()) // 2) not in m4_tracks]
        if m4_tracks and off_track:
            problems.append(f"{name}: {len(off_track)} M4 pins off the M4 tracks, e.g. {off_track[0]}")
        box = inst.getBBox()
        level = index % per_stack
        expected_y = core.yMin() + lift + level * (inst.getMaster().getHeight() + gap)
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
        if index < per_stack:
            if inst.getOrient() != "MY" or box.xMin() != core.xMin():
                problems.append(f"{name} is {inst.getOrient()} at x {box.xMin() / scale:.3f}, "
                                f"expected MY flush with the west core edge")
        else:
            if inst.getOrient() != "R0" or box.xMax() != core.xMax():
                problems.append(f"{name} is {inst.getOrient()} ending at x {box.xMax() / scale:.3f}, "
                                f"expected R0 flush with the east core edge")
        if box.yMin() != expected_y:
            problems.append(f"{name} at y {box.yMin() / scale:.3f}, expected {expected_y / scale:.3f} "
                            f"(stacked from the bottom of the core, {gap / scale:.3f} um apart)")
    report.item("macros", problems,
                f"{len(macros)} {master_name}: two stacks of {per_stack}, macros {gap / scale:.3f} um apart, "
                f"west MY, east R0, flush, pins on M4 tracks")

    keepout = []
    for inst in macros:
        halo = inst.getHalo()
        if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < halo_needed:
            keepout.append(f"{inst.getName()} has no halo of {halo_needed / scale:g} um on every side")
    for i, inst in enumerate(macros):
        for other in macros[i + 1:]:
            if overlaps(box_of(inst), box_of(other)):
                keepout.append(f"{inst.getName()} overlaps {other.getName()}")
    zones = [(inst.getName(), box_of(inst, halo=True)) for inst in macros]
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            continue
        box = box_of(inst)
        for name, zone in zones:
            if overlaps(box, zone):
                intruders += 1
                if intruders <= 3:
                    keepout.append(f"{inst.getName()} sits in the keep-out of {name}")
    if intruders > 3:
        keepout.append(f"{intruders} cells in macro keep-outs in all")
    report.item("keep-outs", keepout, f"every macro has its {halo_needed / scale:g} um halo, and no cell stands in one")


# top lanes

def check_lanes(block, report, settings):
    scale = block.getDbUnitsPerMicron()
    master_name = settings["lane_master"]
    limit = round(setting_float(settings, "channel_limit") * scale)
    halo = round(setting_float(settings, "lane_halo") * scale)
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master_name),
                   key=lambda inst: [int(part) if part.isdigit() else part
                                     for part in re.split(r"(\d+)", inst.getName())])
    problems = []
    if not lanes:
        report.item("lanes", [f"no {master_name} instance"], "")
        return
    orients = {inst.getOrient() for inst in lanes}
    if len(orients) != 1:
        problems.append("the lanes differ in orientation: " + ", ".join(sorted(orients)))
    if len({inst.getBBox().yMin() for inst in lanes}) != 1:
        problems.append("the lanes do not stand in one row")
    channels = []
    for west, east in zip(lanes, lanes[1:]):
        gap = east.getBBox().xMin() - west.getBBox().xMax()
        channels.append(gap)
        if gap <= 0 or gap > limit:
            problems.append(f"{west.getName()} to {east.getName()}: channel {gap / scale:.3f} um, "
                            f"expected above 0 and at most {limit / scale:g} um, west to east by name")
    for inst in lanes:
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
    report.item("lanes", problems,
                f"{len(lanes)} {master_name} in one row, {orients.pop()}, "
                f"channels {min(channels) / scale:.3f} to {max(channels) / scale:.3f} um" if channels else "")

    zones = [(inst.getName(), tuple(a + b for a, b in zip(box_of(inst), (-halo, -halo, halo, halo))))
             for inst in lanes]
    keepout = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            continue
        box = box_of(inst)
        for name, zone in zones:
            if overlaps(box, zone):
                keepout.append(f"{inst.getName()} sits within {halo / scale:g} um of {name}")
    report.item("keep-outs", keepout, f"no cell within {halo / scale:g} um of a lane")


# pins

def check_pins(block, report, settings, limits):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    top = layer_number(limits["routing"]["top_layer"])
    sides = {}
    for side, key in (("south", "south_pins"), ("north", "north_pins"), ("west", "west_pins")):
        if key in settings:
            sides[side] = setting_list(settings, key)
    centred = {"south", "north"} if "lane_master" in settings else set()
    # At the top, scan_out bit c * i + n (chain n of lane i) stands under lane i, not at the centre.
    under_lane = {}
    if "lane_scan_chains" in settings:
        chains = int(settings["lane_scan_chains"])
        lanes = sorted((inst for inst in block.getInsts()
                        if inst.getMaster().getName() == settings["lane_master"]),
                       key=lambda inst: [int(part) if part.isdigit() else part
                                         for part in re.split(r"(\d+)", inst.getName())])
        for index, inst in enumerate(lanes):
            for chain in range(chains):
                under_lane[f"scan_out[{chains * index + chain}]"] = inst
    problems = []
    counts = {side: 0 for side in sides}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((side for side, patterns in sides.items()
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if side is None:
            problems.append(f"{name} belongs to no edge")
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            problems.append(f"{name} is not placed")
            continue
        counts[side] += 1
        for box in boxes:
            layer = box.getTechLayer().getName()
            if layer_number(layer) > top:
                problems.append(f"{name} on {layer}, above {limits['routing']['top_layer']}")
            on_edge = {"south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax(),
                       "west": box.xMin() == die.xMin()}[side]
            if not on_edge:
                problems.append(f"{name} is not on the {side} edge")
            if name in under_lane:
                middle = (box.xMin() + box.xMax()) / 2
                lane = under_lane[name].getBBox()
                if not lane.xMin() <= middle <= lane.xMax():
                    problems.append(f"{name} at x {middle / scale:.3f} um is not under "
                                    f"{under_lane[name].getName()}")
            elif side in centred:
                middle = (box.xMin() + box.xMax()) / 2
                if abs(middle - (die.xMin() + die.xMax()) / 2) > CENTRE_FRACTION * die.dx():
                    problems.append(f"{name} at x {middle / scale:.3f} um is away from the centre of the {side} edge")
    summary = ", ".join(f"{count} {side}" for side, count in counts.items())
    report.item("pins", problems, f"{summary}, on layers up to {limits['routing']['top_layer']}")


# routing layers

def check_layers(block, report, settings, limits, rules, level):
    top = layer_number(limits["routing"]["top_layer"])
    supply_top = layer_number(limits["routing"]["top_supply_layer"])
    problems = []
    low, high = layer_range(settings["signal_layers"])
    if high > top:
        problems.append(f"signal layers {settings['signal_layers']} reach above {limits['routing']['top_layer']}")
    clock = rules["levels"][level]["clock_layers"]
    if any(layer_number(layer) > top or layer_number(layer) < low for layer in clock):
        problems.append(f"clock layers {'-'.join(clock)} lie outside the signal layers")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia():
                        supply_layers.add(shape.getTechLayer().getName())
        elif net.getWire() is not None:
            problems.append(f"signal net {net.getName()} is routed; this check reads a placed level")
            break
    if any(layer_number(layer) > supply_top for layer in supply_layers):
        problems.append(f"supply metal on {', '.join(sorted(supply_layers))} reaches above "
                        f"{limits['routing']['top_supply_layer']}")
    if "strap_layer" in settings:
        # The lane's grid stops at its straps, apart from its pins: minimum M6 wires that keep off
        # the reserved tracks, where the top lands its stacks (R16).
        strap = settings["strap_layer"]
        pin_layer = settings.get("pin_layer", strap)
        above = sorted(layer for layer in supply_layers
                       if layer_number(layer) > layer_number(strap) and layer != pin_layer)
        if above:
            problems.append(f"supply metal above the {strap} straps: {', '.join(above)}")
        pin_boxes = [box for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                     for pin in bterm.getBPins() for box in pin.getBoxes()]
        pin_layers = {box.getTechLayer().getName() for box in pin_boxes}
        if pin_layers != {pin_layer}:
            problems.append(f"supply pins on {', '.join(sorted(pin_layers)) or 'no layer'}, "
                            f"expected {pin_layer} alone")
        reserved = rules["levels"][level]["reserved"]
        if reserved["layer"] == pin_layer:
            units = block.getDbUnitsPerMicron()
            first = round(reserved["first"] * units)
            pitch = round(reserved["pitch"] * units)
            half = round(reserved["width"] * units / 2)
            for box in pin_boxes:
                low, high = (box.yMin(), box.yMax()) if reserved["direction"] == "HORIZONTAL" \
                    else (box.xMin(), box.xMax())
                track = first + pitch * (((low + high) // 2 - first) // pitch)
                if any(low < centre + half and high > centre - half for centre in (track, track + pitch)):
                    problems.append(f"a supply pin at {low / units:.3f} um lies on a reserved "
                                    f"{pin_layer} track")
                    break
    report.item("layers", problems,
                f"signals {settings['signal_layers']}, clocks {'-'.join(clock)}, "
                f"supply on {', '.join(sorted(supply_layers, key=layer_number)) or 'nothing yet'}")


# scan chains

def passthrough(inst):
    master = inst.getMaster()
    if master.isBlock() or master.isSequential():
        return None
    inputs = [it for it in inst.getITerms() if it.getSigType() == "SIGNAL" and it.getIoType() == "INPUT"
              and it.getNet() is not None]
    outputs = [it for it in inst.getITerms() if it.getSigType() == "SIGNAL" and it.getIoType() == "OUTPUT"
               and it.getNet() is not None]
    if len(inputs) == 1 and len(outputs) == 1:
        return outputs[0].getNet()
    return None


def chain_successors(net, depth=CHAIN_LOOKAHEAD):
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("SDF") and iterm.getMTerm().getName() == "SI":
            found.append(("flop", inst))
        elif depth > 1:
            following = passthrough(inst)
            if following is not None:
                found += chain_successors(following, depth - 1)
    return found


def feeds_block(net, depth=CHAIN_LOOKAHEAD):
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            return True
        following = passthrough(inst) if depth > 1 else None
        if following is not None and feeds_block(following, depth - 1):
            return True
    return False


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [it for it in net.getITerms() if it.getIoType() == "OUTPUT"]
        if not drivers:
            return ""
        driver = drivers[0].getInst()
        inputs = [driver.findITerm(pin) for pin in ("CLK", "A")]
        inputs = [it for it in inputs if it is not None]
        if not inputs:
            return ""
        net = inputs[0].getNet()
    return ""


def check_chains(block, report, settings):
    chains = tcl_words(settings["scan_chains"])
    plan = {int(index): clock for clock, indices in zip(chains[::2], chains[1::2]) for index in tcl_words(indices)}
    limit = int(settings["scan_chain_limit"])
    problems = []
    on_chain = set()
    lengths = {}
    for index, clock in sorted(plan.items()):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            problems.append(f"scan_in[{index}] drives nothing")
            continue
        order = []
        following = chain_successors(bterm.getNet())
        end = None
        while True:
            flops = [inst for kind, inst in following if kind == "flop"]
            ports = [name for kind, name in following if kind == "port"]
            if len(flops) + len(ports) != 1:
                where = order[-1].getName() if order else f"scan_in[{index}]"
                problems.append(f"chain {index} forks or stops after {where}")
                break
            if ports:
                end = ports[0]
                break
            inst = flops[0]
            if inst.getId() in on_chain:
                problems.append(f"chain {index} meets {inst.getName()} a second time")
                break
            on_chain.add(inst.getId())
            order.append(inst)
            following = chain_successors(inst.findITerm("QN").getNet())
        lengths[index] = len(order)
        if end is not None and end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends on {end}")
        if len(order) > limit:
            problems.append(f"chain {index} holds {len(order)} flops, more than {limit}")
        roots = {clock_root(inst) for inst in order}
        if roots - {clock}:
            problems.append(f"chain {index} mixes clocks {', '.join(sorted(roots))}, expected {clock} alone")
        if order and re.search(r"(^|\.)stage1(\\?\[\d+\\?\])?$", order[-1].getName()):
            problems.append(f"chain {index} ends on the synchronizer stage {order[-1].getName()}")

    # Every scan input either starts one of the level's own chains or goes straight to a lane.
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match or int(match.group(1)) in plan:
            continue
        if bterm.getNet() is None or not feeds_block(bterm.getNet()):
            problems.append(f"{bterm.getName()} starts no chain and feeds no lane")

    stray = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isSequential() or master.isBlock() or master.getName().startswith("ICG"):
            continue
        if master.getName().startswith("SDF"):
            if inst.getId() not in on_chain:
                stray.append(inst.getName())
        elif not {"SETN", "RESETN"} & {mterm.getName() for mterm in master.getMTerms()}:
            problems.append(f"{inst.getName()} ({master.getName()}) is no scan flop")
    if stray:
        problems.append(f"{len(stray)} scan flops on no chain, such as {stray[0]}")
    per_clock = {}
    for index, clock in plan.items():
        per_clock.setdefault(clock, []).append(lengths.get(index, 0))
    summary = "; ".join(f"{clock}: {len(sizes)} of {min(sizes)} to {max(sizes)} flops"
                        for clock, sizes in per_clock.items())
    report.item("chains", problems, f"{summary}, limit {limit}, every scan flop on a chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=("dvu_lane", "dvu"))
    parser.add_argument("database")
    parser.add_argument("--root", default=".", help="the project's root (default: here)")
    args = parser.parse_args()

    settings = read_settings(os.path.join(args.root, "flow", args.level, "setup.tcl"))
    with open(os.path.join(args.root, "signoff", f"{args.level}.limits.toml"), "rb") as handle:
        limits = tomllib.load(handle)
    with open(os.path.join(args.root, "build", "rules", "rules.json")) as handle:
        rules = json.load(handle)

    block = open_block(args.database, settings)
    print(f"check_floorplan: {args.level} from {args.database}")
    report = Report()
    check_outline(block, report, settings)
    if args.level == "dvu_lane":
        check_utilization(block, args.database, report)
        check_macros(block, report, settings)
    else:
        check_lanes(block, report, settings)
    check_pins(block, report, settings, limits)
    check_layers(block, report, settings, limits, rules, args.level)
    check_chains(block, report, settings)

    if report.failed:
        print(f"CHECK_FLOORPLAN FAIL: {', '.join(report.failed)}")
        return 1
    print("CHECK_FLOORPLAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
