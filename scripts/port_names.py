"""Instances and internal nets of a netlist's top module that carry a port's name.

Run as: python3 scripts/port_names.py NETLIST [--top MODULE]
"""

import argparse
import re
import sys

# Yosys writes one declaration or instance header a line, with escaped names ended by a space.
NAME = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE = re.compile(r"^\s*module\s+" + NAME)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|reg)\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s+)?" + NAME + r"\s*;")
INSTANCE = re.compile(r"^\s*" + NAME + r"\s+(?:#\s*\(.*?\)\s*)?" + NAME + r"\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "always", "initial"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) >= int(lsb) else 1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


def read(path, top):
    """Ports, internal nets and instances of the top module (the first module without --top)."""
    ports = set()
    declared = set()
    nets = set()
    instances = []
    module = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                if module is not None and (top is None or module == top):
                    break
                module = plain(match.group(1))
                ports, declared, nets, instances = set(), set(), set(), []
                continue
            if module is None or (top is not None and module != top):
                continue
            if line.strip() == "endmodule":
                if top is None or module == top:
                    break
                continue
            # A port's own wire declaration repeats the port's name as written, and it is the port.
            # An escaped name that spells a port bit is a net of its own.
            match = DECLARATION.match(line)
            if match:
                kind, msb, lsb, name = match.groups()
                names = bits(plain(name), msb, lsb)
                if kind in ("input", "output", "inout"):
                    ports.update(names)
                    ports.add(plain(name))
                    declared.add(name)
                elif name not in declared:
                    nets.update(names)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances.append(plain(match.group(2)))
    if module is None:
        return None
    return module, ports, nets, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", help="module to check (default: the first one in the file)")
    args = parser.parse_args()

    try:
        found = read(args.netlist, args.top)
    except OSError as error:
        print(f"PORT_NAMES FAIL: {error}")
        return 1
    if found is None:
        print(f"PORT_NAMES FAIL: no module in {args.netlist}")
        return 1
    module, ports, nets, instances = found
    if not ports:
        print(f"PORT_NAMES FAIL: module {module} has no port")
        return 1

    clashes = [("instance", name) for name in instances if name in ports]
    clashes += [("net", name) for name in sorted(nets) if name in ports]
    print(f"{module}: {len(ports)} port names, {len(instances)} instances, {len(nets)} internal nets")
    for kind, name in clashes[:20]:
        print(f"  {kind:9} {name}")
    if len(clashes) > 20:
        print(f"  ... and {len(clashes) - 20} more")
    if clashes:
        print(f"PORT_NAMES FAIL: {len(clashes)} instances or nets carry a port's name")
        return 1
    print("PORT_NAMES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
