"""Copies of a level's netlist and parasitics for flat timing, with no instance named like a net.

Run as: python3 scripts/flat_inputs.py LEVEL NETLIST --spef CORNER=FILE ... --out DIR

The flow keeps a port's name on the register behind its output buffer (instance det_data[11] drives
net4506, and the buffer drives net det_data[11]). OpenSTA's SPEF reader takes a node such as
det_data[11]:0 for a pin of that instance, so the whole net loses its parasitics and, at a lane's
port, the top's wire with it. We rename those instances with the suffix _inst.
"""

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+|[A-Za-z_][\w$]*)(\s+\()", re.M)
DECLARATION = re.compile(r"^ (?:wire|input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
NODE = re.compile(r"(?<!\S)(\S+):(\S+)(?!\S)")
SUFFIX = "_inst"


def plain(name):
    return name[1:] if name.startswith("\\") else name


def clashes(netlist):
    instances = {plain(match.group(2)) for match in INSTANCE.finditer(netlist)}
    nets = set()
    for match in DECLARATION.finditer(netlist):
        name = plain(match.group(3))
        if match.group(1) is None:
            nets.add(name)
        else:
            low, high = sorted((int(match.group(1)), int(match.group(2))))
            nets.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    taken = instances | nets
    renamed = instances & nets
    for name in renamed:
        if name + SUFFIX in taken:
            sys.exit(f"cannot rename {name}: {name + SUFFIX} exists")
    return renamed


def rename_netlist(netlist, renamed):
    def instance(match):
        name = plain(match.group(2))
        if name not in renamed:
            return match.group(0)
        return f" {match.group(1)} \\{name}{SUFFIX}{match.group(3)}"
    return INSTANCE.sub(instance, netlist)


def rename_parasitics(text, renamed):
    """Instance pins (name:pin, the pin not a number) of renamed instances, also through the name map."""
    head, body = text.split("*D_NET", 1) if "*D_NET" in text else (text, "")
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)$", head, re.M))

    def node(match):
        name, pin = match.group(1), match.group(2)
        if pin.isdigit():
            return match.group(0)
        full = names.get(name, name)
        if full.replace("\\", "") not in renamed:
            return match.group(0)
        return f"{full}{SUFFIX}:{pin}"
    return head + ("*D_NET" + NODE.sub(node, body) if body else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spefs = dict(entry.split("=", 1) for entry in args.spef)
    missing = [path for path in [args.netlist, *spefs.values()] if not os.path.isfile(path)]
    for path in missing:
        print(f"cannot read {path}")
    if missing:
        print(f"FLAT_INPUTS FAIL: {len(missing)} inputs of {args.level} missing")
        return 1

    os.makedirs(args.out, exist_ok=True)
    with open(args.netlist) as source:
        netlist = source.read()
    renamed = clashes(netlist)
    with open(os.path.join(args.out, f"{args.level}.v"), "w") as copy:
        copy.write(rename_netlist(netlist, renamed))
    for corner, path in spefs.items():
        with open(path) as source:
            text = source.read()
        with open(os.path.join(args.out, f"{args.level}_{corner}.spef"), "w") as copy:
            copy.write(rename_parasitics(text, renamed))
    print(f"{args.level}: {len(renamed)} instances renamed, {len(spefs)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
