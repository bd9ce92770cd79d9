"""The filter written directly over one group, and its check against the engine model.

A group is sixteen blocks of eight rows, each row eight binary16 patterns. The functions
below apply exactly the FP16 operations of the program in model/program.py, in the same
order and with the same operands, but as plain Python over the array. Running this file
checks the engine model against them on random groups, running the shipped cube-order
program of model/cube_program.py, which does the same operations in another order of loops,
and the direct-order program of model/program.py.
"""

import random
import sys

from fp16 import (
    CMP_SELECT,
    CMP_THRESHOLD,
    compare_row,
    fma_row,
    from_float,
    to_float,
)

LANES = 8
BLOCKS = 16
ROWS = 8

# Rows of each block pushed as soon as they are final; the others follow all blocks
PUSHED_ROWS = 4

ONE_ROW = (0x3C00,) * LANES
MINUS_ZERO_ROW = (0x8000,) * LANES


def constant(value):
    return (from_float(value),) * LANES


def sign_row(distance):
    """+1 in the lanes whose exchange partner lies above them, -1 in the others."""
    return tuple(from_float(-1.0 if lane & distance else 1.0) for lane in range(LANES))


SIGNS = {1: sign_row(1), 2: sign_row(2)}


def exchanged(row, distance):
    return tuple(row[lane ^ distance] for lane in range(LANES))


def fma(a, b, c, negate_product=False, negate_addend=False):
    return fma_row(a, b, c, negate_product=negate_product, negate_addend=negate_addend)


def select(a, b, mask):
    return compare_row(CMP_SELECT, a, b, mask)


def butterfly_in_lanes(row, distance, negate=False):
    """One Haar level between lanes i and i xor distance of one row."""
    return fma(exchanged(row, distance), SIGNS[distance], row, negate_product=negate)


# Forward transform of one block

def distance_row(block, reference):
    """Squares of the differences, summed in two running sums over the even and the odd
    rows, then the two sums added."""
    totals = [MINUS_ZERO_ROW] * 2
    for r in range(ROWS):
        difference = fma(block[r], ONE_ROW, reference[r], negate_addend=True)
        totals[r % 2] = fma(difference, difference, totals[r % 2])
    return fma(totals[0], ONE_ROW, totals[1])


def forward_rows(x):
    """Two Haar levels down the eight rows of a block: sums and differences."""
    s1 = [fma(x[2 * k], ONE_ROW, x[2 * k + 1]) for k in range(4)]
    t1 = [fma(x[2 * k], ONE_ROW, x[2 * k + 1], negate_product=True) for k in range(4)]
    s2 = [fma(s1[2 * k], ONE_ROW, s1[2 * k + 1]) for k in range(2)]
    t2 = [fma(s1[2 * k], ONE_ROW, s1[2 * k + 1], negate_product=True) for k in range(2)]
    return [s2[0], s2[1], t2[0], t2[1]], t1


def forward_lanes(unit):
    """Two Haar levels along the lanes of four rows, packed into four rows."""
    a, b, c, d = unit
    a1 = butterfly_in_lanes(a, 1)
    b1 = butterfly_in_lanes(b, 1, negate=True)
    c1 = butterfly_in_lanes(c, 1)
    d1 = butterfly_in_lanes(d, 1, negate=True)
    sums_ab = select(a1, b1, 0xAA)
    differences_ab = select(a1, b1, 0x55)
    sums_cd = select(c1, d1, 0xAA)
    differences_cd = select(c1, d1, 0x55)
    level2_ab = butterfly_in_lanes(sums_ab, 2)
    level2_cd = butterfly_in_lanes(sums_cd, 2, negate=True)
    return [differences_ab, differences_cd, level2_ab, level2_cd]


def forward_block(x):
    unit1, unit2 = forward_rows(x)
    return forward_lanes(unit1) + forward_lanes(unit2)


# Transform across the blocks, threshold and inverse, at one row position

def across_blocks(z, threshold):
    """Three Haar levels across the sixteen blocks, threshold, and the inverse."""
    thr = (threshold,) * LANES

    def keep(row):
        return compare_row(CMP_THRESHOLD, row, thr)

    s1 = [fma(z[2 * j], ONE_ROW, z[2 * j + 1]) for j in range(8)]
    d1 = [fma(z[2 * j], ONE_ROW, z[2 * j + 1], negate_product=True) for j in range(8)]
    s2 = [fma(s1[2 * j], ONE_ROW, s1[2 * j + 1]) for j in range(4)]
    d2 = [fma(s1[2 * j], ONE_ROW, s1[2 * j + 1], negate_product=True) for j in range(4)]
    s3 = [fma(s2[2 * j], ONE_ROW, s2[2 * j + 1]) for j in range(2)]
    d3 = [fma(s2[2 * j], ONE_ROW, s2[2 * j + 1], negate_product=True) for j in range(2)]

    upper = [fma(keep(s3[j]), constant(2.0 ** -5), MINUS_ZERO_ROW) for j in range(2)]
    for kept, scale in (([keep(d) for d in d3], 2.0 ** -5), ([keep(d) for d in d2], 2.0 ** -4),
                        ([keep(d) for d in d1], 2.0 ** -3)):
        lower = []
        for j, difference in enumerate(kept):
            lower.append(fma(difference, constant(scale), upper[j], negate_product=True))
            lower.append(fma(difference, constant(scale), upper[j]))
        upper = lower
    return upper


# Inverse transform of one block

def inverse_lanes(unit):
    differences_ab, differences_cd, level2_ab, level2_cd = unit
    level2_ab = fma(level2_ab, constant(0.5), MINUS_ZERO_ROW)
    level2_cd = fma(level2_cd, constant(0.5), MINUS_ZERO_ROW)
    sums_ab = butterfly_in_lanes(level2_ab, 2, negate=True)
    sums_cd = butterfly_in_lanes(level2_cd, 2)
    a1 = select(sums_ab, differences_ab, 0xAA)
    b1 = select(sums_ab, differences_ab, 0x55)
    c1 = select(sums_cd, differences_cd, 0xAA)
    d1 = select(sums_cd, differences_cd, 0x55)
    return [
        butterfly_in_lanes(a1, 1, negate=True),
        butterfly_in_lanes(b1, 1),
        butterfly_in_lanes(c1, 1, negate=True),
        butterfly_in_lanes(d1, 1),
    ]


def inverse_rows(unit1, unit2):
    half = constant(0.5)
    s2_0, s2_1, t2_0, t2_1 = unit1
    s1 = []
    for s2, t2 in ((s2_0, t2_0), (s2_1, t2_1)):
        s1 += [fma(s2, ONE_ROW, t2, negate_addend=True), fma(s2, ONE_ROW, t2)]
    x = []
    for k in range(4):
        x += [fma(s1[k], half, unit2[k], negate_addend=True), fma(s1[k], half, unit2[k])]
    return x


def inverse_block(rows):
    return inverse_rows(inverse_lanes(rows[0:4]), inverse_lanes(rows[4:8]))


# Whole group

def filter_group(group, threshold):
    """Rows that one tile pushes for one group, in push order, as (row, kind, last)."""
    blocks = [list(group[ROWS * b:ROWS * (b + 1)]) for b in range(BLOCKS)]
    out = []
    coefficients = [None] * BLOCKS
    for b in range(1, BLOCKS):
        out.append((distance_row(blocks[b], blocks[0]), 1, 0))
    for b in range(BLOCKS):
        coefficients[b] = forward_block(blocks[b])

    for position in range(ROWS):
        column = across_blocks([coefficients[b][position] for b in range(BLOCKS)], threshold)
        for b in range(BLOCKS):
            coefficients[b][position] = column[b]

    pixels = [inverse_block(coefficients[b]) for b in range(BLOCKS)]
    for b in range(BLOCKS):
        for r in range(PUSHED_ROWS):
            out.append((pixels[b][r], 0, 0))
    for b in range(BLOCKS):
        for r in range(PUSHED_ROWS, ROWS):
            out.append((pixels[b][r], 0, int(b == BLOCKS - 1 and r == ROWS - 1)))
    return out


def random_group(generator, low=0.0, high=4.0, noise=0.05):
    """A group of similar blocks: a smooth shared pattern, a per-block offset and noise."""
    base = [[generator.uniform(low, high) for _ in range(LANES)] for _ in range(ROWS)]
    group = []
    for b in range(BLOCKS):
        offset = generator.uniform(-0.1, 0.1)
        for r in range(ROWS):
            row = []
            for lane in range(LANES):
                value = base[r][lane] + offset + generator.gauss(0.0, noise)
                row.append(from_float(min(max(value, low), high)))
            group.append(tuple(row))
    return group


def round_trip_error(group):
    """Largest difference between a group and its filtered copy with no threshold."""
    rows = filter_group(group, 0)
    pixels = [row for row, kind, _ in rows if kind == 0]
    parked = ROWS - PUSHED_ROWS
    later = PUSHED_ROWS * BLOCKS
    ordered = []
    for b in range(BLOCKS):
        ordered += pixels[PUSHED_ROWS * b:PUSHED_ROWS * (b + 1)]
        ordered += pixels[later + parked * b:later + parked * (b + 1)]
    worst = 0.0
    for original, filtered in zip(group, ordered):
        for lane in range(LANES):
            worst = max(worst, abs(to_float(original[lane]) - to_float(filtered[lane])))
    return worst


def check_engine(groups_count=8, seed=1, threshold=0.2, direct_order=False):
    from engine import Engine
    from make_cases import program_beats, config_beats, data_beats, packet

    generator = random.Random(seed)
    groups = [random_group(generator) for _ in range(groups_count)]
    if direct_order:
        import program

        registers = dict(program.LOOP_COUNTS)
        registers[0] = from_float(threshold)
        config = [(value << 16) | number for number, value in sorted(registers.items())]
        beats = program_beats(program.words()) + packet(config, 2) + data_beats(groups)
    else:
        beats = program_beats() + config_beats({0: from_float(threshold)}) + data_beats(groups)
    result = Engine().run_stream(beats)
    failures = 0
    for index, group in enumerate(groups):
        tile = index % 8
        pass_index = index // 8
        expected = filter_group(group, from_float(threshold))
        got = result.rows[tile][pass_index * len(expected):(pass_index + 1) * len(expected)]
        if got != expected:
            failures += 1
            for position, (a, b) in enumerate(zip(got, expected)):
                if a != b:
                    print(f"group {index}: first difference at row {position}")
                    break
    return failures, result


if __name__ == "__main__":
    generator = random.Random(3)
    worst = max(round_trip_error(random_group(generator)) for _ in range(4))
    print(f"round trip without threshold: largest error {worst:.6f}")
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 8
    failures, result = check_engine(count)
    print(f"engine with the shipped cube program against the direct filter: {count} groups, "
          f"{failures} failing")
    direct_failures, result = check_engine(count, direct_order=True)
    print(f"engine with the direct-order program against the direct filter: {count} groups, "
          f"{direct_failures} failing")
    sys.exit(1 if failures or direct_failures else 0)
