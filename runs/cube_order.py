"""Throughput study: the filter in cube order on the engine model, with one register write port.

Run from the repository root as python3 runs/cube_order.py. It builds the study program,
checks every pushed row of the workload against the direct statement below, and prints
the loops and the cycles of a pass. The shipped program in model/program.py is unchanged.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import filter as direct
from engine import Engine, TILES, simulate_east
from fp16 import CMP_PASS, CMP_SELECT, CMP_THRESHOLD, compare_row, from_float
from isa import LOOP_END, LOOP_OUTER
from make_cases import data_beats, packet
from program import Emitter, Phase, forward_lanes, imm, inverse_lanes
from schedule import MINUS_ZERO, ONE, Graph, threshold

CUBES = 4
BLOCKS_IN_CUBE = 8
POSITIONS = 4
THRESHOLD = 0.2

# Interval, seed, slack and hold of each loop, from searches over seeds
SETTINGS = {
    "distances": (19, None, 2, 2),
    "first": (20, 1, 2, 2),
    "across_forward": (20, 2, 6, 2),
    "across_inverse": (21, None, 2, 2),
    "inverse_forward": (32, 50, 4, 4),
}

# LOOP0 blocks of a cube, LOOP1 positions, LOOP2 distances, LOOP3 cubes
LOOP_COUNTS = {4: BLOCKS_IN_CUBE, 5: POSITIONS, 6: 15, 7: CUBES}

WORKING = (0, 1, 2, 3, 4, 5)
SIGN_REGISTERS = {"sign1": 6, "sign2": 7}


# Loop bodies

def distances():
    graph = Graph("distances")
    totals = [MINUS_ZERO, MINUS_ZERO]
    for r in range(8):
        x = graph.read(f"x{r}", "block", r)
        y = graph.read(f"y{r}", "reference", r)
        difference = graph.fma(f"difference{r}", x, ONE, y, negate_addend=True)
        totals[r % 2] = graph.fma(f"total{r}", difference, difference, totals[r % 2])
    graph.push("distance_row", graph.fma("distance", totals[0], ONE, totals[1]), kind=1)
    return graph


def add_forward(graph, prefix, offset):
    """Rows and lanes of the four front rows of a block. The coefficients go to the back
    rows, and the back rows move to the front, so the next cube of this half finds its
    pixels where this one found its own."""
    front = [graph.read(f"{prefix}x{r}", "block", offset + r) for r in range(4)]
    back = [graph.read(f"{prefix}y{r}", "block", offset + 4 + r) for r in range(4)]
    s1 = [graph.fma(f"{prefix}s1_{k}", front[2 * k], ONE, front[2 * k + 1]) for k in range(2)]
    t1 = [graph.fma(f"{prefix}t1_{k}", front[2 * k], ONE, front[2 * k + 1], negate_product=True)
          for k in range(2)]
    s2 = graph.fma(f"{prefix}s2", s1[0], ONE, s1[1])
    t2 = graph.fma(f"{prefix}t2", s1[0], ONE, s1[1], negate_product=True)
    for p, value in enumerate(forward_lanes(graph, f"{prefix}lanes", [s2, t2, t1[0], t1[1]])):
        graph.write(f"{prefix}coefficient{p}", "block", offset + 4 + p, value, after=[back[p]])
    for r in range(4):
        graph.write(f"{prefix}moved{r}", "block", offset + r, back[r], after=[front[r]])


def add_inverse(graph, prefix, offset):
    rows = [graph.read(f"{prefix}c{p}", "block", offset + p) for p in range(4)]
    s2, t2, t1_0, t1_1 = inverse_lanes(graph, f"{prefix}lanes", rows)
    s1 = [graph.fma(f"{prefix}s1_0", s2, ONE, t2, negate_addend=True),
          graph.fma(f"{prefix}s1_1", s2, ONE, t2)]
    pixels = []
    for k, t1 in enumerate((t1_0, t1_1)):
        pixels.append(graph.fma(f"{prefix}x{2 * k}", s1[k], imm(0.5), t1, negate_addend=True))
        pixels.append(graph.fma(f"{prefix}x{2 * k + 1}", s1[k], imm(0.5), t1))
    for r in range(4):
        graph.push(f"{prefix}push{r}", pixels[r], kind=0,
                   after=[f"{prefix}push{r - 1}"] if r else [])


def first_forward():
    graph = Graph("first")
    add_forward(graph, "", 0)
    return graph


def inverse_forward():
    """Inverse of one block of this cube, and the forward of the same block of the next
    cube, which lies 64 rows on."""
    graph = Graph("inverse_forward")
    add_inverse(graph, "i", 4)
    add_forward(graph, "f", 64)
    return graph


def across_forward():
    graph = Graph("across_forward")
    z = [graph.read(f"z{j}", "position", 8 * j) for j in range(8)]
    sums = {}
    for level, count in ((1, 4), (2, 2), (3, 1)):
        for j in range(count):
            low, high = ((z[2 * j], z[2 * j + 1]) if level == 1
                         else (sums[(level - 1, 2 * j)], sums[(level - 1, 2 * j + 1)]))
            sums[(level, j)] = graph.fma(f"s{level}_{j}", low, ONE, high)
            difference = graph.fma(f"d{level}_{j}", low, ONE, high, negate_product=True)
            kept = graph.cmp(f"keep{level}_{j}", CMP_THRESHOLD, difference, threshold(0))
            block = 2 ** level * j + 2 ** (level - 1)
            graph.write(f"write{level}_{j}", "position", 8 * block, kept, after=[z[block]])
    root = graph.cmp("keep_root", CMP_THRESHOLD, sums[(3, 0)], threshold(0))
    graph.write("write_root", "position", 0, root, after=[z[0]])
    return graph


def across_inverse():
    graph = Graph("across_inverse")
    reads = {0: graph.read("root", "position", 0)}
    rebuilt = {(3, 0): graph.fma("scaled_root", reads[0], imm(2.0 ** -5), MINUS_ZERO)}
    outputs = {}
    for level, scale in ((3, 2.0 ** -5), (2, 2.0 ** -4), (1, 2.0 ** -3)):
        for j in range(2 ** (3 - level)):
            block = 2 ** level * j + 2 ** (level - 1)
            kept = graph.read(f"d{level}_{j}", "position", 8 * block)
            reads[block] = kept
            upper = rebuilt[(level, j)]
            low = graph.fma(f"r{level}_{2 * j}", kept, imm(scale), upper, negate_product=True)
            high = graph.fma(f"r{level}_{2 * j + 1}", kept, imm(scale), upper)
            if level > 1:
                rebuilt[(level - 1, 2 * j)] = low
                rebuilt[(level - 1, 2 * j + 1)] = high
            else:
                outputs[2 * j] = low
                outputs[2 * j + 1] = high
    for j in range(8):
        graph.write(f"write{j}", "position", 8 * j, outputs[j], after=[reads[j]])
    return graph


# Program

def build():
    def phase(name, graph, registers, constants, pointers, iterations, count):
        return Phase(graph, SETTINGS[name], registers, constants, pointers, iterations, count)

    phases = {
        "distances": phase("distances", distances(), WORKING, {},
                           {"block": (0, 8, 8), "reference": (1, 0, 0)}, 15, 2),
        "first": phase("first", first_forward(), WORKING, SIGN_REGISTERS,
                       {"block": (2, 0, 8)}, BLOCKS_IN_CUBE, 0),
        "across_forward": phase("across_forward", across_forward(), WORKING, {},
                                {"position": (1, 4, 1)}, POSITIONS, 1),
        "across_inverse": phase("across_inverse", across_inverse(), WORKING, {},
                                {"position": (3, 4, 1)}, POSITIONS, 1),
        "inverse_forward": phase("inverse_forward", inverse_forward(), WORKING, SIGN_REGISTERS,
                                 {"block": (0, 0, 8)}, BLOCKS_IN_CUBE, 0),
    }
    emitter = Emitter()
    assembler = emitter.assembler

    # Lane sign rows in registers 6 and 7
    assembler.emit(cmp_en=1, cmp_op=CMP_PASS, cmp_a="IMM", cmp_b="IMM", imm=from_float(1.0))
    assembler.emit()
    for mask in (0x55, 0x33):
        assembler.emit(cmp_en=1, cmp_op=CMP_SELECT, cmp_a="IMM", cmp_b="CMP",
                       imm=from_float(-1.0), lane_mask=mask)
    for register in (6, 7):
        assembler.emit(rf_write_en=1, rf_write_addr=register, rf_write_src="CMP")

    emitter.phase(phases["distances"], "distances")
    emitter.phase(phases["first"], "first")

    # One cube a pass round the outer loop. The across pointers step 4 in their loops and
    # 60 here, so every pointer of the body moves 64 rows a cube.
    assembler.label("cube")
    emitter.phase(phases["across_forward"], "across_forward")
    emitter.phase(phases["across_inverse"], "across_inverse")
    emitter.phase(phases["inverse_forward"], "inverse_forward")
    end = assembler.emit(step_sel=1, step=60)
    assembler.loop_end(end, LOOP_OUTER, "cube", count_sel=3)
    assembler.emit(step_sel=3, step=60)

    last = assembler.emit()
    assembler.loop_end(last, LOOP_END, 0)
    assembler.emit()
    return assembler, phases


# Direct statement in cube order

def across_half(column, threshold_bits):
    """Three Haar levels across eight blocks at one position, threshold and inverse."""
    limit = (threshold_bits,) * 8

    def keep(row):
        return compare_row(CMP_THRESHOLD, row, limit)

    s1 = [direct.fma(column[2 * j], direct.ONE_ROW, column[2 * j + 1]) for j in range(4)]
    d1 = [keep(direct.fma(column[2 * j], direct.ONE_ROW, column[2 * j + 1], negate_product=True))
          for j in range(4)]
    s2 = [direct.fma(s1[2 * j], direct.ONE_ROW, s1[2 * j + 1]) for j in range(2)]
    d2 = [keep(direct.fma(s1[2 * j], direct.ONE_ROW, s1[2 * j + 1], negate_product=True))
          for j in range(2)]
    s3 = direct.fma(s2[0], direct.ONE_ROW, s2[1])
    d3 = keep(direct.fma(s2[0], direct.ONE_ROW, s2[1], negate_product=True))
    upper = [direct.fma(keep(s3), direct.constant(2.0 ** -5), direct.MINUS_ZERO_ROW)]
    for kept, scale in (([d3], 2.0 ** -5), (d2, 2.0 ** -4), (d1, 2.0 ** -3)):
        lower = []
        for j, difference in enumerate(kept):
            lower.append(direct.fma(difference, direct.constant(scale), upper[j], negate_product=True))
            lower.append(direct.fma(difference, direct.constant(scale), upper[j]))
        upper = lower
    return upper


def forward_quarter(rows):
    s1 = [direct.fma(rows[0], direct.ONE_ROW, rows[1]), direct.fma(rows[2], direct.ONE_ROW, rows[3])]
    t1 = [direct.fma(rows[0], direct.ONE_ROW, rows[1], negate_product=True),
          direct.fma(rows[2], direct.ONE_ROW, rows[3], negate_product=True)]
    s2 = direct.fma(s1[0], direct.ONE_ROW, s1[1])
    t2 = direct.fma(s1[0], direct.ONE_ROW, s1[1], negate_product=True)
    return direct.forward_lanes([s2, t2, t1[0], t1[1]])


def inverse_quarter(coefficients):
    s2, t2, t1_0, t1_1 = direct.inverse_lanes(coefficients)
    s1 = [direct.fma(s2, direct.ONE_ROW, t2, negate_addend=True), direct.fma(s2, direct.ONE_ROW, t2)]
    pixels = []
    for k, t1 in enumerate((t1_0, t1_1)):
        pixels.append(direct.fma(s1[k], direct.constant(0.5), t1, negate_addend=True))
        pixels.append(direct.fma(s1[k], direct.constant(0.5), t1))
    return pixels


def filter_cubes(group, threshold_bits):
    """Rows of one group in push order. The last flag is left out, because the study
    program does not set it."""
    blocks = [list(group[8 * b:8 * b + 8]) for b in range(16)]
    out = [(direct.distance_row(blocks[b], blocks[0]), 1) for b in range(1, 16)]
    for rows in (0, 4):
        for half in (0, 8):
            coefficients = [forward_quarter(blocks[half + j][rows:rows + 4]) for j in range(8)]
            for p in range(POSITIONS):
                column = across_half([coefficients[j][p] for j in range(8)], threshold_bits)
                for j in range(8):
                    coefficients[j][p] = column[j]
            for j in range(8):
                out += [(row, 0) for row in inverse_quarter(coefficients[j])]
    return out


def main():
    assembler, phases = build()
    words = assembler.assemble()
    for name, phase in phases.items():
        print(f"{name}: interval {phase.ii}, iteration {phase.length} words")
    print(f"{len(words)} words")

    generator = random.Random(11)
    groups = [direct.random_group(generator) for _ in range(TILES * 4)]
    registers = dict(LOOP_COUNTS)
    registers[0] = from_float(THRESHOLD)
    config = [(value << 16) | number for number, value in sorted(registers.items())]
    beats = packet(words, 1) + packet(config, 2) + data_beats(groups)
    result = Engine().run_stream(beats)

    failing = 0
    same_as_shipped = 0
    rows = 0
    for index, group in enumerate(groups):
        tile = index % TILES
        start = (index // TILES) * 143
        got = [(row, kind) for row, kind, _ in result.rows[tile][start:start + 143]]
        expected = filter_cubes(group, from_float(THRESHOLD))
        failing += got != expected
        shipped = [row for row, _, _ in direct.filter_group(group, from_float(THRESHOLD))]
        same_as_shipped += sum(a == b for (a, _), b in zip(expected, shipped))
        rows += len(expected)
    record = result.passes[0]
    print(f"groups failing against the cube-order statement: {failing} of {len(groups)}")
    print(f"rows equal to model/filter.py: {same_as_shipped} of {rows}")
    print(f"FMA issues {record.fma_issues}, feeder accesses {record.feeder_accesses} a pass")
    print(f"pass: {record.cycles} cycles of words and drain, "
          f"{simulate_east(result.passes).wall[-1]} with the east port")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
