#!/usr/bin/env python3
import itertools
import random
import sys

# SIZES
STAGES = 32
LONG_STAGES = 28
COLUMNS = 512
FULL_SCALE = 1023
SUM_MAX = 32767
LINEAR_MAX = 1048575
PIXEL_MAX = 4095
QUEUE_DEPTH = 3
MASK_BIT = 26

DEFAULT_KNEES = (20000, 28000, 8)
DEFAULT_X = (0, 2048, 8192, 32768, 131072, 262144, 524288, 786432)
DEFAULT_B = (0, 1024, 1536, 2048, 2560, 3072, 3584, 3840)
DEFAULT_M = (8192, 1365, 341, 85, 64, 32, 16, 15)


# SUMS

def add_sample(field, sample, first):
    """Return the 16-bit field after one stage sample: flag in bit 15, sum in bits 14..0."""
    saturated = sample == FULL_SCALE
    if first:
        return (int(saturated) << 15) | sample
    flag = (field >> 15) | int(saturated)
    total = min((field & 0x7FFF) + sample, SUM_MAX)
    return (flag << 15) | total


def long_slot(line_index, stage):
    return (line_index - stage) % 32


def short_slot(line_index, stage):
    return (line_index - stage) % 4


# MERGE AND COMPANDER

def merge(long_field, short_field, gain, dark, k1, k2, recip):
    long_flag = long_field >> 15
    short_flag = short_field >> 15
    long_dark = max((long_field & 0x7FFF) - 28 * dark, 0)
    short_dark = max((short_field & 0x7FFF) - 4 * dark, 0)
    if short_flag:
        short_gained = LINEAR_MAX
    else:
        short_gained = min((short_dark * gain) >> 8, LINEAR_MAX)
    if long_flag or long_dark >= k2:
        return short_gained
    if long_dark <= k1:
        return long_dark
    weight = min((long_dark - k1) * recip, 65536)
    blend = (long_dark * (65536 - weight) + short_gained * weight) >> 16
    return min(blend, LINEAR_MAX)


def compand(linear, knee_x, base, slope):
    segment = 0
    for i in range(1, 8):
        if linear >= knee_x[i]:
            segment = i
    delta = max(linear - knee_x[segment], 0)
    return min(base[segment] + ((delta * slope[segment]) >> 14), PIXEL_MAX)


def pixel(long_field, short_field, cal_half, knees, curve):
    if (cal_half >> MASK_BIT) & 1:
        return 0
    if short_field >> 15:
        return PIXEL_MAX
    gain = cal_half & 0xFFFF
    dark = (cal_half >> 16) & 0x3FF
    linear = merge(long_field, short_field, gain, dark, *knees)
    return compand(linear, *curve)


# SLICE

class Slice:
    """Sums of one slice, line by line, with pixels for accepted lines a >= 31."""

    def __init__(self):
        self.long = [[None] * 32 for _ in range(COLUMNS)]
        self.short = [[None] * 4 for _ in range(COLUMNS)]
        self.calibration = [0] * 256
        self.knees = DEFAULT_KNEES
        self.curve = (DEFAULT_X, DEFAULT_B, DEFAULT_M)
        self.accepted = 0

    def run_line(self, beats):
        """beats: list of (column, samples[32]). Returns the line's pixels, None where unknown."""
        line_index = self.accepted % 32
        pixels = []
        for column, samples in beats:
            for stage, sample in enumerate(samples):
                if stage < LONG_STAGES:
                    slots = self.long[column]
                    slot = long_slot(line_index, stage)
                    first = stage == 0
                else:
                    slots = self.short[column]
                    slot = short_slot(line_index, stage)
                    first = stage == LONG_STAGES
                if first:
                    slots[slot] = add_sample(0, sample, True)
                elif slots[slot] is not None:
                    slots[slot] = add_sample(slots[slot], sample, False)
            if self.accepted < 31:
                continue
            long_field = self.long[column][(line_index + 1) % 32]
            short_field = self.short[column][(line_index - 31) % 4]
            if long_field is None or short_field is None:
                pixels.append(None)
                continue
            word = self.calibration[column >> 1]
            cal_half = (word >> (32 * (column & 1))) & 0xFFFFFFFF
            pixels.append(pixel(long_field, short_field, cal_half, self.knees, self.curve))
        self.accepted += 1
        return pixels


# CALIBRATION QUEUE

def queue_trace(cycles):
    """cycles: string of 'S' (sample beat), 'C' (header beat with CAL), 'H' (other header), '.' (idle).
    Returns the queue depth after each cycle and the number of dropped packets."""
    queue = 0
    depths = []
    dropped = 0
    for m, kind in enumerate(cycles):
        if kind != "S" and queue > 0:
            queue -= 1
        if m >= 2 and cycles[m - 2] == "C":
            if queue == QUEUE_DEPTH:
                dropped += 1
            else:
                queue += 1
        depths.append(queue)
    return depths, dropped


# SELF-TEST

def reference_sum(samples_by_line, column, object_line):
    """Long and short fields of one object line, added stage by stage in line order."""
    long_field = None
    short_field = None
    for stage in range(STAGES):
        sample = samples_by_line[object_line + stage][column][stage]
        if stage == 0:
            long_field = add_sample(0, sample, True)
        elif stage < LONG_STAGES:
            long_field = add_sample(long_field, sample, False)
        elif stage == LONG_STAGES:
            short_field = add_sample(0, sample, True)
        else:
            short_field = add_sample(short_field, sample, False)
    return long_field, short_field


def check_orders(generator):
    lines = 40
    columns = 16
    samples = [[[generator.randrange(1024) for _ in range(STAGES)] for _ in range(COLUMNS)]
               for _ in range(lines)]
    model = Slice()
    unmasked = ~((1 << MASK_BIT) | (1 << (32 + MASK_BIT)))
    model.calibration = [generator.getrandbits(64) & unmasked for _ in range(256)]
    for line in range(lines):
        order = list(range(columns))
        generator.shuffle(order)
        pixels = model.run_line([(column, samples[line][column]) for column in order])
        if line < 31:
            assert pixels == []
            continue
        for column, value in zip(order, pixels):
            long_field, short_field = reference_sum(samples, column, line - 31)
            word = model.calibration[column >> 1]
            cal_half = (word >> (32 * (column & 1))) & 0xFFFFFFFF
            expected = pixel(long_field, short_field, cal_half, model.knees, model.curve)
            assert value == expected, (line, column, value, expected)


def check_merge_cases():
    knees = DEFAULT_KNEES
    gain = 0x0800
    # saturated long sum below K1 takes the short sum times the gain
    long_field = add_sample(0, 1023, True)
    for _ in range(27):
        long_field = add_sample(long_field, 100, False)
    short_field = (400 * 4)
    assert merge(long_field, short_field, gain, 0, *knees) == 1600 * 8
    # unsaturated long sum at K2 takes the short sum
    long_field = 28000
    assert merge(long_field, short_field, gain, 0, *knees) == 1600 * 8
    # blend region with the default reciprocal
    weight = (27999 - 20000) * 8
    assert merge(27999, short_field, gain, 0, *knees) == (27999 * (65536 - weight) + 12800 * weight) >> 16
    # a reciprocal that overshoots is clamped to a weight of one
    assert merge(27999, short_field, gain, 0, 20000, 28000, 65536) == 12800
    # at K1 the long sum passes
    assert merge(20000, short_field, gain, 0, *knees) == 20000
    # dark offset clamps at zero
    assert merge(100, 10, gain, 1023, *knees) == 0
    # saturated short sum goes to full scale
    assert merge(1 << 15, (1 << 15) | 5, gain, 0, *knees) == LINEAR_MAX
    # compander end points with the default curve
    curve = (DEFAULT_X, DEFAULT_B, DEFAULT_M)
    assert compand(0, *curve) == 0
    assert compand(2047, *curve) == 1023
    assert compand(LINEAR_MAX, *curve) == min(3840 + (((LINEAR_MAX - 786432) * 15) >> 14), 4095)
    segments = {max(i for i in range(8) if i == 0 or lin >= DEFAULT_X[i])
                for lin in (0, 3000, 9000, 40000, 140000, 300000, 600000, 900000)}
    assert segments == set(range(8))


def check_clamp():
    # Six visits of one column in line 27 push the long sums of object lines 0 to 26 past 32767.
    model = Slice()
    samples = [1022] * LONG_STAGES + [100] * 4
    for line in range(29):
        model.run_line([(0, samples)] * (6 if line == 27 else 1))
    assert model.long[0][0] == SUM_MAX
    assert model.long[0][1] == SUM_MAX
    assert add_sample(SUM_MAX, 1022, False) == SUM_MAX
    assert add_sample(1 << 15 | 32000, 1022, False) == 1 << 15 | SUM_MAX


def check_mask(generator):
    curve = (DEFAULT_X, DEFAULT_B, DEFAULT_M)
    mask = 1 << MASK_BIT
    # A masked half gives code 0 under every merge rule and in every segment, and bits 31 to 27
    # change nothing.
    long_saturated = add_sample(0, 1023, True) + 2700
    cases = [(long_saturated, 1600, 0x0800), (28000, (1 << 15) | 4092, 0x0800), (20000, 1600, 0x0800),
             (28000, 1600, 0x0800), (27999, 1600, 0x0800), (100, 10, 0x03FF_0800)]
    for knee in DEFAULT_X:
        if knee + 1 < DEFAULT_KNEES[0]:
            cases.append((knee + 1, 0, 0x0100))
        else:
            cases.append((long_saturated, -(-(knee + 1) * 256 // 0xFFFF), 0xFFFF))
    segments = set()
    for long_field, short_field, cal_half in cases:
        linear = merge(long_field, short_field, cal_half & 0xFFFF, (cal_half >> 16) & 0x3FF, *DEFAULT_KNEES)
        segments.add(max(i for i in range(8) if i == 0 or linear >= DEFAULT_X[i]))
        assert pixel(long_field, short_field, cal_half | mask, DEFAULT_KNEES, curve) == 0
        assert pixel(long_field, short_field, cal_half | 0x1F << 27, DEFAULT_KNEES, curve) == \
            pixel(long_field, short_field, cal_half, DEFAULT_KNEES, curve)
    assert segments == set(range(8)), segments

    # Columns 2 and 256 are masked in a random slice; their neighbours keep their own pixels.
    lines = 34
    samples = [[[generator.randrange(1024) for _ in range(STAGES)] for _ in range(COLUMNS)]
               for _ in range(lines)]
    unmasked = ~((1 << MASK_BIT) | (1 << (32 + MASK_BIT)))
    model = Slice()
    model.calibration = [generator.getrandbits(64) & unmasked for _ in range(256)]
    model.calibration[1] |= mask
    model.calibration[128] |= mask
    columns = (2, 3, 256, 257, 258)
    for line in range(lines):
        pixels = model.run_line([(column, samples[line][column]) for column in columns])
        if line < 31:
            continue
        for column, value in zip(columns, pixels):
            long_field, short_field = reference_sum(samples, column, line - 31)
            word = model.calibration[column >> 1]
            cal_half = (word >> (32 * (column & 1))) & 0xFFFFFFFF
            if column in (2, 256):
                assert value == 0, (line, column, value)
            else:
                assert value == pixel(long_field, short_field, cal_half, model.knees, model.curve)
                assert not cal_half & mask


def check_clip(generator):
    default = (DEFAULT_X, DEFAULT_B, DEFAULT_M)
    low_last = (DEFAULT_X, DEFAULT_B[:7] + (64,), DEFAULT_M[:7] + (0,))
    mask = 1 << MASK_BIT
    # One full-scale sample in one short stage clips the pixel in every merge rule, where the
    # compander alone gives 4079 on the default curve and 64 on a curve with a low last base.
    for stage in range(LONG_STAGES, STAGES):
        short_field = 0
        for s in range(LONG_STAGES, STAGES):
            short_field = add_sample(short_field, FULL_SCALE if s == stage else 200, s == LONG_STAGES)
        assert short_field >> 15
        for long_field in (2800, 24000, 28200, add_sample(0, 1023, True) + 2700):
            cal_half = generator.getrandbits(10) << 16 | generator.getrandbits(16)
            linear = merge(long_field, short_field, cal_half & 0xFFFF, cal_half >> 16, *DEFAULT_KNEES)
            for curve in (default, low_last):
                assert pixel(long_field, short_field, cal_half, DEFAULT_KNEES, curve) == PIXEL_MAX
                assert pixel(long_field, short_field, cal_half | mask, DEFAULT_KNEES, curve) == 0
                assert compand(linear, *curve) < PIXEL_MAX
    assert compand(LINEAR_MAX, *default) == 4079
    assert compand(LINEAR_MAX, *low_last) == 64
    # A short sum of 4 x 1022 is not saturated and keeps the compander's code.
    short_field = 4 * 1022
    assert pixel(28200, short_field, 0x0100, DEFAULT_KNEES, default) == \
        compand(merge(28200, short_field, 0x0100, 0, *DEFAULT_KNEES), *default)


def check_queue():
    # Every header beat is a cycle without a read, so a burst of CAL packets drains as it arrives.
    worst = 0
    for length in range(1, 9):
        for pattern in itertools.product("SCH.", repeat=length):
            depths, dropped = queue_trace("".join(pattern) + "SSSS")
            worst = max(worst, max(depths))
            assert dropped == 0
    assert worst == 3, worst


# BENCH VECTORS

def bench_vectors(count=24):
    """Merge and compander cases for the testbench's own check of its model, as SystemVerilog rows."""
    generator = random.Random(7)
    curve = (DEFAULT_X, DEFAULT_B, DEFAULT_M)
    rows = []
    cases = [
        (add_sample(0, 1023, True) + 2700, 1600, 0x0800, DEFAULT_KNEES),
        (28000, 1600, 0x0800, DEFAULT_KNEES),
        (27999, 1600, 0x0800, DEFAULT_KNEES),
        (20000, 1600, 0x0800, DEFAULT_KNEES),
        (20001, 1600, 0x0800, DEFAULT_KNEES),
        (28644, (1 << 15) | 4092, 0xFFFF, DEFAULT_KNEES),
    ]
    while len(cases) < count:
        long_field = int(generator.random() < 0.125) << 15 | generator.randrange(28645)
        short_field = int(generator.random() < 0.125) << 15 | generator.randrange(4093)
        cal_half = generator.getrandbits(6) << 26 | generator.randrange(41) << 16 | generator.getrandbits(16)
        cal_half &= ~(1 << MASK_BIT)
        k1 = generator.randrange(1000, 26000)
        k2 = generator.randrange(k1 + 200, 28645)
        knees = (k1, k2, 65536 // (k2 - k1))
        if len(cases) % 4 == 3:
            knees = (generator.randrange(1 << 15), generator.randrange(1 << 15), generator.randrange(1 << 17))
        cases.append((long_field, short_field, cal_half, knees))
    cases += [
        (add_sample(0, 1023, True) + 2700, 1600, 0x0400_0800, DEFAULT_KNEES),
        (20000, 1600, 0xFC00_0800, DEFAULT_KNEES),
        (20000, 1600, 0xF800_0800, DEFAULT_KNEES),
        (2800, (1 << 15) | 1623, 0x0000_0100, DEFAULT_KNEES),
        (24000, (1 << 15) | 1623, 0x0000_0100, DEFAULT_KNEES),
        (28200, (1 << 15) | 1623, 0x03FF_FFFF, DEFAULT_KNEES),
        (24000, (1 << 15) | 1623, 0x0400_0100, DEFAULT_KNEES),
    ]
    for long_field, short_field, cal_half, knees in cases:
        value = pixel(long_field, short_field, cal_half, knees, curve)
        rows.append(f"    '{{16'h{long_field:04x}, 16'h{short_field:04x}, 32'h{cal_half:08x}, "
                    f"15'd{knees[0]}, 15'd{knees[1]}, 17'd{knees[2]}, 12'd{value}}}")
    return ",\n".join(rows)


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "vectors":
        print(bench_vectors())
        return
    generator = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    check_merge_cases()
    check_orders(generator)
    check_clamp()
    check_queue()
    check_mask(generator)
    check_clip(generator)
    print("model self-test passed: merge cases, random orders, sum clamp, calibration queue depth at most 3, column mask, "
          "short sum clip")


if __name__ == "__main__":
    main()
