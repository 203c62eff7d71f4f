#!/usr/bin/env python3
"""Standing wide-rule wires at their drawn width for an ECO's incremental detailed route.

The detailed router reads a wire of a net on a non-default rule as a path of the rule's width,
and its checks then held a new wire 64 nm beside a standing 96 nm trunk wire on M6, where the
technology LEF asks 72 nm beside any wire wider than 33 nm (three markers in the block's sign-off
routing check on top-25, runs/top-25.rst). The same wire with a rectangle of its drawn width
beside the path is judged at that width. flow/eco.tcl therefore writes the block's DEF, and this
script gives each wide segment of the nets on a rule a rectangle of its drawn extent for the
route ('add'), and takes exactly those rectangles off again after it ('strip').

  trunk_rects.py add BLOCK.def ADDED.def RECTS.txt LAYER:WIDTH...
      writes the nets on a non-default rule, each wide segment on LAYER followed by a RECT of its
      drawn extent (WIDTH in DEF units), as a DEF of nets alone, and the rectangles to RECTS.txt
  trunk_rects.py strip BLOCK.def RECTS.txt BEFORE.def STRIPPED.def
      writes the same nets from the routed BLOCK.def without the rectangles of RECTS.txt, and
      prints how many of them have the wires that they had in BEFORE.def and how many the router
      changed (the router writes a net that it did not change in a form of its own: other pin
      order, TAPER on vias, so wires are compared as sets of normalised lines)
"""
import re
import sys

ENTRY = re.compile(r'^\s*- (\S+)')
SEGMENT = re.compile(r'^(\s*)(\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+)(?: (-?\d+))? \) '
                     r'\( (\S+) (\S+)(?: (-?\d+))? \)\s*$')
# the router writes the rectangles back as patches of the default rule (TAPER)
RECT = re.compile(r'^\s*NEW (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT '
                  r'\( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)\s*$')
HEADER = ('VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;')


def rule_nets(path):
    """The header lines (DESIGN, UNITS) and, per net on a non-default rule, its lines."""
    header, nets = [], {}
    in_nets = False
    name = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip('\n')
            if line.startswith('DESIGN ') or line.startswith('UNITS '):
                header.append(line)
            if line.startswith('NETS '):
                in_nets = True
                continue
            if line.startswith('END NETS'):
                break
            if not in_nets:
                continue
            match = ENTRY.match(line)
            if match:
                name = match.group(1) if 'NONDEFAULTRULE' in line else None
                if name is not None:
                    nets[name] = []
            if name is not None:
                nets[name].append(line)
    if not in_nets:
        raise SystemExit(f'trunk_rects: {path} has no NETS section')
    return header, nets


def body(lines):
    """The entry's lines without the closing semicolon."""
    out = [line.rstrip() for line in lines]
    if not out[-1].endswith(';'):
        raise SystemExit(f'trunk_rects: entry {out[0].split()[1]} does not end with a semicolon')
    out[-1] = out[-1][:-1].rstrip()
    return [line for line in out if line.strip()]


def write(path, header, entries):
    with open(path, 'w') as stream:
        stream.write('\n'.join(HEADER + tuple(header)) + '\n')
        stream.write(f'NETS {len(entries)} ;\n')
        for lines in entries:
            stream.write('\n'.join(lines) + ' ;\n')
        stream.write('END NETS\nEND DESIGN\n')


def add(block_def, added_def, rects_txt, layer_widths):
    widths = {}
    for item in layer_widths:
        layer, width = item.split(':')
        widths[layer] = int(width)
    header, nets = rule_nets(block_def)
    entries, rects = [], []
    for name, lines in nets.items():
        out = []
        for line in body(lines):
            out.append(line)
            match = SEGMENT.match(line)
            if not match or match.group(3) not in widths:
                continue
            indent, _, layer, x1, y1, ext1, x2, y2, ext2 = match.groups()
            half = widths[layer] // 2
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == '*' else int(x2)
            y2 = y1 if y2 == '*' else int(y2)
            # DEF's extension at each end, half the width where the line gives none
            e1 = int(ext1) if ext1 is not None else half
            e2 = int(ext2) if ext2 is not None else half
            if x1 == x2:
                low_ext, high_ext = (e1, e2) if y1 <= y2 else (e2, e1)
                box = (x1 - half, min(y1, y2) - low_ext, x1 + half, max(y1, y2) + high_ext)
            elif y1 == y2:
                low_ext, high_ext = (e1, e2) if x1 <= x2 else (e2, e1)
                box = (min(x1, x2) - low_ext, y1 - half, max(x1, x2) + high_ext, y1 + half)
            else:
                raise SystemExit(f'trunk_rects: a diagonal segment in {name}: {line.strip()}')
            out.append(f'{indent}NEW {layer} ( {x1} {y1} ) RECT ( {box[0] - x1} {box[1] - y1} '
                       f'{box[2] - x1} {box[3] - y1} )')
            rects.append(f'{name} {layer} {box[0]} {box[1]} {box[2]} {box[3]}')
        entries.append(out)
    write(added_def, header, entries)
    with open(rects_txt, 'w') as stream:
        stream.write('\n'.join(rects) + ('\n' if rects else ''))
    print(f'trunk_rects: {len(entries)} nets on a non-default rule, {len(rects)} rectangles added')


def wires(lines):
    """A net's wires as a set of normalised lines, without its first line (pins and rule)."""
    out = set()
    for line in lines[1:]:
        line = ' '.join(line.replace(' TAPER', '').replace('+ ROUTED', 'NEW').split())
        out.add(line.rstrip(' ;'))
    return out


def strip(block_def, rects_txt, before_def, stripped_def):
    added = {}
    with open(rects_txt) as stream:
        for line in stream:
            name, layer, *box = line.split()
            added.setdefault(name, set()).add((layer, *map(int, box)))
    header, nets = rule_nets(block_def)
    _, before = rule_nets(before_def)
    missing = sorted((set(added) | set(before)) - set(nets))
    if missing:
        raise SystemExit(f'trunk_rects: {len(missing)} nets lost their rule or entry: {missing[:5]}')
    entries = []
    kept = changed = 0
    for name, lines in nets.items():
        out = []
        found = set()
        for line in body(lines):
            match = RECT.match(line)
            if match:
                layer, x, y, a, b, c, d = match.groups()
                x, y = int(x), int(y)
                key = (layer, x + int(a), y + int(b), x + int(c), y + int(d))
                if key in added.get(name, ()):
                    found.add(key)
                    continue
            out.append(line)
        entries.append(out)
        if name in before and found == added.get(name, set()) and wires(out) == wires(body(before[name])):
            kept += 1
        else:
            changed += 1
    write(stripped_def, header, entries)
    print(f'trunk_rects: {kept} nets on a non-default rule have the wires that they had before the '
          f'route, {changed} were routed again in part or whole')


if __name__ == '__main__':
    if len(sys.argv) >= 5 and sys.argv[1] == 'add':
        add(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    elif len(sys.argv) == 6 and sys.argv[1] == 'strip':
        strip(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5])
    else:
        raise SystemExit(__doc__)
