"""Throughput study: the cube program on the tile with previous-result registers.

Run from the repository root as python3 runs/throughput_structure.py. It runs the
sustained workload's groups (four passes, seed 11, THR0 0.2) through the engine model with
the direct-order program of model/program.py (shipped before the structure change), the
cube-order study program and model/cube_program.py, checks every
row of the last against the direct statement, and prints the cycles of a pass for each
queue depth and chain rule. It exits non-zero if a row differs or a figure is missing.
"""

import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "runs"))

import cube_order
import cube_program
import filter as direct
import program
from engine import TILES, Engine, simulate_east
from fp16 import from_float
from make_cases import data_beats, packet

THRESHOLD = 0.2
PASSES = 4
QUEUE_DEPTHS = (8, 12, 16, 20, 24)

# The same loops scheduled for the present tile, without previous-result registers or the
# exchange on FMA operand a (interval, seed, slack and hold from searches over seeds, with
# the scheduler's default jitter)
PRESENT_TILE = {
    "distances": (19, None, 2, 2),
    "forward_pair": (44, 0, 4, 4),
    "across_mid": (41, 4, 8, 4),
    "inverse_pair": (48, 2, 2, 4),
}


def workload_groups():
    generator = random.Random(11)
    return [direct.random_group(generator) for _ in range(TILES * PASSES)]


def config(loop_counts):
    registers = dict(loop_counts)
    registers[0] = from_float(THRESHOLD)
    return packet([(value << 16) | number for number, value in sorted(registers.items())], 2)


def run(words, loop_counts, groups):
    beats = packet(words, 1) + config(loop_counts) + data_beats(groups)
    return Engine().run_stream(beats)


def steady(result, **structure):
    return simulate_east(result.passes, **structure).wall[-1]


def failing_groups(result, groups):
    failing = 0
    for index, group in enumerate(groups):
        tile = index % TILES
        start = (index // TILES) * 143
        expected = direct.filter_group(group, from_float(THRESHOLD))
        failing += result.rows[tile][start:start + 143] != expected
    return failing


def kernel_counts(assembler, built):
    """FMA issues, feeder accesses and register writes in one kernel pass of each loop."""
    counts = {}
    for name in built:
        start = assembler.labels[name]
        words = assembler.words[start:start + built[name].ii]
        counts[name] = tuple(sum(1 for word in words if word.get(field))
                             for field in ("fma_en", "fd_en", "rf_write_en"))
    return counts


def main():
    groups = workload_groups()

    shipped = run(program.words(), program.LOOP_COUNTS, groups)
    print(f"direct-order program: {shipped.passes[0].cycles} cycles of words and drain")
    print(f"  8-row queues, first empty slot: {steady(shipped, queue_rows=8, fair=False)}")
    print(f"  8-row queues, fair slots: {steady(shipped, queue_rows=8, fair=True)}")

    study, _ = cube_order.build()
    study_result = run(study.assemble(), cube_order.LOOP_COUNTS, groups)
    print(f"cube-order study program: {study_result.passes[0].cycles} cycles of words and "
          f"drain, {steady(study_result, queue_rows=8, fair=False)} with 8-row queues")

    assembler, built = cube_program.build()
    words = assembler.assemble()
    result = run(words, cube_program.LOOP_COUNTS, groups)
    failing = failing_groups(result, groups)
    record = result.passes[0]
    print(f"cube program: {len(words)} words, {record.fma_issues} FMA issues and "
          f"{record.feeder_accesses} feeder accesses a pass, bank_conflict "
          f"{int(result.bank_conflict)}")
    print(f"  groups differing from the direct statement: {failing} of {len(groups)}")
    print(f"  {record.cycles} cycles of words and drain")
    figures = {}
    for depth in QUEUE_DEPTHS:
        for fair in (False, True):
            figures[(depth, fair)] = steady(result, queue_rows=depth, fair=fair)
        print(f"  {depth:2d}-row queues: {figures[(depth, False)]} first empty slot, "
              f"{figures[(depth, True)]} fair slots")

    counts = kernel_counts(assembler, built)
    print("  loop            interval  iteration  iterations  FMA  feeder  writes")
    for name, phase in built.items():
        fma, feeder, writes = counts[name]
        print(f"  {name:15s} {phase.ii:8d}  {phase.length:9d}  {phase.iterations:10d}  "
              f"{fma:3d}  {feeder:6d}  {writes:6d}")

    structure = dict(cube_program.STRUCTURE)
    jitter = dict(cube_program.JITTER)
    cube_program.STRUCTURE.update(history=False, exchange_a=False)
    cube_program.JITTER.clear()
    try:
        present, _ = cube_program.build(PRESENT_TILE)
    finally:
        cube_program.STRUCTURE.update(structure)
        cube_program.JITTER.update(jitter)
    present_result = run(present.assemble(), cube_program.LOOP_COUNTS, groups)
    present_failing = failing_groups(present_result, groups)
    print(f"cube program without previous results or exchange on operand a: "
          f"{present_result.passes[0].cycles} cycles of words and drain, "
          f"{steady(present_result, queue_rows=24, fair=True)} with 24-row queues and fair "
          f"slots, {present_failing} groups differing")

    complete = len(figures) == 2 * len(QUEUE_DEPTHS) and all(figures.values())
    bad = failing or present_failing or result.bank_conflict or present_result.bank_conflict
    return 1 if bad or not complete else 0


if __name__ == "__main__":
    sys.exit(main())
