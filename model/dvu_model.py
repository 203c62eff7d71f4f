"""Reference model of the DVU: tiles of I/Q cells in, detection and summary records out."""

import argparse
import sys
from dataclasses import dataclass, field

RANGES = 64
DOPPLERS = 256
LANES = 8
COLUMNS = DOPPLERS // LANES
BEATS_PER_RANGE = DOPPLERS // LANES
BEATS_PER_BLOCK = RANGES * BEATS_PER_RANGE
MAX_CHANNELS = 256
MAX_SUM = 2**32 - 1
MASK32 = 0xFFFFFFFF
DEFAULT_REF_CELLS = 6


# Settings

@dataclass(frozen=True)
class Settings:
    shift: int = 0
    guard: int = 1
    k: int = 9
    alpha: int = 0x0400

    def packed(self):
        """The 27-bit {alpha, k, guard, shift} word, as the spine carries it."""
        return (self.alpha << 11) | (self.k << 6) | (self.guard << 4) | self.shift

    @staticmethod
    def unpack(word):
        return Settings(shift=word & 0xF, guard=(word >> 4) & 0x3,
                        k=(word >> 6) & 0x1F, alpha=(word >> 11) & 0xFFFF)


DEFAULTS = Settings()


def stored_k(written, ref_cells=DEFAULT_REF_CELLS):
    """Value that K holds after a write: outside 1 to 2N the nearest end is kept."""
    return min(max(written, 1), 2 * ref_cells)


def stored_settings(shift, guard, k, alpha, ref_cells=DEFAULT_REF_CELLS):
    """Settings held after register writes of the given data words."""
    return Settings(shift=shift & 0xF, guard=guard & 0x3,
                    k=stored_k(k & 0x1F, ref_cells), alpha=alpha & 0xFFFF)


# Stimulus patterns
#
# The testbench builds the same cells from the same few numbers, so that a case file
# holds a tile's description and expected records rather than its beats.

def mix32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


@dataclass
class Pattern:
    """Cells of a tile: hashed noise, scaled per position, with fixed targets on top."""
    seed: int = 1
    attenuation: int = 0
    spread: int = 0
    mask: int = 0xFFFF
    targets: dict = field(default_factory=dict)

    def position_shift(self, beat, cell):
        if not self.spread:
            return self.attenuation
        return self.attenuation + (mix32(self.seed ^ 0x68E31DA4 ^ ((beat << 3) | cell)) & self.spread)

    def cell(self, channel, beat, cell):
        target = self.targets.get((beat, cell))
        if target is not None:
            return target
        h = mix32(self.seed ^ mix32((channel << 16) | (beat << 3) | cell))
        shift = self.position_shift(beat, cell)
        i = signed16(h & self.mask) >> shift
        q = signed16((h >> 16) & self.mask) >> shift
        return i, q


def cell_word(i, q):
    """Cell as it sits in s_axis_tdata: I in the low half, Q in the high half."""
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def position(beat, cell):
    """(range, Doppler) of a cell of a block."""
    return beat // BEATS_PER_RANGE, LANES * (beat % BEATS_PER_RANGE) + cell


# Magnitude and accumulation

def magnitude(i, q, shift):
    return (i * i + q * q) >> shift


def accumulate(pattern, channels, shift):
    """Sums of a tile, indexed [range][doppler]."""
    sums = [[0] * DOPPLERS for _ in range(RANGES)]
    for beat in range(BEATS_PER_BLOCK):
        for cell in range(LANES):
            r, d = position(beat, cell)
            total = 0
            for channel in range(channels):
                i, q = pattern.cell(channel, beat, cell)
                total += magnitude(i, q, shift)
            sums[r][d] = min(total, MAX_SUM)
    return sums


def accumulate_blocks(blocks, shift):
    """Sums from explicit blocks, each a [beat][cell] list of (I, Q)."""
    sums = [[0] * DOPPLERS for _ in range(RANGES)]
    for block in blocks:
        for beat in range(BEATS_PER_BLOCK):
            for cell in range(LANES):
                r, d = position(beat, cell)
                i, q = block[beat][cell]
                sums[r][d] = min(sums[r][d] + magnitude(i, q, shift), MAX_SUM)
    return sums


# OS-CFAR

def reference_values(sums, r, d, guard, ref_cells):
    values = []
    for offset in range(guard + 1, guard + ref_cells + 1):
        for ref in (r - offset, r + offset):
            values.append(sums[ref][d] if 0 <= ref < RANGES else MAX_SUM)
    return values


def positions_inside(r, guard, ref_cells=DEFAULT_REF_CELLS):
    """Reference positions of the cell at range r that lie in the tile, V."""
    lagging = min(ref_cells, max(0, r - guard))
    leading = min(ref_cells, max(0, RANGES - 1 - r - guard))
    return lagging + leading


def rank_used(r, guard, k, ref_cells=DEFAULT_REF_CELLS):
    """The rank of X at range r: k scaled by V / 2N and rounded up."""
    inside = positions_inside(r, guard, ref_cells)
    return -(-k * inside // (2 * ref_cells))


def kth_reference(sums, r, d, guard, k, ref_cells=DEFAULT_REF_CELLS):
    """X for the cell at (r, d): the value of the rank used there among the 2N reference values."""
    rank = rank_used(r, guard, k, ref_cells)
    return sorted(reference_values(sums, r, d, guard, ref_cells))[rank - 1]


def is_detection(cut, xk, alpha):
    return 256 * cut > alpha * xk


def threshold_cuts(xk, alpha):
    """The largest sum that is not a detection against X_k, and the smallest that is."""
    below = alpha * xk // 256
    return below, below + 1


def detection_record(tile, doppler, range_bin, value):
    return ((tile & 0x7F) << 56) | (doppler << 40) | (range_bin << 32) | value


def summary_record(tile, count):
    return (1 << 63) | ((tile & 0x7F) << 56) | ((count & 0xFFFF) << 40)


def lane_records(sums, settings, lane, tile=0, ref_cells=DEFAULT_REF_CELLS):
    """Records of one lane in its pass order."""
    records = []
    for j in range(COLUMNS // 2):
        for r in range(RANGES):
            for column in (j, j + COLUMNS // 2):
                d = LANES * column + lane
                cut = sums[r][d]
                xk = kth_reference(sums, r, d, settings.guard, settings.k, ref_cells)
                if is_detection(cut, xk, settings.alpha):
                    records.append(detection_record(tile, d, r, cut))
    return records


def tile_records(sums, settings, tile=0, ref_cells=DEFAULT_REF_CELLS):
    """Records of a tile, lane 0 first, each lane in pass order, and the summary."""
    if not 6 <= ref_cells <= 12:
        raise ValueError("REF_CELLS must be 6 to 12")
    if not 1 <= settings.k <= 2 * ref_cells:
        raise ValueError("k must be 1 to 2N")
    records = []
    for lane in range(LANES):
        records.extend(lane_records(sums, settings, lane, tile, ref_cells))
    return records, summary_record(tile, len(records))


def record_fields(record):
    if record >> 63:
        return {"summary": True, "tile": (record >> 56) & 0x7F, "count": (record >> 40) & 0xFFFF}
    return {"summary": False, "tile": (record >> 56) & 0x7F, "doppler": (record >> 40) & 0xFF,
            "range": (record >> 32) & 0x3F, "sum": record & MASK32}


# Command line

def _print_records(records, summary):
    for record in records + [summary]:
        fields = record_fields(record)
        if fields["summary"]:
            print(f"{record:016x}  summary tile {fields['tile']} count {fields['count']}")
        else:
            print(f"{record:016x}  tile {fields['tile']} lane {fields['doppler'] % LANES} "
                  f"range {fields['range']} doppler {fields['doppler']} sum {fields['sum']}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the records of a tile.")
    parser.add_argument("case", nargs="?", help="case file written by model/gen_cases.py")
    parser.add_argument("--tile", type=int, default=0, help="tile index in the case file")
    parser.add_argument("--candidate", choices="ab", default="a", help="settings candidate of the tile")
    parser.add_argument("--seed", type=lambda s: int(s, 0), default=1)
    parser.add_argument("--attenuation", type=int, default=4)
    parser.add_argument("--spread", type=int, default=0)
    parser.add_argument("--mask", type=lambda s: int(s, 0), default=0xFFFF)
    parser.add_argument("--channels", type=int, default=1)
    parser.add_argument("--shift", type=int, default=0)
    parser.add_argument("--guard", type=int, default=1)
    parser.add_argument("--k", type=int, default=DEFAULTS.k)
    parser.add_argument("--alpha", type=lambda s: int(s, 0), default=0x0400)
    parser.add_argument("--ref-cells", type=int, default=DEFAULT_REF_CELLS)
    args = parser.parse_args(argv)

    if args.case:
        from gen_cases import read_tile
        pattern, channels, settings = read_tile(args.case, args.tile, args.candidate)
    else:
        pattern = Pattern(seed=args.seed, attenuation=args.attenuation, spread=args.spread, mask=args.mask)
        channels = args.channels
        settings = Settings(args.shift, args.guard, args.k, args.alpha)

    sums = accumulate(pattern, channels, settings.shift)
    records, summary = tile_records(sums, settings, 0, args.ref_cells)
    _print_records(records, summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
