"""The filter in cube order, for the tile with previous-result registers.

The transform of a group falls apart into four cubes of 32 rows, rows 0 to 3 or 4 to 7 of
blocks 0 to 7 or 8 to 15, because the row transform has two levels and the transform
across the blocks three. Filtered in the order rows 0 to 3 of both block halves, then rows
4 to 7 of both, the cubes push their rows in the order of the direct statement in
model/filter.py, and each FP16 operation is the same.

After the distances and the forward of the first cube, an outer loop runs once a cube:

* across: the transform across the eight blocks at one position of the cube, threshold
  and inverse, in one loop. The thresholded differences of level one are written to their
  rows and read back for the inverse, since they live longer than a register can hold
  them in a pipelined loop.
* inverse and forward: the inverse along the rows and lanes of one block of this cube with
  its four pushes, and the forward of the same block of the next cube, 64 rows on.

The forward reads the four front rows of a block, writes their coefficients to the four
back rows and moves the back rows to the front, so rows 4 to 7 lie where rows 0 to 3 lay
when their cube comes, and every pointer of the outer loop moves 64 rows a cube. In the last
cube the forward works on rows that are already pushed. The last row of the group gets
its last flag from the sequencer's final-pass flag.
"""

from fp16 import CMP_PASS, CMP_SELECT, CMP_THRESHOLD, from_float
from isa import LOOP_END, LOOP_OUTER
from program import Emitter, Phase, forward_lanes, imm, inverse_lanes
from schedule import MINUS_ZERO, ONE, Graph, threshold

CUBES = 4
BLOCKS_IN_CUBE = 8
POSITIONS = 4

# Interval, seed, slack and hold of each loop, from searches over seeds
SETTINGS = {
    "distances": (18, 0, 2, 2),
    "forward_pair": (35, 3, 2, 2),
    "across_mid": (35, 1, 8, 2),
    "pair": (71, 0, 2, 2),
    "inverse_pair": (37, 8, 2, 2),
}

OPTIONS = {}

PAIRS = BLOCKS_IN_CUBE // 2
LAYOUT = "nested"
MID_POSITIONS = 2

# LOOP0 pairs of a cube, LOOP1 positions, LOOP2 distances, LOOP3 cubes or halves
LOOP_COUNTS = {4: 2 * PAIRS if LAYOUT == "halves" else PAIRS, 5: POSITIONS, 6: 15,
               7: 2 if LAYOUT in ("nested", "halves") else CUBES}
COUNT_HALVES = 3
COUNT_PAIRS = 0
COUNT_POSITIONS = 1
COUNT_DISTANCES = 2
COUNT_CUBES = 3

WORKING = (0, 1, 2, 3, 4, 5)
ALL_REGISTERS = (0, 1, 2, 3, 4, 5, 6, 7)
SIGN_REGISTERS = {"sign1": 6, "sign2": 7}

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


def add_forward(graph, prefix, offset):
    """Rows and lanes of the four front rows of a block, coefficients to the back rows and
    the back rows to the front."""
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


def across(spilled=((1, 0), (1, 1), (1, 2), (1, 3)), positions=1):
    """Three levels across the eight blocks of the cube at one position, the threshold and
    the inverse. Each kept difference of level one waits in the row of block 2j + 1."""
    graph = Graph("across")
    for position in range(positions):
        add_across(graph, f"p{position}_", position, spilled)
    return graph


def add_across(graph, prefix, position, spilled):
    def read(name, row):
        return graph.read(prefix + name, "position", position + row)

    z = [read(f"z{j}", 8 * j) for j in range(8)]
    sums = {}
    kept = {}
    for level, count in ((1, 4), (2, 2), (3, 1)):
        for j in range(count):
            low, high = ((z[2 * j], z[2 * j + 1]) if level == 1
                         else (sums[(level - 1, 2 * j)], sums[(level - 1, 2 * j + 1)]))
            sums[(level, j)] = graph.fma(f"{prefix}s{level}_{j}", low, ONE, high)
            difference = graph.fma(f"{prefix}d{level}_{j}", low, ONE, high, negate_product=True)
            kept[(level, j)] = graph.cmp(f"{prefix}keep{level}_{j}", CMP_THRESHOLD, difference,
                                         threshold(0))
    reread = {}
    for level, j in spilled:
        block = 2 ** level * j + 2 ** (level - 1)
        graph.write(f"{prefix}spill{level}_{j}", "position", position + 8 * block,
                    kept[(level, j)], after=[z[block]])
        back = read(f"back{level}_{j}", 8 * block)
        back.op.after.append(f"{prefix}spill{level}_{j}")
        kept[(level, j)] = back
        reread[block] = f"{prefix}back{level}_{j}"
    root = graph.cmp(f"{prefix}keep_root", CMP_THRESHOLD, sums[(3, 0)], threshold(0))
    upper = [graph.fma(f"{prefix}scaled_root", root, imm(2.0 ** -5), MINUS_ZERO)]
    for level, scale in ((3, 2.0 ** -5), (2, 2.0 ** -4), (1, 2.0 ** -3)):
        lower = []
        for j in range(2 ** (3 - level)):
            difference = kept[(level, j)]
            lower.append(graph.fma(f"{prefix}r{level}_{2 * j}", difference, imm(scale), upper[j],
                                   negate_product=True))
            lower.append(graph.fma(f"{prefix}r{level}_{2 * j + 1}", difference, imm(scale), upper[j]))
        upper = lower
    for j in range(8):
        after = [z[j]] + ([reread[j]] if j in reread else [])
        graph.write(f"{prefix}write{j}", "position", position + 8 * j, upper[j], after=after)


# Loop bodies on pairs of blocks

def add_forward_pair(graph, prefix, offset, moves=True):
    """Forward of blocks 2j and 2j + 1 of a cube and level one across them. The sum of each
    position goes to the back row of block 2j, the kept difference to the back row of block
    2j + 1, and the back rows move to the front."""
    coefficients = []
    backs = []
    for half, name in enumerate("ab"):
        base = offset + 8 * half
        front = [graph.read(f"{prefix}{name}x{r}", "block", base + r) for r in range(4)]
        if not moves:
            backs.append(front)
            back = None
        else:
            back = [graph.read(f"{prefix}{name}y{r}", "block", base + 4 + r) for r in range(4)]
            backs.append(back)
        s1 = [graph.fma(f"{prefix}{name}s1_{k}", front[2 * k], ONE, front[2 * k + 1])
              for k in range(2)]
        t1 = [graph.fma(f"{prefix}{name}t1_{k}", front[2 * k], ONE, front[2 * k + 1],
                        negate_product=True) for k in range(2)]
        s2 = graph.fma(f"{prefix}{name}s2", s1[0], ONE, s1[1])
        t2 = graph.fma(f"{prefix}{name}t2", s1[0], ONE, s1[1], negate_product=True)
        coefficients.append(forward_lanes(graph, f"{prefix}{name}lanes", [s2, t2, t1[0], t1[1]]))
        if moves:
            for r in range(4):
                graph.write(f"{prefix}{name}moved{r}", "block", base + r, back[r],
                            after=[front[r]])
    for p in range(4):
        low, high = coefficients[0][p], coefficients[1][p]
        total = graph.fma(f"{prefix}s1_{p}", low, ONE, high)
        difference = graph.fma(f"{prefix}d1_{p}", low, ONE, high, negate_product=True)
        kept = graph.cmp(f"{prefix}keep1_{p}", CMP_THRESHOLD, difference, threshold(0))
        where = 4 if moves else 0
        graph.write(f"{prefix}sum{p}", "block", offset + where + p, total, after=[backs[0][p]])
        graph.write(f"{prefix}kept{p}", "block", offset + 8 + where + p, kept,
                    after=[backs[1][p]])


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
    add_forward_pair(graph, "", 0, moves=LAYOUT not in ("nested", "halves"))
    return graph


def inverse_pair():
    graph = Graph("inverse_pair")
    add_inverse_pair(graph, "", 0 if LAYOUT in ("nested", "halves") else 4)
    return graph


def pair():
    """Inverse of blocks 2j and 2j + 1 of this cube, then the forward of the same blocks of
    the next cube, 64 rows on. The two halves are scheduled one after the other."""
    graph = Graph("pair")
    add_inverse_pair(graph, "i", 4)
    count = len(graph.ops)
    add_forward_pair(graph, "f", 64)
    for op in graph.ops[count:]:
        op.attributes["group"] = 1
    return graph


def across_mid(halves=1, positions=1):
    """Levels two and three across the eight blocks at one position, the threshold and
    their inverse. The sums of level one lie in the rows of blocks 0, 2, 4 and 6 and are
    replaced by the rebuilt sums."""
    graph = Graph("across_mid")
    for half in range(halves):
        for position in range(positions):
            add_across_mid(graph, f"h{half}p{position}_", 64 * half + position)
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

    def phase(name, graph, registers, constants, pointers, iterations, count):
        return Phase(graph, settings[name], registers, constants, pointers, iterations, count,
                     **dict(STRUCTURE, **OPTIONS.get(name, {})))

    return {
        "distances": phase("distances", distances(), WORKING, {},
                           {"block": (0, 8, 8), "reference": (1, 0, 0)}, 15, COUNT_DISTANCES),
        "forward_pair": phase("forward_pair", forward_pair(), WORKING, SIGN_REGISTERS,
                              {"block": (2, 0, 16)}, PAIRS, COUNT_PAIRS),
        "across_mid": phase("across_mid", across_mid(), ALL_REGISTERS, {},
                            {"position": (1, 4, 1)}, POSITIONS, COUNT_POSITIONS),
        "pair": phase("pair", pair(), WORKING, SIGN_REGISTERS,
                      {"block": (0, 0, 16)}, PAIRS, COUNT_PAIRS),
        "inverse_pair": phase("inverse_pair", inverse_pair(), WORKING, SIGN_REGISTERS,
                              {"block": (2, 0, 16)}, PAIRS, COUNT_PAIRS),
    } if LAYOUT == "pair" else {
        "distances": phase("distances", distances(), WORKING, {},
                           {"block": (0, 8, 8), "reference": (1, 0, 0)}, 15, COUNT_DISTANCES),
        "forward_pair": phase("forward_pair", forward_pair(), WORKING, SIGN_REGISTERS,
                              {"block": (0, 0, 16)}, PAIRS, COUNT_PAIRS),
        "across_mid": phase("across_mid", across_mid(positions=MID_POSITIONS), WORKING,
                            {}, {"position": (1, 0, MID_POSITIONS)},
                            POSITIONS // MID_POSITIONS,
                            COUNT_HALVES if MID_POSITIONS == 2 else COUNT_POSITIONS),
        "inverse_pair": phase("inverse_pair", inverse_pair(), WORKING, SIGN_REGISTERS,
                              {"block": (2, 0, 16)}, PAIRS, COUNT_PAIRS),
    } if LAYOUT == "nested" else {
        "distances": phase("distances", distances(), WORKING, {},
                           {"block": (0, 8, 8), "reference": (1, 0, 0)}, 15, COUNT_DISTANCES),
        "forward_pair": phase("forward_pair", forward_pair(), WORKING, SIGN_REGISTERS,
                              {"block": (0, 0, 16)}, 2 * PAIRS, COUNT_PAIRS),
        "across_mid": phase("across_mid", across_mid(2), ALL_REGISTERS, {},
                            {"position": (1, 0, 1)}, POSITIONS, COUNT_POSITIONS),
        "inverse_pair": phase("inverse_pair", inverse_pair(), WORKING, SIGN_REGISTERS,
                              {"block": (2, 0, 16)}, 2 * PAIRS, COUNT_PAIRS),
    } if LAYOUT == "halves" else {
        "distances": phase("distances", distances(), WORKING, {},
                           {"block": (0, 8, 8), "reference": (1, 0, 0)}, 15, COUNT_DISTANCES),
        "forward_pair": phase("forward_pair", forward_pair(), WORKING, SIGN_REGISTERS,
                              {"block": (0, 0, 16)}, PAIRS, COUNT_PAIRS),
        "across_mid": phase("across_mid", across_mid(), ALL_REGISTERS, {},
                            {"position": (1, 4, 1)}, POSITIONS, COUNT_POSITIONS),
        "inverse_pair": phase("inverse_pair", inverse_pair(), WORKING, SIGN_REGISTERS,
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
    if LAYOUT == "pair":
        emitter.phase(built["forward_pair"], "forward_pair")

    # One cube a pass round the outer loop. The position pointer steps 4 in the across loop
    # and 60 here, so every pointer of the body moves 64 rows a cube.
    assembler.label("cube")
    if LAYOUT == "pair":
        emitter.phase(built["across_mid"], "across_mid")
        start = emitter.phase(built["pair"], "pair")
    else:
        emitter.phase(built["forward_pair"], "forward_pair")
        emitter.phase(built["across_mid"], "across_mid")
        start = emitter.phase(built["inverse_pair"], "inverse_pair")
    if LAYOUT == "halves":
        for index in range(start, len(assembler)):
            if assembler.words[index].get("push_en"):
                last_push = index
        assembler.set(last_push, push_last_final=1)

        # One row half a pass round the outer loop. The position pointer has moved 4 rows in
        # the across loop, the others 128.
        end = assembler.emit(step_sel=0, step=4)
        assembler.loop_end(end, LOOP_OUTER, "cube", count_sel=COUNT_HALVES)
        assembler.emit(step_sel=2, step=4)
        last = assembler.emit()
        assembler.loop_end(last, LOOP_END, 0)
        assembler.emit()
        return assembler, built
    if LAYOUT == "nested":
        for index in range(start, len(assembler)):
            if assembler.words[index].get("push_en"):
                last_push = index
        assembler.set(last_push, push_last_final=1, loop_third=1)

        # Block halves in the outer loop, row halves in the third. Every pointer moves 64
        # rows a block half and 4 rows more a row half.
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
    for index in range(start, len(assembler)):
        if assembler.words[index].get("push_en"):
            last_push = index
    assembler.set(last_push, push_last_final=1)
    end = assembler.emit(step_sel=1, step=60)
    assembler.loop_end(end, LOOP_OUTER, "cube", count_sel=COUNT_CUBES)
    assembler.emit()

    last = assembler.emit()
    assembler.loop_end(last, LOOP_END, 0)
    assembler.emit()
    return assembler, built


_BUILT = {}


def words():
    if not _BUILT:
        assembler, built = build()
        _BUILT["words"] = assembler.assemble()
    return list(_BUILT["words"])


if __name__ == "__main__":
    assembler, built = build()
    for name, phase in built.items():
        print(f"{name}: interval {phase.ii}, iteration {phase.length} words, "
              f"{phase.iterations} iterations")
    print(f"{len(assembler)} words")
