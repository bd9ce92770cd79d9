"""Writes the bench vectors of tests/cases from the engine model, with fixed seeds.

Run from the repository root as python3 model/make_cases.py.
"""

import os
import random
import sys

from engine import HALF_ROWS, LANES, TILES, Beat, Engine, row_to_int, simulate_east
from filter import random_group
from fp16 import CMP_MIN, CMP_PASS, CMP_SELECT, CMP_THRESHOLD, ONE, from_float
from isa import LOOP_END, LOOP_INNER, LOOP_OUTER, Assembler
import cube_program
import program

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

THRESHOLD = 0.2


def packet(words, kind):
    return [Beat(word, last=(index == len(words) - 1), kind=kind) for index, word in enumerate(words)]


def program_beats(words=None):
    """Control-word packet of a program, by default the shipped cube program."""
    return packet(words if words is not None else cube_program.words(), 1)


def config_beats(registers):
    """One configuration packet. registers maps register number to value."""
    merged = dict(cube_program.LOOP_COUNTS)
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
    """Thresholds, loop counts and program changes that reach their passes by the stream
    rules. The fifth pass runs the direct-order program, whose loops and pointer steps differ
    from the cube program's. The sixth runs the cube program with LOOP3 = 1, so the outer and
    third loops run once, only the first cube is filtered, and no row gets the last flag."""
    generator = random.Random(seed)
    groups = [random_group(generator) for _ in range(TILES * 6)]
    passes = [data_beats(groups[TILES * n:TILES * (n + 1)]) for n in range(6)]
    changed = changed_program()

    # A data packet must end on the beat before each packet of another kind, or that packet's
    # beats would count as data.
    for beat in (passes[1][299], passes[1][-1], passes[2][-1], passes[3][-1], passes[4][-1]):
        beat.last = True

    beats = program_beats() + config_beats({0: from_float(0.1)})
    beats += passes[0]
    beats += passes[1][:300] + threshold_beats(0.3) + passes[1][300:]
    beats += program_beats(changed)
    beats += passes[2]
    beats += threshold_beats(0.05)
    beats += passes[3]
    beats += program_beats(program.words())
    beats += packet([(value << 16) | number for number, value in sorted(program.LOOP_COUNTS.items())], 2)
    beats += passes[4]
    beats += program_beats()
    beats += config_beats({7: 1})
    beats += passes[5]
    return beats


def changed_program():
    """The filter with one word changed: the first 1/2 of the row inverse becomes 3/8."""
    words = cube_program.words()
    half = from_float(0.5)
    start = cube_program.kernel_start("inverse_pair")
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
    # operands with exponent 30 and finite results
    (0x7800, 0x3800, 0x0000), (0x7800, 0xB800, 0x7800), (0xF800, 0x2C00, 0x4400),
    (0x3800, 0x7800, 0x3C00),
    # operands with exponents 29, 27 and 23, each one bit away from 31, and finite results
    (0x7401, 0x3800, 0x0000), (0xED55, 0x3800, 0x4400), (0x5EAA, 0xB800, 0x0000),
    (0x3800, 0x77FF, 0x0000), (0xB800, 0x6FFF, 0x3C00), (0x3800, 0xDC01, 0x0000),
    # ties that only the addend's discarded bits break, with the only discarded one in each
    # bit of the addend's significand, from bit 0 to bit 10
    (0x3EB5, 0x410B, 0x10E5), (0x4882, 0x4039, 0x1C3A), (0x44FF, 0x4C86, 0x2034),
    (0x460B, 0x4940, 0x1808), (0x54B3, 0x4E95, 0xA9F0), (0x444C, 0x54EC, 0x9C20),
    (0x54C2, 0x54C6, 0xAA40), (0x40AF, 0x54C4, 0x1080), (0x45EA, 0x585D, 0x9500),
    (0x584D, 0x457B, 0x1200), (0x5401, 0x4200, 0x8400), (0x5403, 0x4200, 0x0400),
    # min of mixed signs
    (0x3C00, 0xC000, 0x3C00), (0xBC00, 0x4000, 0x0000), (0x0000, 0x8000, 0x0000),
]

COMPARE_MASKS = (0x00, 0xFF, 0xA5)

SETS = (len(SPECIAL_TRIPLES) + 7) // 8

# Flags (negate product, negate addend, b = 1, c = -0) and compare operations that run with
# the operands in every lane
LANE_FLAGS = ((0, 0, 0, 0), (1, 0, 0, 0), (0, 1, 0, 0), (0, 0, 1, 0), (0, 0, 0, 1))
LANE_COMPARES = (CMP_MIN, CMP_THRESHOLD)

# Exchange after each block. Two runs of the four blocks see the operands moved by lane
# offsets 0, 1, 3, 2, 6, 7, 5 and 4, and leave them where they started.
LANE_EXCHANGES = (1, 2, 1, 3)
LANE_BLOCK_WORDS = len(LANE_FLAGS) + 3

# Configuration of the specials case, in stream order. The loop counts differ from each
# other, and their upper bytes are ignored. The writes to numbers 3, 0x80 and 0x84 come
# last and change nothing; their low bytes differ from every loop count.
SET_LOOP_REGISTER = 5
LANE_LOOP_REGISTER = 6
SPECIAL_REGISTERS = (
    (0, 0x3266), (1, 0xA5C3), (2, 0x5A3C),
    (4, 200), (SET_LOOP_REGISTER, SETS), (LANE_LOOP_REGISTER, 0xA502), (7, 0x330D),
    (3, 0x4411), (0x80, 0x1111), (0x84, 0x6605),
)

# Loop kind of the loop that steps pointer n, with count register LOOPn
COUNT_LOOPS = (LOOP_OUTER, LOOP_INNER, LOOP_INNER, LOOP_OUTER)

# Rows read through the pointers lie this far past them
INDEX_OFFSET = 40


def special_rows(tile):
    """Rows of operands a, b and c, eight triples a row set, rotated by tile. The rows after
    them hold their row and tile number, for the reads through the pointers."""
    triples = SPECIAL_TRIPLES[tile % len(SPECIAL_TRIPLES):] + SPECIAL_TRIPLES[:tile % len(SPECIAL_TRIPLES)]
    while len(triples) % 8:
        triples.append((0x3C00, 0x3C00, 0x3C00))
    rows = []
    for start in range(0, len(triples), 8):
        chunk = triples[start:start + 8]
        rows += [tuple(t[0] for t in chunk), tuple(t[1] for t in chunk), tuple(t[2] for t in chunk)]
    for row in range(len(rows), 128):
        rows.append(tuple((row << 7) | (tile << 3) | lane for lane in range(8)))
    if len(set(rows)) != len(rows):
        raise RuntimeError(f"tile {tile}: two rows of the specials group are equal")
    return rows


def special_config():
    counts = [value & 0xFF for number, value in SPECIAL_REGISTERS if 4 <= number <= 7]
    if len(set(counts)) != 4 or SPECIAL_REGISTERS[-1][1] & 0xFF in counts:
        raise RuntimeError("the loop counts of the specials case are not distinct")
    return packet([(value << 16) | number for number, value in SPECIAL_REGISTERS], 2)


def specials_program():
    """Pushes the three thresholds and a literal, runs one loop per count register and reads
    the rows that the stepped pointers select. Then, for each row set, reads operands a, b
    and c into registers 0 to 2, runs every FMA flag combination and every compare operation
    on them, and runs a few of each again with the operands moved through all eight lanes."""
    assembler = Assembler()

    # Immediates
    for select in (1, 2, 3):
        assembler.emit(push_en=1, push_src="IMM", imm_sel=select, push_kind=1)
    assembler.emit(push_en=1, push_src="IMM", imm=0x1357, push_kind=1)

    # Loop counts, each kept in its own pointer
    for pointer, kind in enumerate(COUNT_LOOPS):
        start = assembler.emit(step_sel=pointer, step=1)
        assembler.loop_end(start, kind, start, count_sel=pointer)
        assembler.emit()
    for pointer in range(4):
        assembler.emit(fd_en=1, fd_home=1, ptr_sel=pointer, fd_offset=INDEX_OFFSET)
    for _ in range(2):
        assembler.emit()
    for pointer in range(4):
        last = assembler.emit(push_en=1, push_src="FEED", push_kind=1)
    assembler.set(last, clear=0xF)

    # Operands of one row set
    sweep = len(assembler)
    for operand in range(3):
        assembler.emit(fd_en=1, fd_home=1, fd_offset=operand)
    for _ in range(3):
        assembler.emit()
    for operand in range(3):
        assembler.emit(rf_write_en=1, rf_write_addr=operand, rf_write_src="FEED")

    # Every FMA flag combination
    combos = [(n & 1, (n >> 1) & 1, (n >> 2) & 1, (n >> 3) & 1) for n in range(16)]
    start = len(assembler)
    for _ in range(16 + 5):
        assembler.emit()
    for n, flags in enumerate(combos):
        assembler.set(start + n, **fma_fields(flags))
        assembler.set(start + n + 5, push_en=1, push_src="FMA", push_kind=0)

    # Every compare operation
    operations = [(op, 0) for op in range(8) if op != CMP_SELECT]
    operations += [(CMP_SELECT, mask) for mask in COMPARE_MASKS]
    start = len(assembler)
    for _ in range(len(operations) + 2):
        assembler.emit()
    for n, (operation, mask) in enumerate(operations):
        assembler.set(start + n, **compare_fields(operation, mask))
        assembler.set(start + n + 2, push_en=1, push_src="CMP", push_kind=1)

    # The operands in every lane. Each block issues, pushes its results and exchanges the
    # lanes of registers 0 to 2 after their last read.
    inner = len(assembler)
    blocks = len(LANE_EXCHANGES)
    for _ in range(LANE_BLOCK_WORDS * (blocks - 1) + len(LANE_FLAGS) + 5):
        assembler.emit()
    for block, exchange in enumerate(LANE_EXCHANGES):
        base = inner + LANE_BLOCK_WORDS * block
        for n, flags in enumerate(LANE_FLAGS):
            assembler.set(base + n, **fma_fields(flags))
            assembler.set(base + n + 5, push_en=1, push_src="FMA", push_kind=0)
        for n, operation in enumerate(LANE_COMPARES):
            assembler.set(base + n, **compare_fields(operation, 0))
            assembler.set(base + n + 2, push_en=1, push_src="CMP", push_kind=1)
        for register in range(3):
            assembler.set(base + len(LANE_FLAGS) + register, rf_write_en=1,
                          rf_write_addr=register, rf_write_src="RF0X", rf_read0=register,
                          exchange=exchange)
    assembler.loop_end(len(assembler) - 2, LOOP_INNER, inner, count_sel=LANE_LOOP_REGISTER - 4)

    # Next row set
    step = assembler.emit(step_sel=0, step=3)
    assembler.loop_end(step, LOOP_OUTER, sweep, count_sel=SET_LOOP_REGISTER - 4)
    assembler.emit()

    end = assembler.emit()
    assembler.loop_end(end, LOOP_END, 0)
    assembler.emit()
    return assembler.assemble()


def fma_fields(flags):
    negate_product, negate_addend, b_one, c_zero = flags
    return dict(fma_en=1, fma_a="RF0", fma_b="RF1", fma_c="RF2", rf_read0=0, rf_read1=1,
                rf_read2=2, fma_neg_prod=negate_product, fma_neg_c=negate_addend,
                fma_b_one=b_one, fma_c_zero=c_zero)


def compare_fields(operation, mask):
    return dict(cmp_en=1, cmp_op=operation, cmp_a="RF0", cmp_b="RF1", rf_read0=0, rf_read1=1,
                lane_mask=mask)


def specials():
    groups = [special_rows(tile) for tile in range(TILES)]
    return program_beats(specials_program()) + special_config() + data_beats(groups)


# Accesses of each bank in one round of the conflict case: a read of a row, a write of a
# row with a register, or a read of the tile's own bank
CONFLICT_ROUNDS = (
    (("read", 10), ("read", 11)),
    (("write", 20, 3), ("read", 21)),
    (("read", 30), ("write", 31, 4)),
    (("write", 40, 3), ("write", 41, 4)),
    (("read", 50), ("read", 51), ("read", 52)),
    (("home", 60), ("read", 61)),
)

# Rows of the tile's own group that registers 3 and 4 take, and the rows read back at the end
OWN_ROWS = (0, 1)
WRITTEN_ROWS = (20, 31, 40, 41)


def conflict_program():
    """Rounds of consecutive words on one bank, bank after bank. Tile k+1 executes a word in
    the cycle in which tile k executes the next one, so two or three feeders meet on each
    bank in every round, and in the last round tile k's read of its own bank meets the
    reads of bank k by other tiles. Writes carry rows of the writer's own group, and reads
    are pushed as they arrive. At the end the written rows are read back and pushed. The
    read-back starts nine words after the last round and takes the banks in turn, so that
    no two tiles meet in it."""
    assembler = Assembler()

    # Registers 3 and 4 from the tile's own group
    for row in OWN_ROWS:
        assembler.emit(fd_en=1, fd_home=1, fd_offset=row)
    for _ in range(4):
        assembler.emit()
    for register in (3, 4):
        assembler.emit(rf_write_en=1, rf_write_addr=register, rf_write_src="FEED")

    # Rounds, with each read pushed six words later
    accesses = []
    for round_accesses in CONFLICT_ROUNDS:
        for bank in range(TILES):
            accesses += [(bank,) + access for access in round_accesses]
    start = len(assembler)
    for _ in range(len(accesses) + 8):
        assembler.emit()
    for n, access in enumerate(accesses):
        bank, kind, row = access[:3]
        fields = dict(fd_en=1, fd_offset=row)
        if kind == "home":
            fields.update(fd_home=1)
        else:
            fields.update(fd_bank=bank)
        if kind == "write":
            fields.update(fd_write=1, fd_write_src="RF0", rf_read0=access[3])
        else:
            assembler.set(start + n + 6, push_en=1, push_src="FEED", push_kind=0)
        assembler.set(start + n, **fields)

    # Written rows, read back one bank a word
    start = len(assembler)
    reads = [(bank, row) for row in WRITTEN_ROWS for bank in range(TILES)]
    for _ in range(len(reads) + 6):
        assembler.emit()
    for n, (bank, row) in enumerate(reads):
        assembler.set(start + n, fd_en=1, fd_bank=bank, fd_offset=row)
        assembler.set(start + n + 6, push_en=1, push_src="FEED", push_kind=1,
                      push_last=int(n == len(reads) - 1))

    end = assembler.emit()
    assembler.loop_end(end, LOOP_END, 0)
    assembler.emit()
    return assembler.assemble()


def conflict():
    generator = random.Random(14)
    groups = [random_group(generator) for _ in range(TILES)]
    return program_beats(conflict_program()) + data_beats(groups)


# Operand routes

# Every consumer of a word takes every source, in two sets whose rows and immediates are the
# bit complements of each other, so that each bit of each route is seen as 0 and as 1. Every
# value is a normal number, which the FMA passes exactly with b = +1.0 and c = -0, or as the
# addend of a zero product.
ROUTE_SOURCES = ("RF0", "RF1", "RF2", "RF0X", "FMA", "CMP", "FEED", "IMM")
ROUTE_CONSUMERS = 8
ROUTE_SETS = 2
ROUTE_SET_ROWS = 8
ROUTE_LOADS = 5
ROUTE_WRITTEN_ROWS = 64
ROUTE_SCRATCH = 4
ROUTE_ZERO = 6
ROUTE_ONE = 7
ROUTE_COUNT = ROUTE_CONSUMERS * len(ROUTE_SOURCES)


def normal_value(generator):
    return (generator.getrandbits(1) << 15) | (generator.randint(1, 30) << 10) | generator.getrandbits(10)


def complement(row):
    return tuple(value ^ 0xFFFF for value in row)


def route_rows(generator):
    """A group of normal numbers, with rows 8 to 12 the complements of rows 0 to 4."""
    rows = [tuple(normal_value(generator) for _ in range(LANES)) for _ in range(HALF_ROWS)]
    for row in range(ROUTE_LOADS):
        rows[ROUTE_SET_ROWS + row] = complement(rows[row])
    return rows


def route_fields(source, number, flip, immediates):
    """Read fields that put a data register on the source, and the source code of a free
    read port for a constant register. number counts the routes of a set."""
    fields = {}
    if source == "RF0":
        fields.update(rf_read0=0)
    elif source == "RF1":
        fields.update(rf_read1=1)
    elif source == "RF2":
        fields.update(rf_read2=2)
    elif source == "RF0X":
        fields.update(rf_read0=3, exchange=number % 3 + 1)
    elif source == "IMM":
        fields.update(imm=immediates[number] ^ flip)
    free = "RF1" if source in ("RF0", "RF0X") else "RF0"
    return fields, free


def constant_read(free, register):
    return {"rf_read1" if free == "RF1" else "rf_read0": register}


def routes_program(immediates):
    """Per set, loads registers 0 to 3 and the feeder input register from the set's rows,
    fills the FMA and compare result registers, and then routes every source to the push,
    the register write, the three FMA operands, the two compare operands and the feeder
    write. Each result is pushed. immediates holds a literal for each route of a set."""
    assembler = Assembler()

    for route_set in range(ROUTE_SETS):
        base = ROUTE_SET_ROWS * route_set
        flip = 0xFFFF if route_set else 0
        numbers = iter(range(len(immediates)))

        def source_fields(source):
            return route_fields(source, next(numbers), flip, immediates)

        # Registers and the feeder input register
        for row in range(ROUTE_LOADS):
            assembler.emit(fd_en=1, fd_home=1, fd_offset=base + row)
        assembler.emit(rf_write_en=1, rf_write_addr=ROUTE_ONE, rf_write_src="IMM", imm=ONE)
        for register in range(ROUTE_LOADS - 1):
            assembler.emit(rf_write_en=1, rf_write_addr=register, rf_write_src="FEED")
        assembler.emit(rf_write_en=1, rf_write_addr=ROUTE_ZERO, rf_write_src="IMM", imm=0)

        # FMA and compare results from register 3
        assembler.emit(fma_en=1, fma_a="RF0", fma_b_one=1, fma_c_zero=1, rf_read0=3,
                       cmp_en=1, cmp_op=CMP_PASS, cmp_a="RF0X", exchange=3)
        for _ in range(4):
            assembler.emit()

        # Push
        for source in ROUTE_SOURCES:
            fields, _ = source_fields(source)
            assembler.emit(push_en=1, push_src=source, **fields)

        # Register write, pushed by the next word
        for source in ROUTE_SOURCES:
            fields, _ = source_fields(source)
            assembler.emit(rf_write_en=1, rf_write_addr=ROUTE_SCRATCH, rf_write_src=source, **fields)
            assembler.emit(push_en=1, push_src="RF0", rf_read0=ROUTE_SCRATCH)

        # FMA operands a, b and c, each result pushed five words later
        word = len(assembler)
        for _ in range(3 * len(ROUTE_SOURCES) + 5):
            assembler.emit()
        for operand in ("a", "b", "c"):
            for source in ROUTE_SOURCES:
                fields, free = source_fields(source)
                fields.update(fma_en=1)
                fields["fma_" + operand] = source
                if operand == "a":
                    fields.update(fma_b_one=1, fma_c_zero=1)
                elif operand == "b":
                    fields.update(fma_a=free, fma_c_zero=1, **constant_read(free, ROUTE_ONE))
                else:
                    fields.update(fma_a=free, fma_b_one=1, **constant_read(free, ROUTE_ZERO))
                assembler.set(word, **fields)
                assembler.set(word + 5, push_en=1, push_src="FMA")
                word += 1

        # Compare operands a (pass) and b (select in every lane), pushed two words later
        word = len(assembler)
        for _ in range(2 * len(ROUTE_SOURCES) + 2):
            assembler.emit()
        for operand in ("a", "b"):
            for source in ROUTE_SOURCES:
                fields, free = source_fields(source)
                fields.update(cmp_en=1)
                if operand == "a":
                    fields.update(cmp_op=CMP_PASS, cmp_a=source)
                else:
                    fields.update(cmp_op=CMP_SELECT, lane_mask=0xFF, cmp_a=free, cmp_b=source,
                                  **constant_read(free, ROUTE_ONE))
                assembler.set(word, **fields)
                assembler.set(word + 2, push_en=1, push_src="CMP", push_kind=1)
                word += 1

        # Feeder write into the tile's own bank, read back and pushed six words later
        written = ROUTE_WRITTEN_ROWS + base
        for offset, source in enumerate(ROUTE_SOURCES):
            fields, _ = source_fields(source)
            assembler.emit(fd_en=1, fd_write=1, fd_home=1, fd_offset=written + offset,
                           fd_write_src=source, **fields)
        word = len(assembler)
        for _ in range(len(ROUTE_SOURCES) + 6):
            assembler.emit()
        for offset in range(len(ROUTE_SOURCES)):
            assembler.set(word + offset, fd_en=1, fd_home=1, fd_offset=written + offset)
            assembler.set(word + offset + 6, push_en=1, push_src="FEED")

    assembler.set(len(assembler) - 1, push_last=1)
    end = assembler.emit()
    assembler.loop_end(end, LOOP_END, 0)
    assembler.emit()
    return assembler.assemble()


# Previous results and the exchange on FMA operand a. The seven consumers with a prev bit
# take FMA1, CMP1 and FEED1, and FMA operand a takes every source with fma_a_exchange set.
# RF0X is exchanged twice there, so it arrives unexchanged.
HISTORY_SOURCES = ("FMA1", "CMP1", "FEED1")
ALL_SOURCES = ROUTE_SOURCES + HISTORY_SOURCES
HISTORY_ROUTE_COUNT = 7 * len(HISTORY_SOURCES) + len(ALL_SOURCES)


def history_routes_program(immediates):
    """Per set, loads registers 0 to 3 from the set's rows (register 3 through FEED1), gives
    FMA1, FMA, CMP1 and CMP values that differ from each other and from the registers, and
    then routes the previous results to every consumer but the push and every source to FMA
    operand a with lanes exchanged. Each result is pushed."""
    assembler = Assembler()

    for route_set in range(ROUTE_SETS):
        base = ROUTE_SET_ROWS * route_set
        flip = 0xFFFF if route_set else 0
        numbers = iter(range(len(immediates)))

        def source_fields(source):
            return route_fields(source, next(numbers), flip, immediates)

        # Registers, FEED1 and FEED
        for row in range(ROUTE_LOADS):
            assembler.emit(fd_en=1, fd_home=1, fd_offset=base + row)
        assembler.emit(rf_write_en=1, rf_write_addr=ROUTE_ONE, rf_write_src="IMM", imm=ONE)
        for register in range(3):
            assembler.emit(rf_write_en=1, rf_write_addr=register, rf_write_src="FEED")
        assembler.emit(rf_write_en=1, rf_write_addr=ROUTE_ZERO, rf_write_src="IMM", imm=0)
        assembler.emit(rf_write_en=1, rf_write_addr=3, rf_write_src="FEED1")

        # FMA1 and FMA from registers 1 and 2 negated, CMP1 a lane mix of registers 0 and 2,
        # CMP register 3 exchanged
        assembler.emit(fma_en=1, fma_a="RF0", fma_b_one=1, fma_c_zero=1, fma_neg_prod=1,
                       rf_read0=1, rf_read1=0, rf_read2=2, cmp_en=1, cmp_op=CMP_SELECT,
                       cmp_a="RF1", cmp_b="RF2", lane_mask=0x5A)
        assembler.emit(fma_en=1, fma_a="RF0", fma_b_one=1, fma_c_zero=1, fma_neg_prod=1,
                       rf_read0=2)
        assembler.emit(cmp_en=1, cmp_op=CMP_PASS, cmp_a="RF0X", rf_read0=3, exchange=3)
        for _ in range(3):
            assembler.emit()

        # Register write, pushed by the next word
        for source in HISTORY_SOURCES:
            fields, _ = source_fields(source)
            assembler.emit(rf_write_en=1, rf_write_addr=ROUTE_SCRATCH, rf_write_src=source, **fields)
            assembler.emit(push_en=1, push_src="RF0", rf_read0=ROUTE_SCRATCH)

        # FMA operands a, b and c, then operand a exchanged, each result pushed five words later
        routes = [(operand, source, False) for operand in ("a", "b", "c")
                  for source in HISTORY_SOURCES]
        routes += [("a", source, True) for source in ALL_SOURCES]
        word = len(assembler)
        for _ in range(len(routes) + 5):
            assembler.emit()
        for operand, source, exchange in routes:
            fields, free = source_fields(source)
            fields.update(fma_en=1)
            fields["fma_" + operand] = source
            if exchange:
                distance = fields.setdefault("exchange", word % 3 + 1)
                fields.update(fma_a_exchange=1, exchange=distance)
            if operand == "a":
                fields.update(fma_b_one=1, fma_c_zero=1)
            elif operand == "b":
                fields.update(fma_a=free, fma_c_zero=1, **constant_read(free, ROUTE_ONE))
            else:
                fields.update(fma_a=free, fma_b_one=1, **constant_read(free, ROUTE_ZERO))
            assembler.set(word, **fields)
            assembler.set(word + 5, push_en=1, push_src="FMA")
            word += 1

        # Compare operands a (pass) and b (select in every lane), pushed two words later
        word = len(assembler)
        for _ in range(2 * len(HISTORY_SOURCES) + 2):
            assembler.emit()
        for operand in ("a", "b"):
            for source in HISTORY_SOURCES:
                fields, free = source_fields(source)
                fields.update(cmp_en=1)
                if operand == "a":
                    fields.update(cmp_op=CMP_PASS, cmp_a=source)
                else:
                    fields.update(cmp_op=CMP_SELECT, lane_mask=0xFF, cmp_a=free, cmp_b=source,
                                  **constant_read(free, ROUTE_ONE))
                assembler.set(word, **fields)
                assembler.set(word + 2, push_en=1, push_src="CMP", push_kind=1)
                word += 1

        # Feeder write into the tile's own bank, read back and pushed six words later
        written = ROUTE_WRITTEN_ROWS + base
        for offset, source in enumerate(HISTORY_SOURCES):
            fields, _ = source_fields(source)
            assembler.emit(fd_en=1, fd_write=1, fd_home=1, fd_offset=written + offset,
                           fd_write_src=source, **fields)
        word = len(assembler)
        for _ in range(len(HISTORY_SOURCES) + 6):
            assembler.emit()
        for offset in range(len(HISTORY_SOURCES)):
            assembler.set(word + offset, fd_en=1, fd_home=1, fd_offset=written + offset)
            assembler.set(word + offset + 6, push_en=1, push_src="FEED")

    assembler.set(len(assembler) - 1, push_last=1)
    end = assembler.emit()
    assembler.loop_end(end, LOOP_END, 0)
    assembler.emit()
    return assembler.assemble()


def routes(seed=15):
    """Two passes: every source to every consumer, then the previous results and the
    exchange on FMA operand a."""
    generator = random.Random(seed)
    groups = [route_rows(generator) for _ in range(TILES)]
    immediates = [normal_value(generator) for _ in range(ROUTE_COUNT)]
    beats = program_beats(routes_program(immediates)) + data_beats(groups)
    beats[-1].last = True
    groups = [route_rows(generator) for _ in range(TILES)]
    immediates = [normal_value(generator) for _ in range(HISTORY_ROUTE_COUNT)]
    beats += program_beats(history_routes_program(immediates)) + data_beats(groups)
    return beats


# Short reset in a running pass

SHORT_RESET_LOOP_REGISTER = 4
SHORT_RESET_LOOPS = 200
SHORT_RESET_BODY = 16


def short_reset_a_program(immediates):
    """An FMA and a compare that leave +0 in every lane, then a long loop whose words issue
    neither, but whose FMA and compare fields pass a non-zero immediate. Each body pushes its
    first immediate. A reset that cuts the loop leaves such a word in the lanes' input
    registers."""
    assembler = Assembler()
    passing = dict(fma_a="IMM", fma_b_one=1, fma_c_zero=1, cmp_op=CMP_PASS, cmp_a="IMM")

    assembler.emit(fma_en=1, cmp_en=1, imm=0, **passing)
    start = len(assembler)
    for value in immediates[:SHORT_RESET_BODY]:
        assembler.emit(imm=value, **passing)
    assembler.set(start, push_en=1, push_src="IMM", push_kind=1)
    assembler.loop_end(len(assembler) - 2, LOOP_INNER, start, count_sel=0)

    end = assembler.emit(imm=immediates[-1], **passing)
    assembler.loop_end(end, LOOP_END, 0)
    assembler.emit(imm=immediates[-1], **passing)
    return assembler.assemble()


def short_reset_b_program(value):
    """Pushes the compare and FMA results before this pass issues either, then one of each."""
    assembler = Assembler()
    assembler.emit(push_en=1, push_src="CMP", push_kind=1)
    assembler.emit(push_en=1, push_src="FMA", push_kind=1)
    assembler.emit(fma_en=1, fma_a="IMM", fma_b_one=1, fma_c_zero=1, cmp_en=1, cmp_op=CMP_PASS,
                   cmp_a="IMM", imm=value)
    for _ in range(5):
        assembler.emit()
    assembler.set(4, push_en=1, push_src="CMP")
    assembler.set(7, push_en=1, push_src="FMA", push_last=1)
    end = assembler.emit()
    assembler.loop_end(end, LOOP_END, 0)
    assembler.emit()
    return assembler.assemble()


def short_reset_streams(seed=16):
    generator = random.Random(seed)
    immediates = [normal_value(generator) for _ in range(SHORT_RESET_BODY + 1)]
    cut = program_beats(short_reset_a_program(immediates))
    cut += packet([(SHORT_RESET_LOOPS << 16) | SHORT_RESET_LOOP_REGISTER], 2)
    cut += data_beats([random_group(generator) for _ in range(TILES)])
    fresh = program_beats(short_reset_b_program(normal_value(generator)))
    fresh += data_beats([random_group(generator) for _ in range(TILES)])
    return cut, fresh


# Feeder reads cut by a reset

FEEDER_RESET_READS = 200
FEEDER_RESET_MARK = 0x5A01
FEEDER_RESET_BANK_READS = 16


def feeder_reset_a_program():
    """A read of the tile's own bank in every word, rows 0, 1, 2 and on, with a marker pushed
    by the first word and a second row pushed after the last read."""
    assembler = Assembler()
    for word in range(FEEDER_RESET_READS):
        assembler.emit(fd_en=1, fd_home=1, fd_offset=word % HALF_ROWS)
    assembler.set(0, push_en=1, push_src="IMM", imm=FEEDER_RESET_MARK, push_kind=1)
    assembler.emit(push_en=1, push_src="IMM", imm=FEEDER_RESET_MARK ^ 0xFFFF, push_kind=1,
                   push_last=1)
    end = assembler.emit()
    assembler.loop_end(end, LOOP_END, 0)
    assembler.emit()
    return assembler.assemble()


def feeder_reset_b_program():
    """Reads of every bank, one word a bank in turn so that no two tiles meet, then reads of
    the tile's own bank. Each read is pushed six words later."""
    assembler = Assembler()
    reads = [dict(fd_bank=n % TILES, fd_offset=(9 * n + 5) % HALF_ROWS, kind=0)
             for n in range(FEEDER_RESET_BANK_READS)]
    reads += [dict(fd_home=1, fd_offset=(7 * n + 100) % HALF_ROWS, kind=1) for n in range(TILES)]
    for _ in range(len(reads) + 6):
        assembler.emit()
    for n, read in enumerate(reads):
        kind = read.pop("kind")
        assembler.set(n, fd_en=1, **read)
        assembler.set(n + 6, push_en=1, push_src="FEED", push_kind=kind,
                      push_last=int(n == len(reads) - 1))
    end = assembler.emit()
    assembler.loop_end(end, LOOP_END, 0)
    assembler.emit()
    return assembler.assemble()


def feeder_reset_streams(seed=17):
    """The bench sends feeder_reset_a right after feeder_reset_b, so each data packet ends
    with s_axis_tlast."""
    generator = random.Random(seed)
    cut = program_beats(feeder_reset_a_program())
    cut += data_beats([random_group(generator) for _ in range(TILES)])
    cut[-1].last = True
    fresh = program_beats(feeder_reset_b_program())
    fresh += data_beats([random_group(generator) for _ in range(TILES)])
    fresh[-1].last = True
    return cut, fresh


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

    beats = routes()
    write_case("routes", beats, Engine().run_stream(beats))

    cut, fresh = reset_streams()
    first = Engine()
    write_case("reset_a", cut, first.run_stream(cut))
    fresh_result = Engine().run_stream(fresh)
    first.reset()
    if first.run_stream(fresh).rows != fresh_result.rows:
        raise RuntimeError("reset_b depends on what the banks or the store held before")
    write_case("reset_b", fresh, fresh_result)

    cut, fresh = short_reset_streams()
    first = Engine()
    write_case("short_reset_a", cut, first.run_stream(cut))
    fresh_result = Engine().run_stream(fresh)
    first.reset()
    if first.run_stream(fresh).rows != fresh_result.rows:
        raise RuntimeError("short_reset_b depends on what the cut pass left")
    write_case("short_reset_b", fresh, fresh_result)

    cut, fresh = feeder_reset_streams()
    first = Engine()
    write_case("feeder_reset_a", cut, first.run_stream(cut))
    fresh_result = Engine().run_stream(fresh)
    if fresh_result.bank_conflict:
        raise RuntimeError("two tiles meet on a bank in feeder_reset_b")
    first.reset()
    if first.run_stream(fresh).rows != fresh_result.rows:
        raise RuntimeError("feeder_reset_b depends on what the cut pass left")
    write_case("feeder_reset_b", fresh, fresh_result)


if __name__ == "__main__":
    sys.exit(main())
