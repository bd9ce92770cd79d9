"""Writes the bench vectors of tests/cases from the engine model, with fixed seeds.

Run from the repository root as python3 model/make_cases.py.
"""

import os
import random
import sys

from engine import TILES, Beat, Engine, row_to_int, simulate_east
from filter import random_group
from fp16 import CMP_SELECT, from_float
from isa import LOOP_END, Assembler, SOURCES
import program

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

THRESHOLD = 0.2


def packet(words, kind):
    return [Beat(word, last=(index == len(words) - 1), kind=kind) for index, word in enumerate(words)]


def program_beats(words=None):
    return packet(words if words is not None else program.words(), 1)


def config_beats(registers):
    """One configuration packet. registers maps register number to value."""
    merged = {number + 0: value for number, value in program.LOOP_COUNTS.items()}
    merged.update(registers)
    words = [(value << 16) | number for number, value in sorted(merged.items())]
    return packet(words, 2)


def threshold_beats(value):
    return packet([(from_float(value) << 16) | 0], 2)


def data_beats(groups):
    """Data beats of whole passes, eight groups a pass, interleaved row by row."""
    beats = []
    for start in range(0, len(groups), TILES):
        passes = groups[start:start + TILES]
        for j in range(TILES * 128):
            beats.append(Beat(row_to_int(passes[j % TILES][j // TILES]), kind=0))
    return beats


def write_case(name, beats, result):
    with open(os.path.join(CASES, f"{name}.in.hex"), "w") as handle:
        for beat in beats:
            value = (beat.kind << 129) | (int(beat.last) << 128) | beat.data
            handle.write(f"{value:033x}\n")
    counts = []
    with open(os.path.join(CASES, f"{name}.out.hex"), "w") as handle:
        for tile in range(TILES):
            rows = result.rows[tile]
            counts.append(len(rows))
            for row, kind, last in rows:
                value = (last << 132) | (kind << 131) | (tile << 128) | row_to_int(row)
                handle.write(f"{value:034x}\n")
    with open(os.path.join(CASES, f"{name}.meta.hex"), "w") as handle:
        handle.write(f"{len(beats):08x}\n")
        for count in counts:
            handle.write(f"{count:08x}\n")
        handle.write(f"{len(result.passes):08x}\n")
        handle.write(f"{int(result.bank_conflict):08x}\n")
    cycles = ", ".join(str(record.cycles) for record in result.passes)
    wall = ", ".join(str(value) for value in simulate_east(result.passes).wall)
    print(f"{name}: {len(beats)} beats, {sum(counts)} rows, passes of {cycles} cycles "
          f"({wall} with the east port), bank_conflict {int(result.bank_conflict)}")


# Filter cases

def workload(passes=4, seed=11):
    generator = random.Random(seed)
    groups = [random_group(generator) for _ in range(TILES * passes)]
    beats = program_beats() + config_beats({0: from_float(THRESHOLD)}) + data_beats(groups)
    return beats


def configuration(seed=12):
    """Thresholds and a program change that reach their passes by the stream rules."""
    generator = random.Random(seed)
    groups = [random_group(generator) for _ in range(TILES * 4)]
    passes = [data_beats(groups[TILES * n:TILES * (n + 1)]) for n in range(4)]
    changed = changed_program()
    beats = program_beats() + config_beats({0: from_float(0.1)})
    beats += passes[0]
    beats += passes[1][:300] + threshold_beats(0.3) + passes[1][300:]
    beats += program_beats(changed)
    beats += passes[2]
    beats += threshold_beats(0.05)
    beats += passes[3]
    return beats


def changed_program():
    """The filter with one word changed: the first 1/2 of the row inverse becomes 3/8."""
    words = list(program.words())
    half = from_float(0.5)
    start = program.kernel_start("inverse")
    for index in range(start, len(words)):
        if (words[index] >> 80) & 0xFFFF == half and not (words[index] >> 98) & 3:
            words[index] = (words[index] & ~(0xFFFF << 80)) | (from_float(0.375) << 80)
            return words
    raise RuntimeError("no word to change")


def reset_streams(seed=13):
    generator = random.Random(seed)
    first = [random_group(generator) for _ in range(TILES * 3)]
    second = [random_group(generator) for _ in range(TILES * 2)]
    cut = program_beats() + config_beats({0: from_float(THRESHOLD)}) + data_beats(first)
    fresh = program_beats() + config_beats({0: from_float(0.15)}) + data_beats(second)
    return cut, fresh


# Directed cases

SPECIAL_TRIPLES = [
    # NaN, infinities, zeros and subnormal operands
    (0x7E00, 0x3C00, 0x3C00), (0x7C01, 0x3C00, 0x0000), (0x3C00, 0xFFFF, 0x3C00),
    (0x3C00, 0x3C00, 0x7D00), (0x7C00, 0x0000, 0x3C00), (0x0000, 0xFC00, 0x3C00),
    (0x7C00, 0x3C00, 0xFC00), (0x7C00, 0x3C00, 0x7C00), (0xFC00, 0x4000, 0x3C00),
    (0x3C00, 0x3C00, 0xFC00), (0x7BFF, 0x7BFF, 0x7C00), (0x0001, 0x7C00, 0x3C00),
    (0x0000, 0x3C00, 0x8000), (0x8000, 0x3C00, 0x8000), (0x8000, 0x8000, 0x0000),
    (0x0000, 0x5140, 0xC500), (0x0001, 0x3C00, 0x0000), (0x83FF, 0x3C00, 0x8000),
    (0x3C00, 0x3C00, 0x03FF), (0x3C00, 0x03FF, 0x8000), (0x0200, 0x4000, 0x0400),
    # largest value, overflow and results near 2^-14
    (0x7BFF, 0x3C00, 0x0000), (0x7BFF, 0x3C00, 0x4C00), (0x7BFF, 0x3C00, 0x4B80),
    (0x5C00, 0x5C00, 0x0000), (0x5BFF, 0x5C00, 0xD000), (0x0400, 0x3C00, 0x0000),
    (0x0400, 0x3800, 0x0000), (0x3BFF, 0x0400, 0x0000), (0x2001, 0x1FFF, 0x0000),
    (0x0600, 0x3C00, 0x8400), (0x0401, 0x3C00, 0x8400), (0x1FFF, 0x1FFF, 0x0000),
    # exact ties at several exponents and cancellation
    (0x3C00, 0x3C00, 0x1000), (0x3C01, 0x3C00, 0x1000), (0x5800, 0x3C00, 0x3800),
    (0x5801, 0x3C00, 0x3800), (0x0C00, 0x3C00, 0x0001), (0x2C01, 0x2C01, 0x0000),
    (0x4200, 0x4000, 0xC600), (0x3C01, 0x3BFF, 0xBC00), (0x4248, 0x3C00, 0xC248),
    (0x3555, 0x4200, 0xBC00), (0x3E00, 0x3E00, 0xC080), (0x6400, 0x6400, 0xF400),
]

COMPARE_MASKS = (0x00, 0xFF, 0xA5)


def special_rows(tile):
    """Rows of operands a, b and c, eight triples a row set, rotated by tile."""
    triples = SPECIAL_TRIPLES[tile % len(SPECIAL_TRIPLES):] + SPECIAL_TRIPLES[:tile % len(SPECIAL_TRIPLES)]
    while len(triples) % 8:
        triples.append((0x3C00, 0x3C00, 0x3C00))
    rows = []
    for start in range(0, len(triples), 8):
        chunk = triples[start:start + 8]
        rows += [tuple(t[0] for t in chunk), tuple(t[1] for t in chunk), tuple(t[2] for t in chunk)]
    rows += [rows[0]] * (128 - len(rows))
    return rows


def specials_program(sets):
    """Reads each row set into registers 0 to 2, runs every FMA flag combination and every
    compare operation on it and pushes each result."""
    assembler = Assembler()
    combos = [(n & 1, (n >> 1) & 1, (n >> 2) & 1, (n >> 3) & 1) for n in range(16)]
    for index in range(sets):
        for operand in range(3):
            assembler.emit(fd_en=1, fd_home=1, fd_offset=3 * index + operand)
        for _ in range(3):
            assembler.emit()
        for operand in range(3):
            assembler.emit(rf_write_en=1, rf_write_addr=operand, rf_write_src="FEED")
        words = [dict() for _ in range(16 + 5)]
        for n, (negate_product, negate_addend, b_one, c_zero) in enumerate(combos):
            words[n].update(fma_en=1, fma_a="RF0", fma_b="RF1", fma_c="RF2", rf_read0=0,
                            rf_read1=1, rf_read2=2, fma_neg_prod=negate_product,
                            fma_neg_c=negate_addend, fma_b_one=b_one, fma_c_zero=c_zero)
            words[n + 5].update(push_en=1, push_src="FMA", push_kind=0)
        for fields in words:
            assembler.emit(**fields)
        operations = [(op, 0) for op in range(8) if op != CMP_SELECT]
        operations += [(CMP_SELECT, mask) for mask in COMPARE_MASKS]
        words = [dict() for _ in range(len(operations) + 2)]
        for n, (operation, mask) in enumerate(operations):
            words[n].update(cmp_en=1, cmp_op=operation, cmp_a="RF0", cmp_b="RF1", rf_read0=0,
                            rf_read1=1, lane_mask=mask)
            words[n + 2].update(push_en=1, push_src="CMP", push_kind=1)
        for fields in words:
            assembler.emit(**fields)
    end = assembler.emit()
    assembler.loop_end(end, LOOP_END, 0)
    assembler.emit()
    return assembler.assemble()


def specials():
    sets = (len(SPECIAL_TRIPLES) + 7) // 8
    groups = [special_rows(tile) for tile in range(TILES)]
    return program_beats(specials_program(sets)) + data_beats(groups)


def conflict_program():
    """Pairs of consecutive words on bank 3, so that tile k+1's first word meets tile k's
    second word on the bank in one cycle. Reads are pushed as they arrive, and the rows
    that the writes left are read back at the end from tile 0 alone and pushed."""
    assembler = Assembler()
    bank = {"fd_en": 1, "fd_home": 0, "fd_bank": 3}
    pairs = [
        (dict(fd_offset=10), dict(fd_offset=11)),
        (dict(fd_offset=12), dict(fd_offset=13, fd_write=1, fd_write_src="IMM", imm=0x4500)),
        (dict(fd_offset=14, fd_write=1, fd_write_src="IMM", imm=0x4600), dict(fd_offset=15)),
        (dict(fd_offset=16, fd_write=1, fd_write_src="IMM", imm=0x4700),
         dict(fd_offset=17, fd_write=1, fd_write_src="IMM", imm=0x4800)),
        (dict(fd_offset=20), dict(fd_offset=20)),
    ]
    start = len(assembler)
    for first, second in pairs:
        assembler.emit(**bank, **first)
        assembler.emit(**bank, **second)
        for _ in range(4):
            assembler.emit()
        assembler.emit(push_en=1, push_src="FEED", push_kind=0)
        assembler.emit(push_en=1, push_src="FEED", push_kind=0)
        for _ in range(2):
            assembler.emit()
    # Read back the written rows one word every eight, so that no two tiles meet
    for offset in (13, 14, 16, 17):
        assembler.emit(**bank, fd_offset=offset)
        for _ in range(5):
            assembler.emit()
        assembler.emit(push_en=1, push_src="FEED", push_kind=1)
        assembler.emit()
    end = assembler.emit()
    assembler.loop_end(end, LOOP_END, 0)
    assembler.emit()
    return assembler.assemble()


def conflict():
    generator = random.Random(14)
    groups = [random_group(generator) for _ in range(TILES)]
    return program_beats(conflict_program()) + data_beats(groups)


def main():
    os.makedirs(CASES, exist_ok=True)

    beats = workload()
    write_case("workload", beats, Engine().run_stream(beats))

    beats = specials()
    write_case("specials", beats, Engine().run_stream(beats))

    beats = configuration()
    write_case("config", beats, Engine().run_stream(beats))

    beats = conflict()
    result = Engine().run_stream(beats)
    if not result.bank_conflict:
        raise RuntimeError("the conflict case sets no conflict")
    write_case("conflict", beats, result)

    cut, fresh = reset_streams()
    first = Engine()
    write_case("reset_a", cut, first.run_stream(cut))
    fresh_result = Engine().run_stream(fresh)
    first.reset()
    if first.run_stream(fresh).rows != fresh_result.rows:
        raise RuntimeError("reset_b depends on what the banks or the store held before")
    write_case("reset_b", fresh, fresh_result)


if __name__ == "__main__":
    sys.exit(main())
