"""The filter program, assembled into the 256-word control store.

Transform. Each Haar level replaces a pair (p, q) by the sum p + q and the difference
q - p, with no scaling, so the forward transform only adds and subtracts. Along the rows
of a block there are two levels: rows (2k, 2k+1), then the level-one sums in pairs. Along
the lanes there are two levels: lanes i and i xor 1, then lanes i and i xor 2 of the sums,
and the results of four rows are packed into four rows with the select operation. Across
the sixteen blocks there are three levels at each row position: blocks (2j, 2j+1), then
the sums in pairs twice, which leaves the sums of blocks 0 to 7 and of blocks 8 to 15.

Threshold. Every coefficient whose magnitude is below THR0 becomes +0, the two block sums
included.

Inverse. Each level rebuilds a pair as the sum plus or minus the difference. The factors
of two that the forward transform leaves are removed by exact powers of two in the FMA's
multiplier, where they cost no issue: 2^-5 on the two block sums and 2^-5, 2^-4 and 2^-3 on
the block differences of levels three, two and one, 1/2 on the two packed rows of lane
level two, and 1/2 on the row sums of level one. Without thresholding, the inverse gives
back the input up to the rounding of the intermediate sums.

Distances. For each of blocks 1 to 15, lane i of its distance row sums (x - x0)^2 over
the block's eight rows, where x0 is the same pixel of block 0. The even rows and the odd
rows go to two running sums, which are then added. The receiver adds the lanes.

Order of the pushed rows of a tile: the distance rows of blocks 1 to 15, rows 0 to 3 of
blocks 0 to 15, then rows 4 to 7 of blocks 0 to 15, the last of them with the last flag.

Loops. Five software-pipelined loops give the distances, the transform along the rows and
lanes of each block, the transform across the blocks with the threshold, its inverse, and
the inverse along the lanes and rows. The last pushes four rows of each block at once, as
many as a tile's output queue takes without stopping the engine, and parks the other four
in rows that it has already read. A plain loop then pushes the parked rows one every eight
words, the rate at which the east port serves each tile. model/schedule.py places the
pipelined loops, and SCHEDULES holds the interval and search settings chosen for each, so
that the build is fixed.
"""

from fp16 import CMP_PASS, CMP_SELECT, CMP_THRESHOLD, from_float
from isa import PREVIOUS_FIELDS, SOURCES, Assembler, LOOP_END, LOOP_INNER
from schedule import (
    MINUS_ZERO,
    NATIVE_SOURCE,
    ONE,
    Graph,
    ScheduleError,
    constant,
    immediate,
    schedule,
    threshold,
)

BLOCKS = 16
ROWS = 8

# Initiation interval, seed, slack and hold of each loop, chosen from searches over seeds
# for the shortest pass that fits the store
SCHEDULES = {
    "distances": (20, None, 4, 8),
    "forward": (32, 4, 6, 2),
    "across_forward": (43, None, 6, 2),
    "across_inverse": (44, 6, 2, 4),
    "inverse": (37, 3, 2, 4),
}

# Rows that the forward loop copies through the compare unit
FORWARD_COPIES = (0, 2)

# Rows of each block that the inverse loop pushes at once and rows that it parks
PUSHED = 4
PARKED = ROWS - PUSHED

# Loop counts that the configuration must load
LOOP_COUNTS = {4: 16, 5: 8, 6: 15, 7: 16 * PARKED - 1}
COUNT_BLOCKS = 0
COUNT_POSITIONS = 1
COUNT_DISTANCES = 2
COUNT_PARKED = 3

# Registers 6 and 7 keep the lane sign rows while the lane transforms run
SIGN_REGISTERS = {"sign1": 6, "sign2": 7}
WORKING = (0, 1, 2, 3, 4, 5)
ALL_REGISTERS = (0, 1, 2, 3, 4, 5, 6, 7)


def imm(value):
    return immediate(from_float(value))


def lane_butterfly(graph, name, row, distance, negate=False):
    signs = getattr(graph, "sign_values", None)
    sign = signs[distance] if signs else constant(f"sign{distance}")
    return graph.fma(name, row.exchanged(distance), sign, row, negate_product=negate)


def forward_lanes(graph, prefix, unit):
    a, b, c, d = unit
    a1 = lane_butterfly(graph, f"{prefix}_a1", a, 1)
    b1 = lane_butterfly(graph, f"{prefix}_b1", b, 1, negate=True)
    sums_ab = graph.cmp(f"{prefix}_sums_ab", CMP_SELECT, a1, b1, 0xAA)
    differences_ab = graph.cmp(f"{prefix}_differences_ab", CMP_SELECT, a1, b1, 0x55)
    c1 = lane_butterfly(graph, f"{prefix}_c1", c, 1)
    d1 = lane_butterfly(graph, f"{prefix}_d1", d, 1, negate=True)
    sums_cd = graph.cmp(f"{prefix}_sums_cd", CMP_SELECT, c1, d1, 0xAA)
    differences_cd = graph.cmp(f"{prefix}_differences_cd", CMP_SELECT, c1, d1, 0x55)
    level2_ab = lane_butterfly(graph, f"{prefix}_level2_ab", sums_ab, 2)
    level2_cd = lane_butterfly(graph, f"{prefix}_level2_cd", sums_cd, 2, negate=True)
    return [differences_ab, differences_cd, level2_ab, level2_cd]


def inverse_lanes(graph, prefix, unit):
    differences_ab, differences_cd, level2_ab, level2_cd = unit
    level2_ab = graph.fma(f"{prefix}_scaled_ab", level2_ab, imm(0.5), MINUS_ZERO)
    level2_cd = graph.fma(f"{prefix}_scaled_cd", level2_cd, imm(0.5), MINUS_ZERO)
    sums_ab = lane_butterfly(graph, f"{prefix}_sums_ab", level2_ab, 2, negate=True)
    sums_cd = lane_butterfly(graph, f"{prefix}_sums_cd", level2_cd, 2)
    a1 = graph.cmp(f"{prefix}_a1", CMP_SELECT, sums_ab, differences_ab, 0xAA)
    b1 = graph.cmp(f"{prefix}_b1", CMP_SELECT, sums_ab, differences_ab, 0x55)
    a = lane_butterfly(graph, f"{prefix}_a", a1, 1, negate=True)
    b = lane_butterfly(graph, f"{prefix}_b", b1, 1)
    c1 = graph.cmp(f"{prefix}_c1", CMP_SELECT, sums_cd, differences_cd, 0xAA)
    d1 = graph.cmp(f"{prefix}_d1", CMP_SELECT, sums_cd, differences_cd, 0x55)
    c = lane_butterfly(graph, f"{prefix}_c", c1, 1, negate=True)
    d = lane_butterfly(graph, f"{prefix}_d", d1, 1)
    return [a, b, c, d]


def build_signs(graph, prefix):
    """The two lane sign rows, built from immediates into registers 6 and 7."""
    one = graph.cmp(f"{prefix}_one", CMP_PASS, imm(1.0), imm(1.0))
    graph.sign_values = {}
    for name, mask in (("sign1", 0x55), ("sign2", 0x33)):
        graph.sign_values[int(name[4:])] = graph.cmp(
            f"{prefix}_{name}", CMP_SELECT, imm(-1.0), one, mask,
            register=SIGN_REGISTERS[name])


def add_distance_pairs(graph):
    """Distance row of the block against block 0, in running sums over even and odd rows."""
    totals = [MINUS_ZERO, MINUS_ZERO]
    for r in range(ROWS):
        x = graph.read(f"x{r}", "block", r)
        y = graph.read(f"y{r}", "reference", r)
        difference = graph.fma(f"difference{r}", x, ONE, y, negate_addend=True)
        totals[r % 2] = graph.fma(f"total{r}", difference, difference, totals[r % 2])
    distance = graph.fma("distance", totals[0], ONE, totals[1])
    graph.push("distance_row", distance, kind=1)


def phase_distances():
    """Distance row of one block against block 0. It also builds the lane sign rows, which
    the transform of the next loop reads from registers 6 and 7."""
    graph = Graph("distances")
    build_signs(graph, "distances")
    add_distance_pairs(graph)
    return graph


def phase_blocks_forward(copies=()):
    """Transform along the rows and the lanes of one block, written back in place. Rows in
    copies reach their butterfly through the compare unit, which frees register writes."""
    graph = Graph("forward_blocks")
    x = [graph.read(f"x{r}", "block", r) for r in range(ROWS)]
    reads = list(x)
    x = [graph.cmp(f"copy{r}", CMP_PASS, x[r], x[r]) if r in copies else x[r]
         for r in range(ROWS)]
    s1 = [graph.fma(f"s1_{k}", x[2 * k], ONE, x[2 * k + 1]) for k in range(4)]
    t1 = [graph.fma(f"t1_{k}", x[2 * k], ONE, x[2 * k + 1], negate_product=True) for k in range(4)]
    s2 = [graph.fma(f"s2_{k}", s1[2 * k], ONE, s1[2 * k + 1]) for k in range(2)]
    t2 = [graph.fma(f"t2_{k}", s1[2 * k], ONE, s1[2 * k + 1], negate_product=True) for k in range(2)]
    unit2 = forward_lanes(graph, "unit2", t1)
    unit1 = forward_lanes(graph, "unit1", [s2[0], s2[1], t2[0], t2[1]])
    for position, value in enumerate(unit1 + unit2):
        graph.write(f"write{position}", "block", position, value, after=[reads[position]])
    return graph


def phase_across_forward():
    """Transform across the sixteen blocks at one row position, thresholded in place.

    The coefficients land in the rows of the position: the sums of the two halves in the
    rows of blocks 0 and 8, and the difference of level l and index j in the row of block
    2^l * j + 2^(l-1).
    """
    graph = Graph("across_forward")
    z = [graph.read(f"z{j}", "position", 8 * j) for j in range(BLOCKS)]
    sums = {}
    for level, count in ((1, 8), (2, 4), (3, 2)):
        for j in range(count):
            if level == 1:
                low, high = z[2 * j], z[2 * j + 1]
            else:
                low, high = sums[(level - 1, 2 * j)], sums[(level - 1, 2 * j + 1)]
            sums[(level, j)] = graph.fma(f"s{level}_{j}", low, ONE, high)
            difference = graph.fma(f"d{level}_{j}", low, ONE, high, negate_product=True)
            kept = graph.cmp(f"keep{level}_{j}", CMP_THRESHOLD, difference, threshold(0))
            block = 2 ** level * j + 2 ** (level - 1)
            graph.write(f"write{level}_{j}", "position", 8 * block, kept, after=[z[block]])
    for j in range(2):
        kept = graph.cmp(f"keep_root{j}", CMP_THRESHOLD, sums[(3, j)], threshold(0))
        graph.write(f"write_root{j}", "position", 64 * j, kept, after=[z[8 * j]])
    return graph


def phase_across_inverse():
    """Inverse across the sixteen blocks at one row position."""
    graph = Graph("across_inverse")
    rebuilt = {}
    reads = {}
    for j in range(2):
        root = graph.read(f"root{j}", "position", 64 * j)
        reads[8 * j] = root
        rebuilt[(3, j)] = graph.fma(f"scaled_root{j}", root, imm(2.0 ** -5), MINUS_ZERO)
    outputs = {}
    for level, scale in ((3, 2.0 ** -5), (2, 2.0 ** -4), (1, 2.0 ** -3)):
        for j in range(2 ** (4 - level)):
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
    for j in range(BLOCKS):
        graph.write(f"write{j}", "position", 8 * j, outputs[j], after=[reads[j]])
    return graph


def phase_blocks_inverse():
    """Inverse along lanes and rows of one block. Rows 0 to PUSHED - 1 leave at once, no more
    than a tile's output queue takes without stopping the engine. The others are parked, in
    order, in rows PARKED b to PARKED (b + 1) - 1, which lie in blocks that this loop has
    already read."""
    graph = Graph("inverse_blocks")
    build_signs(graph, "inverse")
    rows = [graph.read(f"c{r}", "block", r) for r in range(8)]
    unit1 = inverse_lanes(graph, "unit1", rows[0:4])
    unit2 = inverse_lanes(graph, "unit2", rows[4:8])
    s2_0, s2_1, t2_0, t2_1 = unit1
    s1 = []
    for s2, t2 in ((s2_0, t2_0), (s2_1, t2_1)):
        index = len(s1)
        s1.append(graph.fma(f"s1_{index}", s2, ONE, t2, negate_addend=True))
        s1.append(graph.fma(f"s1_{index + 1}", s2, ONE, t2))
    x = []
    for k in range(4):
        x.append(graph.fma(f"x{2 * k}", s1[k], imm(0.5), unit2[k], negate_addend=True))
        x.append(graph.fma(f"x{2 * k + 1}", s1[k], imm(0.5), unit2[k]))
    for r in range(PUSHED):
        graph.push(f"push{r}", x[r], kind=0, after=[f"push{r - 1}"] if r else [])
    for r in range(PUSHED, ROWS):
        graph.write(f"park{r}", "park", r - PUSHED, x[r], after=rows)
    return graph


def emit_parked(assembler, pointer, start, count):
    """Pushes the parked rows one every eight words, from row 0 on, with the pointer at
    start. Each pass reads its row and the next one, so the row after the last pass waits
    in the feeder register for the last word, which pushes it with the last flag."""
    assembler.label("parked")
    read = dict(fd_en=1, fd_home=1, ptr_sel=pointer)
    words = [dict() for _ in range(8)]
    words[0].update(read, fd_offset=-start % 128)
    words[1].update(read, fd_offset=(1 - start) % 128)
    words[6].update(push_en=1, push_src="FEED", push_kind=0)
    words[6].update(loop=LOOP_INNER, target="parked", count_sel=count)
    words[7].update(step_sel=pointer, step=1)
    for fields in words:
        assembler.emit(**fields)


class Phase:
    def __init__(self, graph, settings, registers, constants, pointers, iterations, count_sel,
                 **options):
        ii, seed, slack, hold = settings
        self.graph = graph
        self.iterations = iterations
        self.count_sel = count_sel
        self.pointers = pointers
        self.schedule = schedule(graph, ii, registers, constants, seed=seed, slack=slack,
                                 hold=hold, **options)
        self.ii = self.schedule.ii
        self.length = self.schedule.length
        self.prologue = max(0, self.length - self.ii)


class Emitter:
    """Lays phases out as prologue words and a kernel loop, tracking the pointers."""

    def __init__(self):
        self.assembler = Assembler()
        self.pointers = [0, 0, 0, 0]

    def _emit(self, fields):
        return self.assembler.emit(**fields)

    def _word(self, sched, phase, entries, pointer_values, kernel=False):
        """Fields of one word from (op, iteration) entries and moved values."""
        fields = {}
        keys = {}
        ops, moves = entries
        for op, _ in ops:
            for route in op.routes.values():
                if route[0] == "register":
                    keys.setdefault(route[1], set()).add(route[2])
        exchanged = [key for key, codes in keys.items() if any(codes)]
        order = exchanged + [key for key in keys if key not in exchanged]
        ports = {key: port for port, key in enumerate(order)}
        if len(order) > 3:
            raise ValueError("more than three register reads in one word")

        def register_of(key):
            if key[0] == "const":
                return sched.constants[key[1]]
            return sched.values[key[1]].register

        for key, port in ports.items():
            fields[f"rf_read{port}"] = register_of(key)
        if exchanged:
            code = max(keys[exchanged[0]])
            fields["exchange"] = code

        def native(unit, produced, used, iteration, field):
            """Source code of a value read from its unit, with the prev bit when a newer
            result has arrived since."""
            newer = sched.previous(unit, produced, used)
            if kernel and sched.previous(unit, produced, used, iteration) != newer:
                raise ScheduleError(f"{phase.graph.name}: the first kernel pass misses a "
                                    f"result that a previous-result read counts on")
            if not kernel:
                newer = sched.previous(unit, produced, used, iteration)
            if newer > 1:
                raise ScheduleError(f"{phase.graph.name}: value overwritten before its use")
            if newer:
                set_field(fields, PREVIOUS_FIELDS[field], 1)
            return {"fma": SOURCES["FMA"], "cmp": SOURCES["CMP"], "feed": SOURCES["FEED"]}[unit]

        def source(route, field=None, used=None, iteration=None):
            if route[0] == "native":
                return native(route[1], route[2], used, iteration, field)
            if route[0] == "register":
                return SOURCES["RF0X"] if route[2] else ports[route[1]]
            if route[0] == "imm":
                kind, data = route[1]
                if kind == "literal":
                    set_field(fields, "imm", data)
                else:
                    set_field(fields, "imm_sel", data + 1)
                return SOURCES["IMM"]
            raise ValueError(route)

        for op, iteration in ops:
            routes = op.routes
            used = (op.time, iteration)
            if op.kind == "fma":
                fields["fma_en"] = 1
                fields["fma_a"] = source(routes["a"], "fma_a", *used)
                if "exchange_a" in routes:
                    fields["fma_a_exchange"] = 1
                    set_field(fields, "exchange", routes["exchange_a"][1])
                if routes["b"][0] == "one":
                    fields["fma_b_one"] = 1
                else:
                    fields["fma_b"] = source(routes["b"], "fma_b", *used)
                if routes["c"][0] == "zero":
                    fields["fma_c_zero"] = 1
                else:
                    fields["fma_c"] = source(routes["c"], "fma_c", *used)
                fields["fma_neg_prod"] = int(op.attributes["negate_product"])
                fields["fma_neg_c"] = int(op.attributes["negate_addend"])
            elif op.kind == "cmp":
                fields["cmp_en"] = 1
                fields["cmp_op"] = op.attributes["operation"]
                fields["cmp_a"] = source(routes["a"], "cmp_a", *used)
                fields["cmp_b"] = source(routes["b"], "cmp_b", *used)
                if op.attributes["operation"] == CMP_SELECT:
                    fields["lane_mask"] = op.attributes["mask"]
            elif op.kind in ("read", "write"):
                logical = op.attributes["pointer"]
                hardware, base, step = phase.pointers[logical]
                row = base + iteration * step + op.attributes["offset"]
                fields["fd_en"] = 1
                fields["fd_home"] = 1
                fields["ptr_sel"] = hardware
                fields["fd_offset"] = (row - pointer_values[hardware]) % 128
                if op.kind == "write":
                    fields["fd_write"] = 1
                    fields["fd_write_src"] = source(routes["source"], "fd_write_src", *used)
            elif op.kind == "push":
                fields["push_en"] = 1
                fields["push_src"] = source(routes["source"], "push_src", *used)
                fields["push_kind"] = op.attributes["kind"]
                fields["push_last"] = op.attributes["last"]
        for state, iteration in moves:
            fields["rf_write_en"] = 1
            fields["rf_write_addr"] = state.register
            fields["rf_write_src"] = native(state.unit, state.native, state.move, iteration,
                                            "rf_write_src")
        return fields

    def phase(self, phase, name):
        sched = phase.schedule
        ii = phase.ii
        start = phase.prologue
        states = [state for state in sched.values.values() if state.move is not None]

        def entries(absolute):
            ops = []
            for op in phase.graph.ops:
                offset = absolute - op.time
                if offset % ii or offset < 0:
                    continue
                ops.append((op, offset // ii))
            moves = []
            for state in states:
                offset = absolute - state.move
                if offset % ii == 0 and offset // ii >= 0:
                    moves.append((state, offset // ii))
            return ops, moves

        # Prologue: absolute times before the kernel, only iterations that exist
        for absolute in range(start):
            self._emit(self._word(sched, phase, entries(absolute), self.pointers))

        # Kernel. Each stepped pointer takes its own word at the end of the kernel, so a word
        # after one of them sees that pointer stepped already.
        self.assembler.label(name)
        stepping = sorted({(hardware, step) for hardware, base, step in phase.pointers.values()
                           if step})
        if len(stepping) > 2:
            raise ValueError("a phase steps at most two pointers")
        step_word = {hardware: ii - 1 - k for k, (hardware, step) in enumerate(stepping)}
        first = len(self.assembler)
        for word in range(ii):
            values = list(self.pointers)
            for hardware, step in stepping:
                if word > step_word[hardware]:
                    values[hardware] = (values[hardware] + step) % 128
            fields = self._word(sched, phase, entries(start + word), values, kernel=True)
            if word == ii - 2:
                fields.update(loop=LOOP_INNER, target=name, count_sel=phase.count_sel)
            for hardware, step in stepping:
                if word == step_word[hardware]:
                    fields.update(step_sel=hardware, step=step % 128)
            self.assembler.emit(**fields)
        for hardware, step in stepping:
            self.pointers[hardware] = (self.pointers[hardware] + phase.iterations * step) % 128
        return first


def set_field(fields, name, value):
    if name in fields and fields[name] != value:
        raise ValueError(f"field {name} needs {fields[name]} and {value}")
    fields[name] = value


def build(verbose=False):
    """Schedule the phases and lay out the whole program. Returns (assembler, phases)."""
    phases = {
        "distances": Phase(phase_distances(), SCHEDULES["distances"], WORKING, {},
                           {"block": (0, 8, 8), "reference": (3, 0, 0)}, 15, COUNT_DISTANCES),
        "forward": Phase(phase_blocks_forward(FORWARD_COPIES), SCHEDULES["forward"], WORKING,
                         SIGN_REGISTERS, {"block": (0, 0, 8)}, 16, COUNT_BLOCKS),
        "across_forward": Phase(phase_across_forward(), SCHEDULES["across_forward"],
                                ALL_REGISTERS, {}, {"position": (1, 0, 1)}, 8, COUNT_POSITIONS),
        "across_inverse": Phase(phase_across_inverse(), SCHEDULES["across_inverse"],
                                ALL_REGISTERS, {}, {"position": (1, 0, 1)}, 8, COUNT_POSITIONS),
        "inverse": Phase(phase_blocks_inverse(), SCHEDULES["inverse"], WORKING, {},
                         {"block": (2, 0, 8), "park": (3, 0, PARKED)}, 16, COUNT_BLOCKS),
    }
    if verbose:
        for key, phase in phases.items():
            print(f"{key}: II {phase.ii}, iteration {phase.length} words, "
                  f"prologue {phase.prologue}, {phase.iterations} iterations")

    emitter = Emitter()
    for name in ("distances", "forward", "across_forward", "across_inverse", "inverse"):
        emitter.phase(phases[name], name)

    assembler = emitter.assembler
    emit_parked(assembler, 3, emitter.pointers[3], COUNT_PARKED)

    end = assembler.emit()
    assembler.loop_end(end, LOOP_END, 0)
    assembler.emit(push_en=1, push_src="FEED", push_kind=0, push_last=1)
    return assembler, phases


_BUILT = {}


def _built():
    if not _BUILT:
        assembler, phases = build()
        _BUILT["words"] = assembler.assemble()
        _BUILT["labels"] = dict(assembler.labels)
        _BUILT["phases"] = phases
    return _BUILT


def words():
    return list(_built()["words"])


def kernel_start(name):
    return _built()["labels"][name]


if __name__ == "__main__":
    assembler, phases = build(verbose=True)
    print(f"{len(assembler)} words")
