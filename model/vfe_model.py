#!/usr/bin/env python3
# ============================================================================
# vfe_model.py: bit-exact reference model of Indore-VFE
# ============================================================================

import argparse
import math
import sys
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
CHANNELS = 16
INPUTS = 8
VOXELS = 256
CAP = 32
EXP_POINTS = 65

UNSEEN = 1 << 0
COUNT = 1 << 1
EMPTY = 1 << 2
LOGIT = 1 << 3

# IRQ_STATUS and IRQ_ENABLE bits
DONE = 1 << 0
ERROR = 1 << 1
START_ERROR = 1 << 2
ABORT = 1 << 3
DROP = 1 << 4
IRQ_ALL = 0x1F

# Timing at COLUMNS = 4, in clk_core cycles
PASS1_TO_PASS2 = 8
PASS2_INTERVAL = 4
PASS2_TO_PASS3 = 15
PASS3_TO_VALID = 12
PASS3_INTERVAL = 4


def pass2_latency(columns):
    """Cycles from a pass 2 point's acceptance to its last sum write. Bank g
    of the last group is written in cycle 11 + g, and with COLUMNS = 2 a bank
    is written after its second group."""
    return 11 + CHANNELS // columns - 1


# Register offsets
CTRL = 0x000
STATUS = 0x004
IRQ_ENABLE = 0x008
IRQ_STATUS = 0x00C
ERRORS = 0x010
POINTS = 0x014
DROPPED = 0x018
VOXELS_SENT = 0x01C
FWEIGHT = 0x100
LWEIGHT = 0x180
FBIAS = 0x200
LBIAS = 0x240
FSHIFT = 0x280
MSHIFT = 0x2C0
LSHIFT = 0x300


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(high, max(low, value))


def rhe(value, shift):
    quotient = value >> shift
    if shift == 0:
        return quotient
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def exp_table():
    return [math.floor(32768 * math.exp(-k / 4) + 0.5) for k in range(EXP_POINTS)]


EXP = exp_table()


def attention_weight(logit, maximum):
    # The difference is formed in 17 bits, so it never wraps for INT16 inputs.
    difference = logit - maximum
    error = difference > 0
    if error:
        difference = 0
    t = -difference
    if t > 4096:
        return 0, error
    index = t >> 6
    fraction = t & 0x3F
    upper = EXP[index]
    lower = EXP[min(index + 1, EXP_POINTS - 1)]
    return upper - (((upper - lower) * fraction) >> 6), error


def reciprocal(denominator):
    lead = denominator.bit_length() - 1
    normalized = denominator << (23 - lead)
    return (1 << 38) // normalized, lead


# ----------------------------------------------------------------------------
# Points and configuration
# ----------------------------------------------------------------------------
@dataclass
class Point:
    x: int
    y: int
    z: int
    intensity: int
    voxel: int

    def pack(self):
        return ((self.voxel & 0xFF) << 56 | (self.intensity & 0xFF) << 48
                | (self.z & 0xFFFF) << 32 | (self.y & 0xFFFF) << 16
                | (self.x & 0xFFFF))

    @classmethod
    def unpack(cls, word):
        return cls(wrap(word, 16), wrap(word >> 16, 16), wrap(word >> 32, 16),
                   (word >> 48) & 0xFF, (word >> 56) & 0xFF)


@dataclass
class Config:
    fweight: list = field(default_factory=lambda: [[0] * INPUTS for _ in range(CHANNELS)])
    lweight: list = field(default_factory=lambda: [0] * INPUTS)
    fbias: list = field(default_factory=lambda: [0] * CHANNELS)
    lbias: int = 0
    fshift: list = field(default_factory=lambda: [0] * INPUTS)
    mshift: list = field(default_factory=lambda: [0] * CHANNELS)
    lshift: int = 0

    def registers(self):
        """Register writes (offset, word) in map order."""
        def pack_bytes(values):
            word = 0
            for k, value in enumerate(values):
                word |= (value & 0xFF) << (8 * k)
            return word

        writes = []
        for channel in range(CHANNELS):
            weights = self.fweight[channel]
            writes.append((FWEIGHT + 8 * channel, pack_bytes(weights[0:4])))
            writes.append((FWEIGHT + 8 * channel + 4, pack_bytes(weights[4:8])))
        writes.append((LWEIGHT, pack_bytes(self.lweight[0:4])))
        writes.append((LWEIGHT + 4, pack_bytes(self.lweight[4:8])))
        for channel in range(CHANNELS):
            writes.append((FBIAS + 4 * channel, self.fbias[channel] & 0xFFFFFFFF))
        writes.append((LBIAS, self.lbias & 0xFFFFFFFF))
        shifts = 0
        for index in range(INPUTS):
            shifts |= (self.fshift[index] & 0xF) << (4 * index)
        writes.append((FSHIFT, shifts))
        for channel in range(CHANNELS):
            writes.append((MSHIFT + 4 * channel, self.mshift[channel] & 0x1F))
        writes.append((LSHIFT, self.lshift & 0x1F))
        return writes


# ----------------------------------------------------------------------------
# Datapath
# ----------------------------------------------------------------------------
def input_features(point, config):
    shift = config.fshift
    magnitude = abs(point.x) + abs(point.y)
    return [
        saturate(point.x >> shift[0], 8),
        saturate(point.y >> shift[1], 8),
        saturate(point.z >> shift[2], 8),
        saturate(point.x >> shift[3], 8),
        saturate(point.y >> shift[4], 8),
        saturate(point.z >> shift[5], 8),
        saturate(point.intensity >> shift[6], 8),
        saturate(magnitude >> shift[7], 8),
    ]


def matrix(features, config):
    outputs = []
    for channel in range(CHANNELS):
        acc = config.fbias[channel]
        for index in range(INPUTS):
            acc += config.fweight[channel][index] * features[index]
        acc = wrap(acc, 32)
        outputs.append(min(127, max(0, rhe(acc, config.mshift[channel]))))
    acc = config.lbias
    for index in range(INPUTS):
        acc += config.lweight[index] * features[index]
    acc = wrap(acc, 32)
    logit = saturate(rhe(acc, config.lshift), 16)
    return outputs, logit


def evaluate(point, config):
    return matrix(input_features(point, config), config)


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
@dataclass
class Entry:
    maximum: int = 0
    count1: int = 0
    count2: int = 0
    den: int = 0
    sums: list = field(default_factory=lambda: [0] * CHANNELS)


@dataclass
class Beat:
    voxel: int
    channels: list
    last: bool

    def tdata(self):
        word = 0
        for channel, value in enumerate(self.channels):
            word |= (value & 0xFF) << (8 * channel)
        return word


@dataclass
class TileResult:
    beats: list
    points: int
    dropped: int
    voxels: int
    errors: int
    kept: list

    def irq_status(self):
        """IRQ_STATUS bits set by the tile's return transfer."""
        return DONE | (ERROR if self.errors else 0) | (DROP if self.dropped else 0)


def run_tile(config, pass1, pass2):
    """Function of one tile: pass 1 and pass 2 are the point lists as accepted."""
    table = {}
    errors = 0

    # Pass 1
    dropped = 0
    for point in pass1:
        _, logit = evaluate(point, config)
        entry = table.get(point.voxel)
        if entry is None:
            table[point.voxel] = Entry(maximum=logit, count1=1)
        elif entry.count1 == CAP:
            dropped += 1
        else:
            entry.maximum = max(entry.maximum, logit)
            entry.count1 += 1
    kept1 = len(pass1) - dropped

    # Pass 2
    kept2 = 0
    kept = []
    for point in pass2:
        entry = table.get(point.voxel)
        kept.append(entry is not None and entry.count2 < entry.count1)
        if entry is None:
            errors |= UNSEEN
            continue
        if entry.count2 == entry.count1:
            continue
        features, logit = evaluate(point, config)
        weight, logit_error = attention_weight(logit, entry.maximum)
        if logit_error:
            errors |= LOGIT
        if entry.count2 == 0:
            entry.sums = [0] * CHANNELS
        entry.count2 += 1
        entry.den += weight
        for channel in range(CHANNELS):
            entry.sums[channel] += weight * features[channel]
        kept2 += 1
    if len(pass1) != len(pass2) or kept1 != kept2:
        errors |= COUNT

    # Pass 3
    beats = []
    occupied = sorted(table)
    for voxel in occupied:
        entry = table[voxel]
        channels = [0] * CHANNELS
        if entry.count2 == 0:
            errors |= EMPTY
        elif entry.den > 0:
            scale, lead = reciprocal(entry.den)
            channels = [min(127, rhe(total * scale, 15 + lead)) for total in entry.sums]
        beats.append(Beat(voxel, channels, voxel == occupied[-1]))

    return TileResult(beats, len(pass1), dropped, len(occupied), errors, kept)


def tile_cycle_bound(pass1_points, pass2_points, voxels):
    """Cycles from the first accepted point to the last sent beat, inclusive,
    with the source always valid and the sink always ready (COLUMNS = 4)."""
    return (pass1_points + PASS1_TO_PASS2 + PASS2_INTERVAL * pass2_points
            + PASS2_TO_PASS3 + PASS3_TO_VALID + PASS3_INTERVAL * (voxels - 1) + 1)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def print_table():
    columns = 8
    rule = "   " + "  ".join(["===", *["=====" for _ in range(columns)]])
    print(".. table:: Exponent table E[k], k = 8r + column")
    print()
    print(rule)
    print("   r    " + "  ".join(f"+{c:<4d}" for c in range(columns)).rstrip())
    print(rule)
    for row in range((EXP_POINTS + columns - 1) // columns):
        values = EXP[row * columns:(row + 1) * columns]
        print(f"   {row:<3d}  " + "  ".join(f"{value:5d}" for value in values))
    print(rule)


def main(argv):
    parser = argparse.ArgumentParser(description="Indore-VFE reference model")
    parser.add_argument("--table", action="store_true",
                        help="print the exponent table of Appendix A")
    arguments = parser.parse_args(argv)
    if arguments.table:
        print_table()
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
