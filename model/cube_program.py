"""The filter in cube order, for the tile with previous-result registers.

The transform of a group falls apart into four cubes of 32 rows, rows 0 to 3 or 4 to 7 of
blocks 0 to 7 or 8 to 15, because the row transform has two levels and the transform
across the blocks three. Filtered in the order rows 0 to 3 of both block halves, then rows
4 to 7 of both, the cubes push their rows in the order of the direct statement in
model/filter.py, and each FP16 operation is the same.

After the distances, each cube runs three loops:

* forward: rows and lanes of blocks 2j and 2j + 1, and level one across the pair, whose
  sums and kept differences replace the pixel rows in place.
* across: levels two and three across the eight blocks at two positions, the threshold
  and their inverse, which replace the sums of level one by the rebuilt sums.
* inverse: level one of the inverse across the pair, then the inverse along the rows and
  lanes of both blocks, with the eight pushes.

Block halves run in the outer loop and row halves in the third loop, so every pointer
moves 64 rows a block half and 4 rows a row half, and no loop works on a cube that does
not exist. All loops keep the lane sign rows in registers 6 and 7. The last row of the
group gets its last flag from the sequencer in the last pass of all three loop levels.
"""

from fp16 import CMP_PASS, CMP_SELECT, CMP_THRESHOLD, from_float
from isa import LOOP_END, LOOP_OUTER
from program import Emitter, Phase, forward_lanes, imm, inverse_lanes
from schedule import MINUS_ZERO, ONE, Graph, threshold

BLOCKS_IN_CUBE = 8
PAIRS = BLOCKS_IN_CUBE // 2
POSITIONS = 4
ACROSS_POSITIONS = 2
HALVES = 2

# Interval, seed, slack and hold of each loop, from searches over seeds, and the spread of
# the seeded priority jitter where it is not the scheduler's default
SETTINGS = {
    "distances": (18, 0, 2, 2),
    "forward_pair": (33, 38, 4, 2),
    "across_mid": (33, 114, 6, 2),
    "inverse_pair": (36, 72, 2, 2),
}

# LOOP0 pairs of a cube, LOOP2 distances, LOOP3 halves and iterations of the across loop
LOOP_COUNTS = {4: PAIRS, 6: 15, 7: HALVES}
COUNT_PAIRS = 0
COUNT_DISTANCES = 2
COUNT_HALVES = 3

WORKING = (0, 1, 2, 3, 4, 5)
SIGN_REGISTERS = {"sign1": 6, "sign2": 7}

JITTER = {"forward_pair": 10}

# Tile options the loops are scheduled for
STRUCTURE = {"history": True, "exchange_a": True}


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


# Loop bodies on pairs of blocks

def add_forward_pair(graph, prefix, offset):
    """Forward along the rows and lanes of blocks 2j and 2j + 1 of a cube, and level one
    across the two. The sum of position p replaces row p of block 2j and the kept difference
    row p of block 2j + 1."""
    coefficients = []
    reads = []
    for half, name in enumerate("ab"):
        base = offset + 8 * half
        front = [graph.read(f"{prefix}{name}x{r}", "block", base + r) for r in range(4)]
        reads.append(front)
        s1 = [graph.fma(f"{prefix}{name}s1_{k}", front[2 * k], ONE, front[2 * k + 1])
              for k in range(2)]
        t1 = [graph.fma(f"{prefix}{name}t1_{k}", front[2 * k], ONE, front[2 * k + 1],
                        negate_product=True) for k in range(2)]
        s2 = graph.fma(f"{prefix}{name}s2", s1[0], ONE, s1[1])
        t2 = graph.fma(f"{prefix}{name}t2", s1[0], ONE, s1[1], negate_product=True)
        coefficients.append(forward_lanes(graph, f"{prefix}{name}lanes", [s2, t2, t1[0], t1[1]]))
    for p in range(4):
        low, high = coefficients[0][p], coefficients[1][p]
        total = graph.fma(f"{prefix}s1_{p}", low, ONE, high)
        difference = graph.fma(f"{prefix}d1_{p}", low, ONE, high, negate_product=True)
        kept = graph.cmp(f"{prefix}keep1_{p}", CMP_THRESHOLD, difference, threshold(0))
        graph.write(f"{prefix}sum{p}", "block", offset + p, total, after=[reads[0][p]])
        graph.write(f"{prefix}kept{p}", "block", offset + 8 + p, kept, after=[reads[1][p]])


def add_inverse_pair(graph, prefix, offset):
    """Level one of the inverse across blocks 2j and 2j + 1, then the inverse along the rows
    and lanes of each, with its pushes."""
    sums = [graph.read(f"{prefix}u{p}", "block", offset + p) for p in range(4)]
    kept = [graph.read(f"{prefix}k{p}", "block", offset + 8 + p) for p in range(4)]
    scale = imm(2.0 ** -3)
    blocks = [[graph.fma(f"{prefix}low{p}", kept[p], scale, sums[p], negate_product=True)
               for p in range(4)],
              [graph.fma(f"{prefix}high{p}", kept[p], scale, sums[p]) for p in range(4)]]
    previous = None
    for half, name in enumerate("ab"):
        s2, t2, t1_0, t1_1 = inverse_lanes(graph, f"{prefix}{name}lanes", blocks[half])
        s1 = [graph.fma(f"{prefix}{name}s1_0", s2, ONE, t2, negate_addend=True),
              graph.fma(f"{prefix}{name}s1_1", s2, ONE, t2)]
        pixels = []
        for k, t1 in enumerate((t1_0, t1_1)):
            pixels.append(graph.fma(f"{prefix}{name}x{2 * k}", s1[k], imm(0.5), t1,
                                    negate_addend=True))
            pixels.append(graph.fma(f"{prefix}{name}x{2 * k + 1}", s1[k], imm(0.5), t1))
        for r in range(4):
            name_r = f"{prefix}{name}push{r}"
            graph.push(name_r, pixels[r], kind=0, after=[previous] if previous else [])
            previous = name_r


def forward_pair():
    graph = Graph("forward_pair")
    add_forward_pair(graph, "", 0)
    return graph


def inverse_pair():
    graph = Graph("inverse_pair")
    add_inverse_pair(graph, "", 0)
    return graph


def across_mid():
    """Levels two and three across the eight blocks of the cube at two positions, the
    threshold and their inverse. The sums of level one lie in the rows of blocks 0, 2, 4
    and 6 and are replaced by the rebuilt sums."""
    graph = Graph("across_mid")
    for position in range(ACROSS_POSITIONS):
        add_across_mid(graph, f"p{position}_", position)
    return graph


def add_across_mid(graph, prefix, base):
    def name(text):
        return prefix + text

    s1 = [graph.read(name(f"s1_{j}"), "position", base + 16 * j) for j in range(4)]
    s2 = [graph.fma(name(f"s2_{j}"), s1[2 * j], ONE, s1[2 * j + 1]) for j in range(2)]
    d2 = [graph.fma(name(f"d2_{j}"), s1[2 * j], ONE, s1[2 * j + 1], negate_product=True)
          for j in range(2)]
    kept = [graph.cmp(name(f"keep2_{j}"), CMP_THRESHOLD, d2[j], threshold(0)) for j in range(2)]
    s3 = graph.fma(name("s3"), s2[0], ONE, s2[1])
    d3 = graph.fma(name("d3"), s2[0], ONE, s2[1], negate_product=True)
    kept3 = graph.cmp(name("keep3"), CMP_THRESHOLD, d3, threshold(0))
    root = graph.cmp(name("keep_root"), CMP_THRESHOLD, s3, threshold(0))
    scaled = graph.fma(name("scaled_root"), root, imm(2.0 ** -5), MINUS_ZERO)
    upper = [graph.fma(name("r3_0"), kept3, imm(2.0 ** -5), scaled, negate_product=True),
             graph.fma(name("r3_1"), kept3, imm(2.0 ** -5), scaled)]
    for j in range(2):
        low = graph.fma(name(f"r2_{2 * j}"), kept[j], imm(2.0 ** -4), upper[j], negate_product=True)
        high = graph.fma(name(f"r2_{2 * j + 1}"), kept[j], imm(2.0 ** -4), upper[j])
        graph.write(name(f"write{2 * j}"), "position", base + 32 * j, low, after=[s1[2 * j]])
        graph.write(name(f"write{2 * j + 1}"), "position", base + 32 * j + 16, high, after=[s1[2 * j + 1]])


# Program

def phases(settings=None):
    settings = dict(SETTINGS, **(settings or {}))

    def phase(name, graph, constants, pointers, iterations, count):
        options = dict(STRUCTURE)
        if name in JITTER:
            options["jitter"] = JITTER[name]
        return Phase(graph, settings[name], WORKING, constants, pointers, iterations, count,
                     **options)

    return {
        "distances": phase("distances", distances(), {},
                           {"block": (0, 8, 8), "reference": (1, 0, 0)}, 15, COUNT_DISTANCES),
        "forward_pair": phase("forward_pair", forward_pair(), SIGN_REGISTERS,
                              {"block": (0, 0, 16)}, PAIRS, COUNT_PAIRS),
        "across_mid": phase("across_mid", across_mid(), {},
                            {"position": (1, 0, ACROSS_POSITIONS)},
                            POSITIONS // ACROSS_POSITIONS, COUNT_HALVES),
        "inverse_pair": phase("inverse_pair", inverse_pair(), SIGN_REGISTERS,
                              {"block": (2, 0, 16)}, PAIRS, COUNT_PAIRS),
    }


def build(settings=None):
    built = phases(settings)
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

    emitter.phase(built["distances"], "distances")

    # One cube a pass, block halves in the outer loop and row halves in the third
    assembler.label("cube")
    emitter.phase(built["forward_pair"], "forward_pair")
    emitter.phase(built["across_mid"], "across_mid")
    start = emitter.phase(built["inverse_pair"], "inverse_pair")
    pushes = [index for index in range(start, len(assembler))
              if assembler.words[index].get("push_en")]
    assembler.set(pushes[-1], push_last_final=1, loop_third=1)

    # The pair pointers have moved 64 rows in their loops, the position pointer 4
    end = assembler.emit(step_sel=1, step=60)
    assembler.loop_end(end, LOOP_OUTER, "cube", count_sel=COUNT_HALVES)
    assembler.emit()
    assembler.emit(step_sel=0, step=4)
    end = assembler.emit(step_sel=2, step=4)
    assembler.loop_end(end, LOOP_OUTER, "cube", count_sel=COUNT_HALVES)
    assembler.set(end, loop_third=1)
    assembler.emit(step_sel=1, step=4)

    last = assembler.emit()
    assembler.loop_end(last, LOOP_END, 0)
    assembler.emit()
    return assembler, built


_BUILT = {}


def _built():
    if not _BUILT:
        assembler, _ = build()
        _BUILT["words"] = assembler.assemble()
        _BUILT["labels"] = dict(assembler.labels)
    return _BUILT


def words():
    return list(_built()["words"])


def kernel_start(name):
    return _built()["labels"][name]


if __name__ == "__main__":
    assembler, built = build()
    for name, phase in built.items():
        print(f"{name}: interval {phase.ii}, iteration {phase.length} words, "
              f"{phase.iterations} iterations")
    print(f"{len(assembler)} words")
