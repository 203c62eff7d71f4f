#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's netlist."""

import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")
KEYWORDS = {"always", "always_comb", "always_ff", "assert", "begin", "case", "else", "end", "for", "if",
            "initial", "localparam", "parameter", "specify", "timeprecision", "timeunit"}
LANE_CHAINS = 5
TOP_CHAINS = 44


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


# netlist reading
def parse_range(tokens, i):
    if tokens[i] != "[":
        return None, i
    msb = int(tokens[i + 1])
    lsb = int(tokens[i + 3])
    return (msb, lsb), i + 5


def parse_expression(module, tokens, i):
    """Bits of one expression, most significant first, and the index after it."""
    token = tokens[i]
    if token == "{":
        bits = []
        i += 1
        while tokens[i] != "}":
            part, i = parse_expression(module, tokens, i)
            bits += part
            if tokens[i] == ",":
                i += 1
        return bits, i + 1
    if "'" in token:
        width, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> k) & 1}" for k in range(int(width) - 1, -1, -1)], i + 1
    if tokens[i + 1] == "[":
        first = int(tokens[i + 2])
        if tokens[i + 3] == ":":
            last = int(tokens[i + 4])
            step = -1 if first >= last else 1
            return [f"{token}[{k}]" for k in range(first, last + step, step)], i + 6
        return [f"{token}[{first}]"], i + 4
    return module.bits(token), i + 1


def parse_netlist(path, modules):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    starts = []
    for match in TOKEN.finditer(text):
        tokens.append(match.group())
        starts.append(match.start())
    i = 0
    while i < len(tokens):
        if tokens[i] != "module":
            i += 1
            continue
        module = Module(tokens[i + 1])
        modules[module.name] = module
        i += 2
        if tokens[i] == "#":
            depth = 0
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[i], 0)
                i += 1
                if depth == 0 and tokens[i - 1] == ")":
                    break
        i = parse_header(module, tokens, i)
        start = i
        while tokens[i] != "endmodule":
            if tokens[i] == ";":
                parse_statement(module, tokens[start:i], (starts[start], starts[i] + 1))
                start = i + 1
            i += 1
        i += 1


def parse_header(module, tokens, i):
    i += 1
    direction = None
    width = None
    while tokens[i] != ")":
        token = tokens[i]
        if token == "[":
            width, i = parse_range(tokens, i)
            continue
        if token in DIRECTIONS:
            direction = token
            width = None
        elif token not in ("wire", "reg", "logic", ","):
            module.ports.append(token)
            if direction:
                module.directions[token] = direction
                if width:
                    module.ranges[token] = width
        i += 1
    return i + 2


def parse_statement(module, tokens, span):
    if not tokens:
        return
    head = tokens[0]
    if head in DIRECTIONS or head in ("wire", "reg", "logic", "supply0", "supply1"):
        i = 1
        while i < len(tokens) and tokens[i] in ("wire", "reg", "logic", "signed"):
            i += 1
        width, i = parse_range(tokens, i)
        depth = 0
        for name in tokens[i:]:
            depth += {"[": 1, "]": -1}.get(name, 0)
            if depth or name in (",", "]"):
                continue
            if width:
                module.ranges[name] = width
            if head in DIRECTIONS:
                module.directions[name] = head
        return
    if head == "assign":
        equals = tokens.index("=")
        lhs, _ = parse_expression(module, tokens + [";"], 1)
        rhs, _ = parse_expression(module, tokens + [";"], equals + 1)
        module.assigns.append((lhs, rhs))
        return
    if len(tokens) < 3 or head in KEYWORDS or tokens[1] in KEYWORDS or tokens[2] != "(":
        return
    pins = {}
    i = 3
    tokens = tokens + [";"]
    while tokens[i] != ")":
        if tokens[i] == ".":
            pin = tokens[i + 1]
            if tokens[i + 3] == ")":
                pins[pin] = []
                i += 4
            else:
                pins[pin], i = parse_expression(module, tokens, i + 3)
                i += 1
        else:
            i += 1
    module.instances.append(Instance(head, tokens[1], pins, span))


# chain tracing
class Tracer:
    """Follows scan nets through buffers, inverters and hierarchy, from scan_in to scan_out."""

    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.outputs = {}
        self.cache = {}

    def direction(self, cell, pin):
        module = self.modules.get(cell)
        if module is None:
            raise SystemExit(f"scan_shift: no model of cell {cell}")
        return module.directions.get(pin)

    def connectivity(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.direction(instance.cell, pin) == "input":
                    for position, bit in enumerate(reversed(bits)):
                        loads.setdefault(bit, []).append((instance, pin, position))
        for lhs, rhs in module.assigns:
            for target, source in zip(lhs, rhs):
                loads.setdefault(source, []).append((None, target, 0))
        self.loads[module.name] = loads
        return loads

    def next_stops(self, module, net):
        """Scan inputs, sub-module scan ports and output ports reached from a net."""
        loads = self.connectivity(module)
        outputs = self.outputs.setdefault(module.name, set(module.bits("scan_out")))
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", net, inversions))
            for instance, pin, position in loads.get(net, []):
                if instance is None:
                    frontier.append((pin, inversions))
                    continue
                cell = instance.cell
                if re.match(r"SDF[HL]", cell) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif re.match(r"(BUF|HB)", cell):
                    frontier.append((instance.pins["Y"][0], inversions))
                elif re.match(r"(INV|CKINV)", cell):
                    frontier.append((instance.pins["Y"][0], inversions + 1))
                elif cell in self.modules and self.modules[cell].instances and pin == "scan_in":
                    found.append(("block", (instance, position), inversions))
        return found

    def trace(self, module, index, prefix=""):
        """Flops of chain index in order, inverter count, and the output bit where it ends."""
        key = (module.name, index)
        if key in self.cache and not prefix:
            return self.cache[key]
        flops = []
        inverters = 0
        net = f"scan_in[{index}]"
        while True:
            stops = self.next_stops(module, net)
            if len(stops) != 1:
                where = ", ".join(describe(stop) for stop in stops) or "nothing"
                raise ChainError(f"{prefix}{net} reaches {where}")
            kind, target, inversions = stops[0]
            inverters += inversions
            if kind == "port":
                result = (flops, inverters, target)
                break
            if kind == "flop":
                flops.append(prefix + target.name)
                net = target.pins["QN"][0]
                continue
            instance, position = target
            inner = self.modules[instance.cell]
            inner_flops, inner_inverters, end = self.trace(inner, position, f"{prefix}{instance.name}/")
            flops += inner_flops
            inverters += inner_inverters
            end_position = int(end.split("[")[1].rstrip("]"))
            net = list(reversed(instance.pins["scan_out"]))[end_position]
        if not prefix:
            self.cache[key] = result
        return result


class ChainError(Exception):
    pass


def describe(stop):
    kind, target, _ = stop
    if kind == "port":
        return target
    if kind == "flop":
        return target.name
    return f"{target[0].name}/scan_in[{target[1]}]"


def report_lengths(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit() and fields[2].isdigit():
            lengths[int(fields[0])] = int(fields[2])
    return lengths


def chain_name(level, index):
    if level == "dvu" and index >= 8 * LANE_CHAINS:
        block, local = "top", index - 8 * LANE_CHAINS
        ring = local == 3
    else:
        block, local = "lane", index % LANE_CHAINS
        if level == "dvu":
            block = f"u_lane{index // LANE_CHAINS}"
        ring = local == 4
    return f"{block} ring" if ring else f"{block} core {local}"


# broken copy for the self-test
def break_chain(netlist, modules, flops, out_path):
    """Reconnect the SI of the chain's middle flop to the net of its predecessor's SI."""
    middle = len(flops) // 2
    names = [name.split("/") for name in flops[middle - 1:middle + 1]]
    if names[0][:-1] != names[1][:-1] or len(names[0]) > 1:
        raise SystemExit("scan_shift: the self-test breaks a chain of the level's own flops only")
    module = next(m for m in modules.values() if any(i.name == names[1][-1] for i in m.instances))
    by_name = {instance.name: instance for instance in module.instances}
    previous = by_name[names[0][-1]]
    victim = by_name[names[1][-1]]
    text = Path(netlist).read_text()
    start, end = victim.span
    statement = text[start:end]
    skip_net = net_text(previous.pins["SI"][0])
    statement, count = re.subn(r"\.SI\((?:\\\S+\s|[^)])*\)", f".SI({skip_net})", statement)
    if count != 1:
        raise SystemExit(f"scan_shift: no SI pin found on {victim.name}")
    Path(out_path).write_text(text[:start] + statement + text[end:])
    return previous.name, victim.name


def net_text(bit):
    if bit.startswith("\\"):
        return bit + " "
    return bit


# stimulus and checking
def make_patterns(chains, cycles):
    """Walking one, walking zero, then random bits, different for every chain."""
    patterns = []
    for index in range(chains):
        walking = [0] * 16 + [1] + [0] * 16 + [1] * 16 + [0] + [1] * 16
        generator = random.Random(0x5CA4 + index)
        patterns.append(walking + [generator.getrandbits(1) for _ in range(cycles - len(walking))])
    return patterns


def write_patterns(path, patterns, chains, cycles):
    digits = (chains + 3) // 4
    with open(path, "w") as out:
        for cycle in range(cycles):
            word = sum(patterns[index][cycle] << index for index in range(chains))
            out.write(f"{word:0{digits}x}\n")


def read_capture(path, chains):
    """One list of bits for each chain, with None for an unknown bit."""
    captured = [[] for _ in range(chains)]
    for line in Path(path).read_text().split():
        for index in range(chains):
            digit = line[len(line) - 1 - index // 4].lower()
            captured[index].append(None if digit in "xz" else (int(digit, 16) >> (index % 4)) & 1)
    return captured


def matches(observed, pattern, latency, polarity):
    return all(observed[n] == pattern[n - latency] ^ polarity for n in range(latency, len(observed)))


def diagnose(observed, pattern):
    if any(bit is None for bit in observed[len(observed) // 2:]):
        return "scan_out unknown"
    for latency in range(len(observed) // 2):
        for polarity in (0, 1):
            if matches(observed, pattern, latency, polarity):
                kind = "inverted" if polarity else "true"
                return f"pattern seen {kind} after {latency} cycles"
    return "pattern never seen"


# simulation
def physical_cells(modules, path):
    """Empty modules for cells without pins (taps, fillers, decaps), which the Liberty views lack."""
    missing = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.cell not in modules:
                if instance.pins:
                    raise SystemExit(f"scan_shift: no model of cell {instance.cell}")
                missing.add(instance.cell)
    Path(path).write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(missing)))


def simulate(args, netlists, chains, cycles, work):
    pattern_file = work / "pattern.hex"
    capture_file = work / "capture.hex"
    sources = [str(ROOT / "tb/scan_shift_tb.sv"), args.cells, *sorted(str(p) for p in (ROOT / "tb/cells").glob("*.sv")),
               str(work / "physical_cells.v"), *netlists]
    top = "dvu" if args.level == "dvu" else "dvu_lane"
    if args.simulator == "verilator":
        # The DFG pass and an optimized C++ build take most of the time on a flat netlist and gain little
        # for a few thousand cycles. At the top the lane is verilated once, as a hierarchical block.
        build = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-fno-dfg",
                 "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", "-Wno-PINMISSING", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb",
                 f"-GCHAINS={chains}", f"-GCYCLES={cycles}", f"-DDUT={top}", "--Mdir", str(work / "obj"),
                 "-o", "scan_shift_sim"]
        if args.level == "dvu":
            config = work / "hierarchy.vlt"
            config.write_text('`verilator_config\nhier_block -module "dvu_lane"\n')
            build += ["--hierarchical", str(config)]
        build += sources
        run = [str(work / "obj/scan_shift_sim")]
    else:
        build = ["iverilog", "-g2012", "-s", "scan_shift_tb", f"-Pscan_shift_tb.CHAINS={chains}",
                 f"-Pscan_shift_tb.CYCLES={cycles}", f"-DDUT={top}", "-o", str(work / "scan_shift.vvp"), *sources]
        run = ["vvp", "-n", str(work / "scan_shift.vvp")]
    run += [f"+pattern={pattern_file}", f"+capture={capture_file}"]
    with open(work / "build.log", "w") as log:
        subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, check=True)
    with open(work / "run.log", "w") as log:
        subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, check=True)
    return read_capture(capture_file, chains)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("dvu_lane", "dvu"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist", help="the lane's netlist, for the top level")
    parser.add_argument("--chains-report", action="append", default=[])
    parser.add_argument("--cells", required=True, help="cell models written from the kit's Liberty")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--break-chain", type=int, help="self-test: skip one flop of this chain in a copy")
    args = parser.parse_args()
    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # netlists and models
    modules = {}
    netlists = [args.netlist] + ([args.lane_netlist] if args.level == "dvu" else [])
    if args.level == "dvu" and not args.lane_netlist:
        raise SystemExit("scan_shift: the top level needs --lane-netlist")
    for path in [args.cells, *(ROOT / "tb/cells").glob("*.sv"), *netlists]:
        parse_netlist(path, modules)
    level = modules[args.level]
    physical_cells(modules, work / "physical_cells.v")
    chains = TOP_CHAINS if args.level == "dvu" else LANE_CHAINS

    # chains from the netlist
    tracer = Tracer(modules)
    traced = {}
    failures = []
    for index in range(chains):
        name = chain_name(args.level, index)
        try:
            flops, inverters, end = tracer.trace(level, index)
        except ChainError as error:
            failures.append(index)
            print(f"FAIL chain {index:2d}  {name:13s}  not traced, {error}")
            continue
        if end != f"scan_out[{index}]":
            failures.append(index)
            print(f"FAIL chain {index:2d}  {name:13s}  ends on {end}")
            continue
        traced[index] = (flops, (len(flops) + inverters) % 2)

    # chain report cross-check
    expected = {}
    for path in args.chains_report:
        expected.update(report_lengths(path))
    if args.level == "dvu":
        for chain in [k for k in expected if k < LANE_CHAINS]:
            for lane in range(1, 8):
                expected[LANE_CHAINS * lane + chain] = expected[chain]

    simulated = args.netlist
    if args.break_chain is not None:
        simulated = str(work / "broken.v")
        skipped, victim = break_chain(args.netlist, modules, traced[args.break_chain][0], simulated)
        print(f"self-test: SI of {victim} moved past {skipped}, chain {args.break_chain}, in {simulated}")
    netlists[0] = simulated

    longest = max(len(flops) for flops, _ in traced.values()) if traced else 0
    cycles = 2 * longest + 100
    patterns = make_patterns(chains, cycles)
    write_patterns(work / "pattern.hex", patterns, chains, cycles)
    try:
        captured = simulate(args, netlists, chains, cycles, work)
    except subprocess.CalledProcessError as error:
        print(f"FAIL simulation: {' '.join(error.cmd[:2])} exited with {error.returncode}, see {work}")
        return 1

    # per chain result
    for index, (flops, polarity) in sorted(traced.items()):
        length = len(flops)
        line = f"chain {index:2d}  {chain_name(args.level, index):13s}  length {length:5d}  " + \
            ("inverting" if polarity else "true     ")
        if index in expected and expected[index] != length:
            failures.append(index)
            print(f"FAIL {line}  chain report says {expected[index]}")
        elif matches(captured[index], patterns[index], length, polarity):
            print(f"PASS {line}")
        else:
            failures.append(index)
            print(f"FAIL {line}  {diagnose(captured[index], patterns[index])}")

    passed = chains - len(failures)
    print(f"{args.level}: {passed} passed, {len(failures)} failed, {cycles} shift cycles, "
          f"{time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
