"""Writes the testbench's case files, tests/cases/*.hex, from the reference model."""

import argparse
import math
import random
import sys
from pathlib import Path

import dvu_model as model

MAGIC = 0x4456554341534531
TILE_TAG = 0x54494C45
END_TAG = 0x454E44

# Tile kinds
GOOD = 0
RESTART = 1
LAST = 2
ORDER = 3
BLOCKS = 4
NOSTART = 5
BURST = 6

# Actions
OP_TILE = 0x01
OP_WAIT_BEAT = 0x02
OP_WAIT_SENT = 0x03
OP_WAIT_DRAIN = 0x04
OP_WAIT_CYCLES = 0x05
OP_WAIT_RING = 0x06
OP_STEP = 0x07
OP_RING = 0x10
OP_RING_FLUSH = 0x11
OP_WAIT_TAKEN = 0x12
OP_RING_STREAM = 0x13
OP_CORE_RESET = 0x20
OP_CORE_RELEASE = 0x21
OP_RING_RESET = 0x22
OP_RING_RELEASE = 0x23
OP_GAPS = 0x30
OP_READY = 0x31
OP_CLOSED = 0x32
OP_NO_STALL = 0x33
OP_END = 0x3F

# What a ring command's data word must come back as
EXPECT_PASS = 0
EXPECT_VALUE = 1
EXPECT_STALLS = 2
EXPECT_TILES = 3
EXPECT_RECORDS = 4
EXPECT_LANE_RECORDS = 5
EXPECT_LANE_PASSES = 6
EXPECT_CAPTURE = 7
EXPECT_NONZERO = 8
EXPECT_EITHER = 10
EXPECT_LIVE_RECORDS = 11
EXPECT_LIVE_PASSES = 12
EXPECT_TAKEN = 13
EXPECT_ONCE = 14

# Input gaps and output ready
GAPS_NONE = 0
GAPS_RANDOM = 1
GAPS_BOUNDARY = 2
READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2
READY_RUNS = 3

# Top registers
ID, SHIFT, GUARD, K, ALPHA, COMMIT, STATUS, ERRORS, TILES, RECORDS, STALLS = range(11)
LANE_RECORDS, LANE_PASSES, LANE_STALLS = range(3)
ID_VALUE = 0x44565501
RESET_VALUES = {SHIFT: model.DEFAULTS.shift, GUARD: model.DEFAULTS.guard, K: model.DEFAULTS.k,
                ALPHA: model.DEFAULTS.alpha}

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# A beat this far into a tile has passed the skid buffer, so its tile_start beat has reached the sequencer
STARTED = 32


# Patterns

def noise(seed, attenuation=4, spread=0, mask=0xFFFF):
    return model.Pattern(seed=seed, attenuation=attenuation, spread=spread, mask=mask)


def target_value(rng, low=12000, high=20000):
    i = rng.randrange(low, high) * rng.choice((1, -1))
    q = rng.randrange(low, high) * rng.choice((1, -1))
    return i, q


def beat_of(r, d):
    """Beat and cell of (range, Doppler) within a block."""
    return r * model.BEATS_PER_RANGE + d // model.LANES, d % model.LANES


def spread_targets(pattern, seed, low_range=6, high_range=57):
    """One target in every Doppler bin at a random range: 256 a tile, 32 in each lane."""
    rng = random.Random(seed)
    for d in range(model.DOPPLERS):
        pattern.targets[beat_of(rng.randrange(low_range, high_range), d)] = target_value(rng)
    return pattern


def cluster_targets(pattern, seed, lane):
    """Eight targets in every column of one lane, 256 in all. A window holds two of them at most, so
    any k up to 2N - 2 still picks a noise cell."""
    rng = random.Random(seed)
    for column in range(model.COLUMNS):
        d = model.LANES * column + lane
        for r in (6, 13, 20, 27, 34, 41, 48, 55):
            pattern.targets[beat_of(r, d)] = target_value(rng)
    return pattern


def random_targets(pattern, seed, count, low=12000, high=20000):
    rng = random.Random(seed)
    while count:
        key = (rng.randrange(model.BEATS_PER_BLOCK), rng.randrange(model.LANES))
        if key not in pattern.targets:
            pattern.targets[key] = target_value(rng, low, high)
            count -= 1
    return pattern


# Threshold boundaries

BOUNDARY_RANGES = (6, 13, 20, 27, 34, 41, 48, 55)
LARGEST_MAGNITUDE = 2 * 32767 ** 2


def booth_digits(value, width=16):
    """Radix-4 Booth digits of an unsigned value, lowest first."""
    digits = []
    previous = 0
    for j in range(width // 2 + 1):
        low = value >> (2 * j) & 1
        high = value >> (2 * j + 1) & 1
        digits.append(low + previous - 2 * high)
        previous = high
    return digits


def is_sum_of_two_squares(n):
    """True when every prime 3 mod 4 divides n to an even power."""
    p = 2
    while p * p <= n:
        power = 0
        while n % p == 0:
            n //= p
            power += 1
        if p % 4 == 3 and power % 2:
            return False
        p += 1 if p == 2 else 2
    return n % 4 != 3


def magnitude_cell(value, shift):
    """(I, Q) with (I*I + Q*Q) >> shift == value and 0 <= Q <= I <= 32767, or None."""
    low = value << shift
    high = (value + 1) << shift
    if low > LARGEST_MAGNITUDE or (shift == 0 and not is_sum_of_two_squares(value)):
        return None
    for i in range(min(math.isqrt(high - 1), 32767), math.isqrt(low // 2) - 1, -1):
        q = math.isqrt(max(low - i * i, 0))
        if q * q + i * i < low:
            q += 1
        if q <= i and q * q + i * i < high:
            return i, q
    return None


def signed_cell(rng, pair):
    i, q = pair
    return i * rng.choice((1, -1)), q * rng.choice((1, -1))


def boundary_column(rng, alpha, shift, residue):
    """A reference sum X with alpha * X mod 256 equal to the residue, and the sums just below and at
    the threshold 256 * CUT > alpha * X. All three are single magnitudes."""
    largest = (LARGEST_MAGNITUDE >> shift) * 256 // alpha
    even = residue == 0 and alpha % 2
    for _ in range(200000):
        reference = rng.randrange(largest // 64, largest)
        reference = reference & ~0xFF if even else reference | 1
        if reference == 0 or alpha * reference % 256 != residue:
            continue
        cells = []
        for value in (reference,) + model.threshold_cuts(reference, alpha):
            cell = magnitude_cell(value, shift)
            if cell is None:
                break
            cells.append(cell)
        else:
            return reference, cells
    raise ValueError(f"no boundary column for alpha 0x{alpha:04x}, residue {residue}")


def boundary_targets(pattern, seed, alpha, shift):
    """Columns at one sum X but for eight cells that sit exactly either side of the threshold, in each
    engine of every lane. The cells are spaced so that no window holds two of them, so X_k = X for
    every k."""
    rng = random.Random(seed)

    # A Booth digit of -2 at position j raises alpha * X by 2 * 4**j if bit 0 of X is lost, and +2
    # lowers it as much. So we want X odd and alpha * X just below or just above a multiple of 256.
    # At shift 0 an odd X is a sum of two squares, 1 mod 4, which leaves only some residues within
    # reach. An odd alpha also gets columns with X a multiple of 256, where 256 * CUT = alpha * X.
    odd = range(1, 256, 4) if shift == 0 else range(1, 256, 2)
    reachable = {alpha * x % 256 for x in odd}
    residues = [max(reachable), min(reachable - {0} or {0})] + ([0] if alpha % 2 else [])

    # Each engine of each lane gets every residue, because a fault sits in one engine
    for lane in range(model.LANES):
        for engine in range(2):
            cells = []
            for number, residue in enumerate(residues):
                d = model.LANES * (16 * engine + (3 * lane + 5 * number + 2 * engine + 1) % 16) + lane
                reference, (reference_pair, below_pair, above_pair) = boundary_column(rng, alpha, shift, residue)
                for r in range(model.RANGES):
                    pattern.targets[beat_of(r, d)] = signed_cell(rng, reference_pair)
                for index, r in enumerate(BOUNDARY_RANGES):
                    pair = above_pair if index % 2 else below_pair
                    pattern.targets[beat_of(r, d)] = signed_cell(rng, pair)
                    cells.append((model.magnitude(*pair, shift), reference))

            # Every +-2 digit must flip at least one of the engine's cells
            for j, digit in enumerate(booth_digits(alpha)):
                if abs(digit) == 2:
                    error = 2 * 4 ** j if digit < 0 else -2 * 4 ** j
                    if not any(model.is_detection(cut, x, alpha) != (256 * cut > alpha * x + error)
                               for cut, x in cells):
                        raise ValueError(f"alpha 0x{alpha:04x}: no boundary cell for Booth digit {j}")
    return pattern


def edge_targets(pattern, seed):
    """Two strong targets at each of ranges 0 to 5 and 58 to 63 and at four ranges between, each alone in
    its Doppler bin. The bins step by 37, so the targets fall in every lane and in both engines."""
    rng = random.Random(seed)
    ranges = list(range(6)) + [17, 31, 32, 46] + list(range(58, 64))
    for number, r in enumerate(ranges * 2):
        d = (37 * number + 11) % model.DOPPLERS
        pattern.targets[beat_of(r, d)] = target_value(rng)
    return pattern


def pattern_key(pattern):
    return (pattern.seed, pattern.attenuation, pattern.spread, pattern.mask,
            tuple(sorted(pattern.targets.items())))


# Case builder

class Case:
    """One run of the testbench: its tiles, its actions, and the register state they imply."""

    sums_cache = {}

    def __init__(self, name, title, ring_ps=20000, workload=False, seed=1, cycle_limit=400000):
        self.name = name
        self.title = title
        self.ring_ps = ring_ps
        self.workload = workload
        self.seed = seed
        self.cycle_limit = cycle_limit
        self.tiles = []
        self.actions = []
        self.regs = dict(RESET_VALUES)
        self.held = None
        self.commit_value = 0
        self.core = None
        self.errors = [0, 0, 0, 0]
        self.status = 0
        self.open = False
        self.unstarted = None
        self.released = False
        self.in_reset = False

    # Records

    def records(self, pattern, channels, settings):
        key = (pattern_key(pattern), channels, settings.shift)
        sums = Case.sums_cache.get(key)
        if sums is None:
            sums = model.accumulate(pattern, channels, settings.shift)
            Case.sums_cache[key] = sums
        records, _ = model.tile_records(sums, settings)
        return records

    # Tiles

    def tile(self, pattern, channels=1, settings=None, alternative=None, link=False, kind=GOOD,
             error_beat=0, error_channel=0, extra=0, burst_last=False, limit=None, detect_all=False):
        entry = {"pattern": pattern, "channels": channels, "kind": kind, "error_beat": error_beat,
                 "error_channel": error_channel, "extra": extra, "burst_last": burst_last,
                 "link": link, "detect_all": detect_all, "sets": [], "records": []}
        if kind == GOOD:
            if settings is None:
                settings = self.core
            if settings is None:
                raise ValueError(f"{self.name}: a good tile needs a set")
            entry["sets"].append(settings)
            entry["records"].append(self.records(pattern, channels, settings))
            if alternative is not None:
                entry["sets"].append(alternative)
                entry["records"].append(self.records(pattern, channels, alternative))
            for records in entry["records"]:
                if limit is not None and len(records) > limit:
                    raise ValueError(f"{self.name}: tile {len(self.tiles)} has {len(records)} records")

                # The testbench requires a record at every target of such a tile on its own, so the
                # model must agree before the case is written.
                if detect_all:
                    found = {(record >> 32 & 0x3F, record >> 40 & 0xFF) for record in records}
                    for beat, cell in pattern.targets:
                        if model.position(beat, cell) not in found:
                            raise ValueError(f"{self.name}: tile {len(self.tiles)} misses its target at "
                                             f"beat {beat}, cell {cell}")
        self.frame(entry)
        index = len(self.tiles)
        self.tiles.append(entry)
        self.actions.append([(OP_TILE << 56) | index])
        self.unstarted = index
        return index

    def lanes_differ(self, index, settings):
        """Raises unless every lane of a good tile has other records under the given set, so that a lane
        that used it would fail the scoreboard."""
        entry = self.tiles[index]
        other = self.records(entry["pattern"], entry["channels"], settings)
        for lane in range(model.LANES):
            mine = [record for record in entry["records"][0] if record >> 40 & 7 == lane]
            theirs = [record for record in other if record >> 40 & 7 == lane]
            if mine == theirs:
                raise ValueError(f"{self.name}: tile {index} gives lane {lane} the same records under both sets")

    def frame(self, entry):
        """Framing errors that the tile raises, as the sequencer counts them."""
        kind = entry["kind"]
        if kind == BURST:
            count = entry["channels"]
            if self.open:
                self.count_errors(0, 1)
            if entry["burst_last"]:
                self.count_errors(1, count)
                self.open = False
            elif entry["error_channel"] != 0:
                self.count_errors(2, count)
                self.open = False
            else:
                self.count_errors(0, count - 1)
                self.open = True
            return
        if kind == NOSTART:
            if self.open:
                raise ValueError("beats without tile_start would join the open tile")
            return
        if self.open:
            self.count_errors(0, 1)
        self.open = kind == RESTART
        if kind == LAST:
            self.count_errors(1, 1)
        elif kind == ORDER:
            self.count_errors(2, 1)
        elif kind == BLOCKS:
            self.count_errors(3, 1)

    def count_errors(self, bit, count):
        """Counts errors and sets their STATUS bit. Every counted error reaches STATUS with the next copy
        of the counts, also right after a core reset and when its 8-bit count wraps to 0. A case must
        read STATUS only once the copies have caught up, and must not count an error in the last
        cycles before a core reset, which clears it before any copy carries it."""
        if count == 0:
            return
        self.errors[bit] += count
        self.status |= 1 << bit

    # Stimulus control

    def op(self, opcode, value=0):
        self.actions.append([(opcode << 56) | value])

    def step(self, text):
        """Names the step that follows in the testbench's failure lines; an empty text ends it."""
        data = text.encode("ascii")
        words = [int.from_bytes(data[at:at + 8].ljust(8, b"\0"), "big") for at in range(0, len(data), 8)]
        self.actions.append([(OP_STEP << 56) | len(words)] + words)

    def wait_beat(self, tile, beat):
        self.op(OP_WAIT_BEAT, (beat << 16) | tile)
        if tile == self.unstarted and beat >= STARTED:
            self.unstarted = None

    def wait_sent(self):
        self.op(OP_WAIT_SENT)
        self.unstarted = None

    def drain(self, timeout=1000000):
        self.op(OP_WAIT_DRAIN, timeout)
        self.unstarted = None

    def cycles(self, count):
        self.op(OP_WAIT_CYCLES, count)

    def ring_cycles(self, count):
        self.op(OP_WAIT_RING, count)

    def gaps(self, mode, param=0):
        self.op(OP_GAPS, (param << 8) | mode)

    def ready(self, mode, param=0):
        self.op(OP_READY, (param << 8) | mode)

    def closed(self, on):
        self.op(OP_CLOSED, int(on))

    def no_stall(self, on):
        self.op(OP_NO_STALL, int(on))

    # Ring

    def command(self, header, data, expect=EXPECT_PASS, value=0, alternative=0, lane=0, optional=False):
        word = (OP_RING << 56) | (expect << 48) | (lane << 44) | (int(optional) << 40) | header
        self.actions.append([word, (value << 32) | data, alternative])

    @staticmethod
    def header(write, hop, address, broadcast=False):
        return (1 << 31) | (int(write) << 30) | (int(broadcast) << 29) | ((hop & 0xF) << 24) | address

    def write(self, address, data, hop=0, broadcast=False):
        self.command(self.header(True, hop, address, broadcast), data)
        if hop == 0 or broadcast:
            self.top_write(address, data)

    def top_write(self, address, data):
        if address == SHIFT:
            self.regs[SHIFT] = data & 0xF
        elif address == GUARD:
            self.regs[GUARD] = data & 0x3
        elif address == K:
            self.regs[K] = model.stored_k(data & 0x1F)
        elif address == ALPHA:
            self.regs[ALPHA] = data & 0xFFFF
        elif address == COMMIT:
            self.held = model.Settings(self.regs[SHIFT], self.regs[GUARD], self.regs[K], self.regs[ALPHA])
            # A core in reset takes no set, so bit 1 stays 0 until after the release
            self.commit_value = 0x1 if self.in_reset else None
        elif address == STATUS:
            self.status &= ~data & 0xF

    def top_value(self, address):
        if address == ID:
            return ID_VALUE
        if address in RESET_VALUES:
            return self.regs[address]
        if address == COMMIT:
            if self.commit_value is None:
                raise ValueError(f"{self.name}: COMMIT read while a transfer may be under way")
            return self.commit_value
        if address == STATUS:
            return self.status
        if address == ERRORS:
            return sum((self.errors[bit] & 0xFF) << (8 * bit) for bit in range(4))
        return 0

    def read(self, address, hop=0, data=0, broadcast=False, expect=None, value=None, lane=0):
        header = self.header(False, hop, address, broadcast)
        if expect is None:
            if hop > 8 and not broadcast:
                expect, value = EXPECT_PASS, 0
            elif hop == 0 and not broadcast:
                expect, value = EXPECT_VALUE, self.top_value(address)
            else:
                expect, value, lane = self.lane_expect(address, 7 if broadcast else hop - 1)
        self.command(header, data, expect, value or 0, lane=lane)

    @staticmethod
    def lane_expect(address, lane):
        if address == LANE_RECORDS:
            return EXPECT_LANE_RECORDS, 0, lane
        if address == LANE_PASSES:
            return EXPECT_LANE_PASSES, 0, lane
        if address == LANE_STALLS:
            return EXPECT_VALUE, 0, lane
        return EXPECT_VALUE, 0, lane

    def flush(self):
        self.op(OP_RING_FLUSH)

    def ring_stream(self, words, after, phase):
        """Sends the words over and over, with no idle word, from now until `after` words past the ring
        reset's release, then one idle word, then the queued commands. The release is moved to the edge
        at which the word sent is a header (phase 0) or a data word (phase 1). The top's stop must drop
        all of them, so they change no register here."""
        if len(words) % 2 or not 0 < len(words) < 256 or not 0 < after < 256:
            raise ValueError("the stream is header and data pairs, under 256 words")
        self.actions.append([(OP_RING_STREAM << 56) | (phase << 16) | (after << 8) | len(words)]
                            + list(words))

    def set_registers(self, shift, guard, k, alpha):
        self.write(SHIFT, shift)
        self.write(GUARD, guard)
        self.write(K, k)
        self.write(ALPHA, alpha)

    def commit(self, shift, guard, k, alpha, wait=True, early=False, polls=0):
        self.set_registers(shift, guard, k, alpha)
        return self.send_commit(wait, early, polls)

    def send_commit(self, wait=True, early=False, polls=0):
        """Commits the registers. Unless early, the last tile queued is first seen well under way, so that
        the set can only apply from the next tile on. Polls are COMMIT reads sent right behind the
        write."""
        if self.unstarted is not None and not early:
            self.flush()
            self.wait_beat(self.unstarted, STARTED)
        self.write(COMMIT, 1)
        if polls:
            self.poll_taken(polls, first=True)
        if wait:
            self.flush()
            self.wait_taken()
        self.core = self.held
        return self.held

    def settle(self):
        """Waits until the copies of the counts have caught up, also after a core reset, which holds
        back the first copy for up to 140 core cycles and four ring cycles."""
        self.drain()
        if self.released:
            self.cycles(140)
            self.released = False
        self.ring_cycles(24)

    def counts(self, stalls=True, lanes=range(8), lane_stalls=None):
        """Reads the count registers once the output has drained and the copies have caught up."""
        self.settle()
        self.read(TILES, expect=EXPECT_TILES)
        self.read(RECORDS, expect=EXPECT_RECORDS)
        if stalls:
            self.read(STALLS, expect=EXPECT_STALLS)
        for lane in lanes:
            self.read(LANE_RECORDS, hop=lane + 1)
            self.read(LANE_PASSES, hop=lane + 1)
            if lane_stalls == "zero":
                self.read(LANE_STALLS, hop=lane + 1, expect=EXPECT_VALUE, value=0)
            elif lane_stalls == "some":
                self.read(LANE_STALLS, hop=lane + 1, expect=EXPECT_NONZERO)
        self.flush()

    def poll_taken(self, count, first=False):
        """Reads COMMIT back to back. Bit 1 may rise once in the series and never falls. With first set,
        the first read must show it 0, since no set can have crossed to the core that soon after the
        COMMIT write."""
        for number in range(count):
            start = 2 | int(first) if number == 0 else 0
            self.command(self.header(False, 0, COMMIT), 0, EXPECT_TAKEN, value=start)
        self.flush()

    def wait_taken(self):
        self.op(OP_WAIT_TAKEN, 200)
        self.commit_value = 3

    def poll_lane_counts(self, count):
        """Reads LANE_RECORDS and LANE_PASSES back to back while a pass sends records, lane 0 most
        often. The testbench bounds each value by what the ports have shown."""
        for number in range(count):
            lane = 0 if number % 3 else (number // 3) % model.LANES
            if number % 2:
                self.command(self.header(False, lane + 1, LANE_PASSES), 0, EXPECT_LIVE_PASSES, lane=lane)
            else:
                self.command(self.header(False, lane + 1, LANE_RECORDS), 0, EXPECT_LIVE_RECORDS, lane=lane)

    def status_once(self, bits, count):
        """Clears the STATUS bits and reads STATUS, back to back, count times. Started right after one
        error, the series may see the error's bit in one read at most, since the copy that carries the
        error sets it once."""
        if self.status & ~bits:
            raise ValueError(f"{self.name}: STATUS bits {self.status & ~bits:x} set outside the series")
        for number in range(count):
            self.write(STATUS, bits)
            self.command(self.header(False, 0, STATUS), 0, EXPECT_ONCE, value=(0x10 if number == 0 else 0) | bits)
        self.flush()

    def error_registers(self):
        self.settle()
        self.read(STATUS)
        self.read(ERRORS)
        self.flush()

    # Resets

    def core_reset(self, before_edge_ps=0):
        """Asserts rst_n. With before_edge_ps, it falls that long before a rising edge of clk while both
        streams are busy, and the testbench checks the two handshake outputs around that edge. COMMIT
        bit 1 keeps its value."""
        self.op(OP_CORE_RESET, before_edge_ps)
        self.core = None
        self.open = False
        self.errors = [0, 0, 0, 0]
        self.in_reset = True

    def core_release(self):
        self.op(OP_CORE_RELEASE)
        self.core = self.held
        self.released = True
        self.in_reset = False
        if self.commit_value == 0x1 and self.held is not None:
            self.commit_value = None

    def ring_reset(self):
        self.op(OP_RING_RESET)
        self.regs = dict(RESET_VALUES)
        self.held = None
        self.commit_value = 0
        self.status = 0

    def ring_release(self):
        self.op(OP_RING_RELEASE)

    # Output

    def words(self):
        """The file as 64-bit words. The header holds the magic number, the counts of tiles, samples and
        action words, the ring period in ps with the workload flag and seed, and the cycle limit. Then come
        the generator samples (two words each), every tile (eight header words, its targets and its
        records for each candidate set, lane by lane in pass order), the actions and the end tag."""
        samples = self.samples()
        actions = self.actions + [[OP_END << 56]]
        out = [MAGIC, len(self.tiles) | (len(samples) << 16) | (sum(map(len, actions)) << 32),
               self.ring_ps | (int(self.workload) << 32) | ((self.seed & 0xFFFF) << 48),
               self.cycle_limit]
        for pattern, channel, beat, cell in samples:
            plain = model.Pattern(pattern.seed, pattern.attenuation, pattern.spread, pattern.mask)
            i, q = plain.cell(channel, beat, cell)
            out.append(pattern_word(pattern))
            out.append((channel << 56) | (beat << 40) | (cell << 32) | model.cell_word(i, q))
        for index, entry in enumerate(self.tiles):
            out.extend(self.tile_words(index, entry))
        for action in actions:
            out.extend(action)
        out.append(END_TAG << 32)
        return out

    def samples(self):
        """A few generated cells that the testbench recomputes before it starts."""
        patterns = [entry["pattern"] for entry in self.tiles[:4]]
        rng = random.Random(self.seed)
        picked = []
        for pattern in patterns:
            for _ in range(4):
                picked.append((pattern, rng.randrange(256), rng.randrange(model.BEATS_PER_BLOCK),
                               rng.randrange(model.LANES)))
        return picked

    @staticmethod
    def tile_words(index, entry):
        pattern = entry["pattern"]
        sets = entry["sets"]
        records = entry["records"]
        set_a = sets[0].packed() if sets else 0
        set_b = sets[1].packed() if len(sets) > 1 else 0
        flags = (int(len(sets) > 1) << 60) | (int(entry["link"]) << 61) | (int(entry["detect_all"]) << 62)
        targets = sorted(pattern.targets.items())
        words = [
            (TILE_TAG << 32) | index,
            entry["channels"] | (entry["kind"] << 16) | (entry["error_channel"] << 24)
            | (entry["error_beat"] << 32),
            entry["extra"] | (int(entry["burst_last"]) << 32),
            pattern_word(pattern),
            set_a | (set_b << 32) | flags,
            len(targets) | (len(records[0]) if records else 0) << 16
            | (len(records[1]) if len(records) > 1 else 0) << 32,
            0,
            0,
        ]
        for (beat, cell), (i, q) in targets:
            words.append((beat << 40) | (cell << 32) | model.cell_word(i, q))
        for candidate in records:
            words.extend(candidate)
        return words

    def write_file(self, folder):
        path = folder / f"{self.name}.hex"
        lines = [f"// Generated by model/gen_cases.py; do not edit. Run '{self.name}': {self.title}."]
        good = [entry for entry in self.tiles if entry["kind"] == GOOD]
        lines.append(f"// {len(self.tiles)} tiles ({len(good)} good), "
                     f"{sum(len(e['records'][0]) for e in good)} records in the first candidates.")
        lines.extend(f"{word:016x}" for word in self.words())
        path.write_text("\n".join(lines) + "\n")
        return path


def pattern_word(pattern):
    return pattern.seed | (pattern.attenuation << 32) | (pattern.spread << 36) | (pattern.mask << 48)


# Runs

def workload():
    case = Case("workload", "sustained one-, two- and four-channel tiles at 1 in 64 detections",
                workload=True, seed=11, cycle_limit=60000)
    case.commit(1, 1, 9, 0x0A00)
    case.no_stall(True)
    plan = [(1, "spread", None), (1, "cluster", 3), (1, "spread", None), (1, "cluster", 0),
            (2, "cluster", 5), (4, "spread", None)]
    for number, (channels, layout, lane) in enumerate(plan):
        pattern = noise(0x1000 + number, attenuation=5)
        if layout == "spread":
            spread_targets(pattern, 0x2000 + number)
        else:
            cluster_targets(pattern, 0x3000 + number, lane)
        case.tile(pattern, channels, limit=256)
    case.counts(lane_stalls="zero")
    return case


def records():
    case = Case("records", "dense tiles with distinct sums in both halves of every word",
                ring_ps=3700, seed=12, cycle_limit=40000)

    # Each alpha puts about one cell in eight over the threshold
    sets = [(0, 1, 9, 637), (3, 2, 4, 1655), (1, 0, 12, 121), (2, 3, 1, 22419), (0, 1, 7, 1850)]
    channels = [1, 1, 1, 1, 2]
    spreads = [3, 1, 3, 1, 2]
    for number, (values, count, spread) in enumerate(zip(sets, channels, spreads)):
        case.commit(*values)
        pattern = noise(0x4000 + number, attenuation=number % 3, spread=spread)
        random_targets(pattern, 0x4100 + number, 40, 3000, 32000)
        last = case.tile(pattern, count)

        # Lane counts read while the pass on the tile before sends its records
        if number == 1:
            case.wait_beat(last, 40)
            case.poll_lane_counts(240)
            case.flush()

    # Ties: coarse I and Q give few magnitudes
    case.commit(0, 2, 11, 0x0100)
    case.tile(noise(0x4200, attenuation=0, spread=1, mask=0xE000), 1)
    case.counts(stalls=False)
    return case


def limits():
    case = Case("limits", "settings at their limits", ring_ps=4100, seed=14, cycle_limit=50000)

    # Shift 15, G 0, k 1, alpha 0xFFFF
    case.commit(15, 0, 1, 0xFFFF)
    case.tile(noise(0x6000, attenuation=0, spread=3), 1)

    # Alpha 0: every cell with a non-zero sum is a detection
    case.commit(0, 3, 31, 0x0000)
    case.read(K)
    case.flush()
    pattern = noise(0x6001, mask=0)
    random_targets(pattern, 0x6101, 300, 1, 32768)
    pattern.targets[(0, 0)] = (-32768, -32768)
    pattern.targets[(2047, 7)] = (-32768, -32768)
    case.tile(pattern, 1)

    # G 0 with k = 2N on two full-scale channels: about one sum in sixteen saturates, and a
    # saturated cell is a detection only while no reference of it is saturated or outside the tile
    case.commit(0, 0, 12, 0x0100)
    case.tile(noise(0x6006, attenuation=0, spread=0, mask=0x8000), 2)

    # G 3, k 1
    case.commit(7, 3, 1, 0x4000)
    case.tile(noise(0x6004, attenuation=0, spread=0), 1)

    # Sums exactly at the threshold, with K written as 0 and as 13
    for number, (k, alpha, shift) in enumerate([(0, 0x6666, 0), (13, 0x9998, 0), (9, 0x6601, 3)]):
        case.commit(shift, 0, k, alpha)
        if number < 2:
            case.read(K)
            case.flush()
        pattern = noise(0x6200 + number, attenuation=0, mask=0)
        case.tile(boundary_targets(pattern, 0x6300 + number, alpha, shift), 1)

    # Field widths on write
    case.write(SHIFT, 0xFFFFFFF3)
    case.write(GUARD, 0x00000006)
    case.write(K, 0xFFFFFFED)
    case.write(ALPHA, 0x12345678)
    case.read(SHIFT)
    case.read(GUARD)
    case.read(K)
    case.read(ALPHA)
    case.flush()
    case.counts(stalls=False)
    return case


def full_scale():
    case = Case("full_scale", "a full-scale 256-channel tile and a 257th block",
                ring_ps=9100, seed=20, cycle_limit=1200000)

    # 256 full-scale channels: most sums saturate, the quiet positions don't
    case.commit(0, 2, 6, 0x0101)
    case.no_stall(True)
    case.tile(noise(0x6005, attenuation=0, spread=15), 256)
    case.drain()
    case.no_stall(False)

    # BLOCKS: a 257th block, whose tile_start also restarts a short open tile
    case.tile(noise(0xA00E, attenuation=3, spread=1), 1, kind=RESTART, error_beat=50)
    pattern = noise(0xA00F, attenuation=3, spread=1)
    case.tile(random_targets(pattern, 0xA10F, 150), 256, kind=BLOCKS, extra=64)
    case.tile(random_targets(noise(0xA010, attenuation=3, spread=1), 0xA110, 150), 1)
    case.error_registers()
    case.write(STATUS, 0x8)
    case.flush()
    case.read(STATUS)
    case.counts()
    return case


def bubbles():
    case = Case("bubbles", "input gaps of one to four cycles at range-bin and block boundaries",
                ring_ps=5300, seed=13, cycle_limit=30000)
    case.commit(1, 1, 9, 0x0800)
    case.no_stall(True)
    case.gaps(GAPS_BOUNDARY, 160)
    pattern = noise(0x5000, attenuation=3, spread=1)
    case.tile(random_targets(pattern, 0x5100, 180), 1, limit=256)
    pattern = noise(0x5001, attenuation=2, spread=0)
    t1 = case.tile(spread_targets(pattern, 0x5101), 2, limit=256)
    case.wait_beat(t1, 2048 - 40)
    case.gaps(GAPS_RANDOM, 64)
    case.counts(lane_stalls="zero")
    return case


TAKEN_SETS = [(2, 1, 6, 2400), (0, 2, 10, 900), (3, 0, 4, 1500), (1, 3, 8, 2600), (0, 0, 11, 1200)]

SWEEP_SETS = [(0, 1, 9, 1080), (1, 2, 7, 1750), (2, 0, 11, 630), (0, 3, 5, 3220),
              (3, 1, 8, 1300), (1, 0, 12, 340), (2, 2, 3, 6700), (0, 1, 10, 860)]


def commit():
    case = Case("commit", "commits during loads and passes, and a sweep of commit times around tile starts",
                ring_ps=4300, seed=15, cycle_limit=40000)

    def pattern(number):
        p = noise(0x7000 + number, attenuation=3, spread=1)
        return spread_targets(p, 0x7100 + number)

    # A pass on tile T runs while T + 1 loads with another set, and a commit lands meanwhile
    first = case.commit(0, 1, 9, 1080)
    t0 = case.tile(pattern(0), 1, first)
    case.wait_beat(t0, 600)
    second = case.commit(2, 3, 4, 4300, wait=False)
    t1 = case.tile(pattern(1), 1, second)
    case.wait_beat(t1, 300)

    # Of two commits in quick succession, the later one counts
    case.commit(3, 2, 6, 2090, wait=False)
    third = case.commit(1, 0, 12, 340, wait=False)
    last = case.tile(pattern(2), 1, third)

    # Sweep: the commit lands at a different distance before each tile start
    previous = third
    offsets = [36, 26, 18, 10, 2]
    for number, offset in enumerate(offsets):
        case.set_registers(*SWEEP_SETS[number])
        case.flush()
        case.wait_beat(last, model.BEATS_PER_BLOCK - offset)
        newer = case.send_commit(wait=False)
        if newer == previous:
            raise ValueError("sweep sets must differ")
        last = case.tile(pattern(3 + number), 1, previous, alternative=newer)
        previous = newer

    # Register writes alone change nothing
    case.wait_beat(last, 200)
    case.set_registers(0, 0, 2, 0x0700)
    case.flush()
    case.tile(pattern(20), 1, previous)

    # COMMIT read back to back after a commit that follows a taken set. The gaps move the write
    # against the repeated transfers of the older set, one of which is in flight at most writes.
    # A tile sent once bit 1 is set must use the new set.
    case.step("COMMIT bit 1 after a commit")
    case.drain()
    for number, gap in enumerate((0, 1, 2, 3, 5)):
        case.wait_taken()
        case.set_registers(*TAKEN_SETS[number])
        case.flush()
        case.ring_cycles(gap)
        newer = case.send_commit(polls=10)
        if number in (0, 4):
            index = case.tile(pattern(30 + number), 1, newer)
            case.lanes_differ(index, previous)
            case.drain()
        previous = newer
    case.step("")
    case.counts()
    return case


def resets():
    case = Case("resets", "ring and core resets alone, in mid-transfer and mid-traffic",
                ring_ps=4700, seed=16, cycle_limit=40000)
    case.ready(READY_RANDOM, 200)

    def pattern(number):
        p = noise(0x8000 + number, attenuation=3, spread=1)
        return random_targets(p, 0x8100 + number, 300)

    values = [(1, 1, 9, 1080), (0, 2, 5, 3220), (2, 0, 11, 630), (3, 3, 7, 1750),
              (1, 0, 2, 11000), (0, 1, 12, 500), (2, 2, 6, 2100)]
    sets = [model.Settings(*value) for value in values]

    # Closed before the first commit, with a beat offered all the while
    case.closed(True)
    case.tile(pattern(0), 1, sets[0])
    case.cycles(200)
    case.closed(False)
    case.commit(*values[0], wait=False, early=True)
    t1 = case.tile(pattern(1), 1, sets[0])

    # Ring reset just after the second commit: the core keeps a whole old or new set
    case.wait_beat(t1, 400)
    case.set_registers(*values[1])
    case.flush()
    case.send_commit(wait=False)
    case.ring_cycles(3)
    case.ring_reset()
    case.tile(pattern(2), 1, sets[0], alternative=sets[1])
    case.ring_cycles(18)

    # The first command after the release may be ignored whole, never in part
    case.command(Case.header(True, 0, SHIFT), 0x5, optional=True)
    case.ring_release()
    case.ring_cycles(12)
    case.command(Case.header(False, 0, SHIFT), 0, expect=EXPECT_EITHER, value=5, alternative=0)
    for address in (GUARD, K, ALPHA, COMMIT):
        case.read(address)
    case.write(SHIFT, 0)
    case.flush()
    case.tile(pattern(3), 1, sets[0], alternative=sets[1], link=True)

    # Core reset in mid-traffic after the third commit; the ring keeps working meanwhile
    case.commit(*values[2])
    case.tile(pattern(4), 1)
    t5 = case.tile(pattern(5), 1)
    case.wait_beat(t5, 900)
    case.core_reset()
    case.read(GUARD)
    case.read(ALPHA)
    case.cycles(12)
    case.tile(pattern(6), 1, sets[2])
    case.cycles(40)
    case.core_release()

    # Core reset in mid-transfer after the fourth commit, while the pass on the last tile runs: the
    # held set is sent again
    case.wait_sent()
    case.cycles(300)
    case.set_registers(*values[3])
    case.flush()
    case.send_commit(wait=False)
    case.ring_cycles(2)
    case.core_reset()
    case.cycles(30)
    case.tile(pattern(8), 1, sets[3])
    case.core_release()
    case.counts(stalls=False)

    # Ring reset after the fifth commit, then a core reset with no set held: closed until a commit
    case.set_registers(*values[4])
    case.flush()
    case.send_commit(wait=False)
    case.ring_cycles(4)
    case.ring_reset()
    case.ring_cycles(18)
    case.ring_release()
    case.ring_cycles(12)
    case.read(COMMIT)
    case.flush()
    case.tile(pattern(10), 1, sets[3], alternative=sets[4])
    case.drain()
    case.core_reset()
    case.cycles(20)
    case.core_release()
    case.closed(True)
    case.tile(pattern(11), 1, sets[5])
    case.cycles(200)
    case.closed(False)
    case.commit(*values[5], wait=False, early=True)
    case.counts(stalls=False)

    # Core resets part-way through a clk cycle with both streams busy: a tile loads while the records
    # of the tile before wait with m_axis_tready low. The testbench checks s_axis_tready and
    # m_axis_tvalid between the fall of rst_n and the next rising edge, and after it.
    case.step("stream handshake outputs at a core reset")
    for number, before_edge_ps in enumerate((229, 700, 12)):
        first = case.tile(pattern(12 + 2 * number), 1, sets[5])
        case.wait_beat(first, 1900)
        case.ready(READY_LOW)
        second = case.tile(pattern(13 + 2 * number), 1, sets[5])
        case.wait_beat(second, 300)
        case.core_reset(before_edge_ps)
        case.cycles(20)
        case.core_release()
        case.ready(READY_RANDOM, 200)

    # A commit during a core reset: bit 1 reads 0 until the core has taken the new set, and a tile
    # sent once it is set uses that set, not the one the reset cut in transfer
    case.step("COMMIT bit 1 after a commit during a core reset")
    case.wait_taken()
    case.core_reset()
    case.cycles(40)
    case.set_registers(*values[6])
    case.flush()
    case.send_commit(wait=False, early=True)
    case.ring_cycles(40)
    for _ in range(3):
        case.read(COMMIT)
    case.flush()

    # Released for 16 cycles, the core completes the transfer of the older set that the reset cut,
    # but another reset stops it before the new set can follow. Bit 1 must stay 0.
    case.core_release()
    case.cycles(16)
    case.core_reset()
    case.cycles(30)
    case.ring_cycles(20)
    for _ in range(3):
        case.command(Case.header(False, 0, COMMIT), 0, EXPECT_VALUE, value=0x1)
    case.flush()
    case.core_release()
    case.poll_taken(10)
    case.wait_taken()
    index = case.tile(pattern(18), 1, sets[6])
    case.lanes_differ(index, sets[5])
    case.step("")
    case.counts(stalls=False)
    return case


def backpressure():
    case = Case("backpressure", "long and random output back-pressure across tile ends",
                ring_ps=5900, seed=17, cycle_limit=40000)
    case.commit(1, 1, 9, 0x0400)

    def pattern(number):
        p = noise(0x9000 + number, attenuation=2, spread=1)
        return random_targets(p, 0x9100 + number, 400, 8000, 32000)

    # The third tile waits for the pass on the first
    t0 = case.tile(pattern(0), 1)
    case.wait_beat(t0, 1500)
    case.ready(READY_LOW)
    case.tile(pattern(1), 1)
    t2 = case.tile(pattern(2), 1)
    case.cycles(4000)
    case.ready(READY_RANDOM, 96)

    # The fourth waits for the pass on the second, so both buffers have held the input
    case.wait_beat(t2, 1000)
    case.ready(READY_LOW)
    case.tile(pattern(3), 1)
    case.cycles(2500)
    case.ready(READY_RUNS, 12)
    case.wait_sent()
    case.ready(READY_LOW)
    case.cycles(1500)
    case.ready(READY_RANDOM, 128)
    case.counts(lane_stalls="some")
    return case


def framing():
    case = Case("framing", "each framing error in turn, its status bit and count, and the good tiles around it",
                ring_ps=3900, seed=18, cycle_limit=40000)
    case.commit(2, 1, 9, 0x0800)
    case.no_stall(True)

    def pattern(number):
        p = noise(0xA000 + number, attenuation=3, spread=1)
        return random_targets(p, 0xA100 + number, 150)

    def clear_status(bits):
        case.write(STATUS, bits)
        case.flush()
        case.read(STATUS)
        case.flush()

    # RESTART: a tile cut short by the next tile_start, which starts a good tile
    case.tile(pattern(1), 1, kind=RESTART, error_beat=1200)
    case.tile(pattern(2), 1)
    case.error_registers()

    # LAST in mid-block, with the rest of the tile dropped
    case.tile(pattern(3), 2, kind=LAST, error_beat=700, extra=100)
    case.error_registers()
    clear_status(0x1)

    # ORDER mid-block, at a block boundary, on a tile_start beat, and on a tile_start beat that also
    # restarts an open tile, then beats with no tile open
    case.tile(pattern(5), 1, kind=ORDER, error_beat=900, error_channel=2, extra=30)
    case.tile(pattern(7), 2, kind=ORDER, error_beat=2048, error_channel=2, extra=20)
    case.tile(pattern(8), 1, kind=ORDER, error_beat=0, error_channel=1, extra=30)
    case.tile(pattern(15), 1, kind=RESTART, error_beat=300)
    case.tile(pattern(16), 1, kind=ORDER, error_beat=0, error_channel=3, extra=30)
    case.tile(pattern(9), 1, kind=NOSTART, error_beat=200)
    case.tile(pattern(10), 1)
    case.error_registers()

    # Each bit cleared alone
    for bits in (0x8, 0x2, 0x4, 0x1):
        clear_status(bits)

    # Counts wrap at 256
    case.tile(pattern(11), 257, kind=BURST, burst_last=True)
    case.tile(pattern(12), 258, kind=BURST, error_channel=5)
    case.tile(pattern(13), 258, kind=BURST)
    case.error_registers()

    # Core reset alone: the counts restart from 0 and STATUS keeps what it held
    clear_status(0x5)
    case.core_reset()
    case.cycles(20)
    case.core_release()
    case.error_registers()
    case.tile(pattern(17), 1, kind=ORDER, error_beat=100, error_channel=1, extra=10)
    case.error_registers()

    # An ORDER error taken in the first cycles after a core reset, before the first copy, brings the
    # count back to the value of the last copy from before the reset. Its bit must still be set.
    case.step("STATUS after an error that follows a core reset")
    clear_status(0xF)
    case.core_reset()
    case.cycles(8)
    case.tile(pattern(19), 1, kind=ORDER, error_beat=0, error_channel=1, extra=10)
    case.cycles(12)
    case.core_release()
    case.error_registers()

    # A core reset with no error sets no bit
    case.step("STATUS after a core reset alone")
    clear_status(0xF)
    case.core_reset()
    case.cycles(20)
    case.core_release()
    case.error_registers()

    # The 256th ORDER error wraps the count to 0 and must set the bit
    case.step("STATUS after an error count wraps to 0")
    case.tile(pattern(20), 255, kind=BURST, error_channel=5)
    case.error_registers()
    clear_status(0x4)
    case.tile(pattern(21), 1, kind=ORDER, error_beat=0, error_channel=1, extra=10)
    case.error_registers()

    # One LAST error while STATUS is cleared and read back to back: the copy that carries it sets
    # bit 1 once, and no later copy sets it again
    case.step("STATUS set once by one error")
    clear_status(0xF)
    case.tile(pattern(22), 1, kind=LAST, error_beat=4, extra=4)
    case.status_once(0x2, 8)
    case.error_registers()
    case.step("")

    # Ring reset alone: STATUS reads 0, and the copies that follow set no bit, because every error
    # counted so far has already reached STATUS
    case.ring_reset()
    case.ring_cycles(20)
    case.ring_release()
    case.ring_cycles(24)
    case.read(STATUS)
    case.read(ERRORS)
    case.read(TILES, expect=EXPECT_TILES)
    case.flush()
    case.ring_cycles(40)
    case.read(STATUS)
    case.flush()
    case.tile(pattern(18), 1, kind=RESTART, error_beat=150)
    case.tile(pattern(14), 1)
    case.error_registers()
    case.counts()
    return case


def ring():
    case = Case("ring", "every register over the ring, hop addressing and back-to-back commands",
                ring_ps=5100, seed=19, cycle_limit=30000)

    # Reset values and unknown addresses, back to back
    for address in (ID, SHIFT, GUARD, K, ALPHA, COMMIT, STATUS, ERRORS, TILES, RECORDS, STALLS,
                    0x0B, 0x0F, 0x10, 0x55, 0x85, 0xFF):
        case.read(address, data=0xA5A5A5A5 if address & 1 else 0)
    for lane in range(8):
        for address in (LANE_RECORDS, LANE_PASSES, LANE_STALLS, 0x03, 0x07, 0x80, 0xFF):
            case.read(address, hop=lane + 1, data=0x12345678 if address & 2 else 0)
    case.flush()

    # Hop counts past the last lane reach no stop
    for hop in range(9, 16):
        case.write(SHIFT, hop, hop=hop)
        case.read(ID, hop=hop, data=0x0BADF00D + hop)
    case.read(SHIFT)
    case.flush()

    # Writes that must be ignored
    case.write(ID, 0xFFFFFFFF)
    case.write(TILES, 0x1234)
    case.write(0x3C, 0xFFFFFFFF)
    case.write(LANE_RECORDS, 0x55, hop=1)
    case.write(COMMIT, 0x1, hop=4)
    case.read(ID)
    case.read(TILES, expect=EXPECT_TILES)
    case.read(COMMIT)
    case.read(LANE_RECORDS, hop=1)
    case.flush()

    # Data words with bit 31 set stay data
    case.write(ALPHA, 0x80000155)
    case.write(K, 0x80000007)
    case.read(ALPHA, data=0x80000000)
    case.read(K, data=0xC0000000)
    case.flush()

    # Broadcast: writes reach the top, reads return lane 7
    case.write(GUARD, 0x2, broadcast=True)
    case.write(SHIFT, 0x3, hop=3, broadcast=True)
    case.read(GUARD)
    case.read(SHIFT)
    case.read(ALPHA, broadcast=True)
    case.flush()

    # Writes with no gap across a ring reset's release, cut at a header and at a data word. Each data
    # word read as a header is a broadcast write, and each header read as data is a legal value, so a
    # misframed word would show in SHIFT, GUARD, K or COMMIT. The header sent right after the first idle
    # word must work.
    stream = [Case.header(True, 0, SHIFT), 0xE0000000 | GUARD,
              Case.header(True, 0, GUARD), 0xE0000000 | K,
              Case.header(True, 0, K), 0xE0000000 | COMMIT,
              Case.header(True, 0, COMMIT), 0xE0000000 | SHIFT]
    for phase, alpha in ((1, 0x0321), (0, 0x5A5A)):
        case.ring_reset()
        case.ring_stream(stream, 14, phase)
        case.ring_cycles(18)
        case.ring_release()
        case.write(ALPHA, alpha)
        for address in (SHIFT, GUARD, K, ALPHA, COMMIT, STATUS):
            case.read(address)
        case.flush()

    # Traffic, then the counts of every lane
    settings = case.commit(1, 2, 8, 0x0500)
    case.read(COMMIT)
    case.flush()
    case.ready(READY_RANDOM, 180)
    for number in range(2):
        pattern = noise(0xB000 + number, attenuation=2, spread=2)
        random_targets(pattern, 0xB100 + number, 300)
        case.tile(pattern, 1, settings)
    case.counts()
    case.read(LANE_RECORDS, broadcast=True, expect=EXPECT_LANE_RECORDS, lane=7)
    case.read(LANE_PASSES, broadcast=True, expect=EXPECT_LANE_PASSES, lane=7)
    case.read(LANE_STALLS, broadcast=True, expect=EXPECT_CAPTURE)
    case.read(RECORDS, hop=0, expect=EXPECT_RECORDS)
    case.flush()
    return case


def edges():
    case = Case("edges", "strong targets at both range edges, where a window reaches outside the tile",
                ring_ps=4900, seed=21, cycle_limit=30000)

    # k = 12 at G = 2 leaves ranges 0 to 7 and 56 to 63 with fewer than k reference cells inside,
    # and k = 7 ranges 0 to 2 (G = 2) or 0 to 3 (G = 3) and their mirrors
    for number, (guard, k) in enumerate([(2, 12), (3, 12), (2, 7), (3, 7)]):
        case.commit(0, guard, k, 0x0800)
        pattern = edge_targets(noise(0xC000 + number, attenuation=6, spread=1), 0xC100 + number)
        case.tile(pattern, 1, detect_all=True)
    case.counts()
    return case


def reload():
    case = Case("reload", "ring resets after the core has taken a set, and the tiles that follow",
                ring_ps=20000, seed=22, cycle_limit=40000)

    def pattern(number):
        p = noise(0xD000 + number, attenuation=3, spread=1)
        return spread_targets(p, 0xD100 + number)

    def ring_reset():
        case.ring_reset()
        case.ring_cycles(18)
        case.ring_release()
        case.ring_cycles(4)

    # The core takes each set during the last tile's load. The ring is reset as the next tile starts,
    # before the next repeated transfer can reach the core, and then before a tile starts. Four tiles
    # follow each reset, and each tile's lanes would all give other records under the older set.
    older = case.commit(0, 1, 9, 1080)
    case.tile(pattern(0), 1, older)
    for number, (values, at_start) in enumerate((((2, 3, 4, 4300), True), ((1, 0, 12, 340), False))):
        newer = case.commit(*values)
        if not at_start:
            ring_reset()
        tiles = [case.tile(pattern(4 * number + 1 + n), 1, newer) for n in range(4)]
        if at_start:
            case.wait_beat(tiles[0], 0)
            ring_reset()
        for index in tiles:
            case.lanes_differ(index, older)
        older = newer
    case.counts()
    return case


def crossing():
    case = Case("crossing", "16-cycle core resets while count copies cross to the ring, at offsets against ring_clk",
                ring_ps=20000, seed=23, cycle_limit=40000)
    case.commit(1, 1, 9, 0x0800)

    def pattern(number):
        p = noise(0xE000 + number, attenuation=3, spread=1)
        return random_targets(p, 0xE100 + number, 200)

    def pulse(offset, old=None):
        """A core reset of 16 cycles, offset core cycles after a ring_clk edge. Until the first copy
        after it, a count reads its last value or 0, and it reads 0 from 140 core cycles and four ring
        cycles after the release."""
        errors = case.top_value(ERRORS)
        case.ring_cycles(1)
        case.cycles(offset)
        case.core_reset()
        case.cycles(16)
        case.core_release()
        if old is not None:
            tiles, records = old
            case.command(Case.header(False, 0, TILES), 0, EXPECT_EITHER, tiles, 0)
            case.command(Case.header(False, 0, RECORDS), 0, EXPECT_EITHER, records, 0)
            case.command(Case.header(False, 0, ERRORS), 0, EXPECT_EITHER, errors, 0)
        case.cycles(140)
        case.ring_cycles(4)
        case.read(TILES, expect=EXPECT_TILES)
        case.read(RECORDS, expect=EXPECT_RECORDS)
        case.read(ERRORS)
        case.read(LANE_RECORDS, hop=8)
        case.flush()

    # A ring cycle is about 21 core cycles, and the copies are sent again and again, so every pulse
    # meets one in flight. Each pulse follows a tile and a burst of ORDER errors, so that the copy
    # differs from the zeros after reset in the lanes' counts and in the top's. The copies have
    # caught up when it comes, so a read just after it gives the last counts or 0.
    for number, offset in enumerate((0, 7, 14)):
        index = case.tile(pattern(number), 1)
        case.tile(pattern(10 + number), 3, kind=BURST, error_channel=5)
        case.drain()
        case.ring_cycles(12 + number % 2)
        pulse(offset, (1, len(case.tiles[index]["records"][0])))

    # Pulses while the top's error counts change
    for offset in (3, 10, 17):
        case.tile(pattern(20 + offset), 2, kind=BURST, error_channel=3)
        case.cycles(offset)
        pulse(offset)
    case.error_registers()
    case.counts(stalls=False)
    return case


RUNS = [workload, records, limits, bubbles, commit, resets, backpressure, framing, ring, edges, reload, crossing,
        full_scale]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench's case files.")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    args = parser.parse_args(argv)
    args.out.mkdir(parents=True, exist_ok=True)
    for run in RUNS:
        if args.runs and run.__name__ not in args.runs:
            continue
        case = run()
        path = case.write_file(args.out)
        good = [entry for entry in case.tiles if entry["kind"] == GOOD]
        print(f"{path.name}: {len(case.tiles)} tiles, {len(good)} good, "
              f"{sum(len(e['records'][0]) for e in good)} records")
    return 0


def read_tile(path, index, candidate="a"):
    """Pattern, channel count and settings of one tile of a case file."""
    words = [int(line, 16) for line in Path(path).read_text().splitlines()
             if line.strip() and not line.startswith("//")]
    tiles = words[1] & 0xFFFF
    samples = (words[1] >> 16) & 0xFFFF
    at = 4 + 2 * samples
    for number in range(tiles):
        header = words[at:at + 8]
        targets = header[5] & 0xFFFF
        counts = ((header[5] >> 16) & 0xFFFF, (header[5] >> 32) & 0xFFFF)
        if number == index:
            seed_word = header[3]
            pattern = model.Pattern(seed=seed_word & 0xFFFFFFFF, attenuation=(seed_word >> 32) & 0xF,
                                spread=(seed_word >> 36) & 0xF, mask=(seed_word >> 48) & 0xFFFF)
            for word in words[at + 8:at + 8 + targets]:
                pattern.targets[((word >> 40) & 0x7FF, (word >> 32) & 0x7)] = (
                    model.signed16(word), model.signed16(word >> 16))
            packed = header[4] & 0x7FFFFFF if candidate == "a" else (header[4] >> 32) & 0x7FFFFFF
            return pattern, header[1] & 0xFFFF, model.Settings.unpack(packed)
        at += 8 + targets + counts[0] + counts[1]
    raise IndexError(f"no tile {index} in {path}")


if __name__ == "__main__":
    sys.exit(main())
