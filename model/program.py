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
the block's eight rows, where x0 is the same pixel of block 0. Rows r, r + 4 go to running
sum r mod 4, and the four sums are added as (0 + 1) + (2 + 3). The receiver adds the lanes.

Order of the pushed rows of a tile: the distance rows of blocks 1 to 15, rows 0 to 6 of
blocks 0 to 15, then row 7 of blocks 0 to 15, the last of them with the last flag.

The loops are software pipelined by model/schedule.py. SCHEDULES holds the interval and
search settings that schedule.search found for each loop, so that the build is fixed.
"""

from fp16 import CMP_PASS, CMP_SELECT, CMP_THRESHOLD, from_float
from isa import SOURCES, Assembler, LOOP_END, LOOP_INNER
from schedule import (
    MINUS_ZERO,
    NATIVE_SOURCE,
    ONE,
    Graph,
    constant,
    immediate,
    schedule,
    threshold,
)

BLOCKS = 16
ROWS = 8

# Initiation interval and search seed of each loop, found by schedule.search
SCHEDULES = {
    "distances": (34, None, 2, 2),
    "forward": (35, None, 2, 4),
    "across_forward": (51, 0, 6, 2),
    "across_inverse": (46, None, 2, 4),
    "inverse": (51, 0, 10, 4),
    "last": (2, None, 2, 4),
}

# Loop counts that the configuration must load
LOOP_COUNTS = {4: 16, 5: 8, 6: 15}
COUNT_BLOCKS = 0
COUNT_POSITIONS = 1
COUNT_LAST_ROWS = 2

# Registers 5 to 7 keep the lane sign rows while the lane transforms run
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
    """The three lane sign rows, built from immediates into registers 5 to 7."""
    one = graph.cmp(f"{prefix}_one", CMP_PASS, imm(1.0), imm(1.0))
    graph.sign_values = {}
    for name, mask in (("sign1", 0x55), ("sign2", 0x33)):
        graph.sign_values[int(name[4:])] = graph.cmp(
            f"{prefix}_{name}", CMP_SELECT, imm(-1.0), one, mask,
            register=SIGN_REGISTERS[name])


def add_distance(graph):
    """Distance row of the block against block 0."""
    totals = [None] * 4
    for r in range(ROWS):
        x = graph.read(f"x{r}", "block", r)
        y = graph.read(f"y{r}", "reference", r)
        difference = graph.fma(f"difference{r}", x, ONE, y, negate_addend=True)
        copy = graph.cmp(f"copy{r}", CMP_PASS, difference, difference)
        previous = totals[r % 4]
        totals[r % 4] = graph.fma(f"total{r}", copy, copy,
                                  MINUS_ZERO if previous is None else previous)
    low = graph.fma("total_low", totals[0], ONE, totals[1])
    high = graph.fma("total_high", totals[2], ONE, totals[3])
    distance = graph.fma("distance", low, ONE, high)
    graph.push("distance_row", distance, kind=1)


def phase_distances():
    """Distance row of one block against block 0. It also builds the lane sign rows, which
    the transform of the next loop reads from registers 6 and 7."""
    graph = Graph("distances")
    build_signs(graph, "distances")
    add_distance(graph)
    return graph


def phase_blocks_forward():
    """Transform along the rows and the lanes of one block, written back in place."""
    graph = Graph("forward_blocks")
    x = [graph.read(f"x{r}", "block", r) for r in range(ROWS)]
    s1 = [graph.fma(f"s1_{k}", x[2 * k], ONE, x[2 * k + 1]) for k in range(4)]
    t1 = [graph.fma(f"t1_{k}", x[2 * k], ONE, x[2 * k + 1], negate_product=True) for k in range(4)]
    s2 = [graph.fma(f"s2_{k}", s1[2 * k], ONE, s1[2 * k + 1]) for k in range(2)]
    t2 = [graph.fma(f"t2_{k}", s1[2 * k], ONE, s1[2 * k + 1], negate_product=True) for k in range(2)]
    unit2 = forward_lanes(graph, "unit2", t1)
    unit1 = forward_lanes(graph, "unit1", [s2[0], s2[1], t2[0], t2[1]])
    for position, value in enumerate(unit1 + unit2):
        graph.write(f"write{position}", "block", position, value, after=[x[position]])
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
    """Inverse along lanes and rows of one block, pushing rows 0 to 6 and parking row 7."""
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
    for k in range(4):
        low = graph.fma(f"x{2 * k}", s1[k], imm(0.5), unit2[k], negate_addend=True)
        high = graph.fma(f"x{2 * k + 1}", s1[k], imm(0.5), unit2[k])
        graph.push(f"push{2 * k}", low, kind=0, after=[f"push{2 * k - 1}"] if k else [])
        if k < 3:
            graph.push(f"push{2 * k + 1}", high, kind=0, after=[f"push{2 * k}"])
        else:
            graph.write("park7", "block", 7, high, after=[rows[7]])
    return graph


def phase_last_rows():
    """Row 7 of blocks 0 to 14. The east port takes one row a cycle for all eight tiles, so
    these pushes fill the queues and the core waits on them."""
    graph = Graph("last_rows")
    value = graph.read("row7", "block", 7)
    graph.push("push7", value, kind=0)
    return graph


class Phase:
    def __init__(self, graph, settings, registers, constants, pointers, iterations, count_sel):
        ii, seed, slack, hold = settings
        self.graph = graph
        self.iterations = iterations
        self.count_sel = count_sel
        self.pointers = pointers
        self.schedule = schedule(graph, ii, registers, constants, seed=seed, slack=slack,
                                 hold=hold)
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

    def _word(self, sched, phase, entries, pointer_values):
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

        def source(route):
            if route[0] == "native":
                return {"fma": SOURCES["FMA"], "cmp": SOURCES["CMP"], "feed": SOURCES["FEED"]}[route[1]]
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
            if op.kind == "fma":
                fields["fma_en"] = 1
                fields["fma_a"] = source(routes["a"])
                if routes["b"][0] == "one":
                    fields["fma_b_one"] = 1
                else:
                    fields["fma_b"] = source(routes["b"])
                if routes["c"][0] == "zero":
                    fields["fma_c_zero"] = 1
                else:
                    fields["fma_c"] = source(routes["c"])
                fields["fma_neg_prod"] = int(op.attributes["negate_product"])
                fields["fma_neg_c"] = int(op.attributes["negate_addend"])
            elif op.kind == "cmp":
                fields["cmp_en"] = 1
                fields["cmp_op"] = op.attributes["operation"]
                fields["cmp_a"] = source(routes["a"])
                fields["cmp_b"] = source(routes["b"])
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
                    fields["fd_write_src"] = source(routes["source"])
            elif op.kind == "push":
                fields["push_en"] = 1
                fields["push_src"] = source(routes["source"])
                fields["push_kind"] = op.attributes["kind"]
                fields["push_last"] = op.attributes["last"]
        for state, _ in moves:
            fields["rf_write_en"] = 1
            fields["rf_write_addr"] = state.register
            fields["rf_write_src"] = NATIVE_SOURCE[state.op.kind]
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

        # Kernel
        self.assembler.label(name)
        stepping = [(hardware, step) for hardware, base, step in phase.pointers.values() if step]
        if len(set(stepping)) > 1:
            raise ValueError("a phase steps one pointer")
        first = len(self.assembler)
        for word in range(ii):
            fields = self._word(sched, phase, entries(start + word), self.pointers)
            if word == ii - 2:
                fields.update(loop=LOOP_INNER, target=name, count_sel=phase.count_sel)
            if word == ii - 1 and stepping:
                fields.update(step_sel=stepping[0][0], step=stepping[0][1] % 128)
            self._emit(fields)
        if stepping:
            hardware, step = stepping[0]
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
                           {"block": (0, 8, 8), "reference": (3, 0, 0)}, 15, COUNT_LAST_ROWS),
        "forward": Phase(phase_blocks_forward(), SCHEDULES["forward"], WORKING, SIGN_REGISTERS,
                         {"block": (0, 0, 8)}, 16, COUNT_BLOCKS),
        "across_forward": Phase(phase_across_forward(), SCHEDULES["across_forward"],
                                ALL_REGISTERS, {}, {"position": (1, 0, 1)}, 8, COUNT_POSITIONS),
        "across_inverse": Phase(phase_across_inverse(), SCHEDULES["across_inverse"],
                                ALL_REGISTERS, {}, {"position": (1, 0, 1)}, 8, COUNT_POSITIONS),
        "inverse": Phase(phase_blocks_inverse(), SCHEDULES["inverse"], WORKING, {},
                         {"block": (2, 0, 8)}, 16, COUNT_BLOCKS),
        "last": Phase(phase_last_rows(), SCHEDULES["last"], WORKING, {},
                      {"block": (2, 0, 8)}, 15, COUNT_LAST_ROWS),
    }
    if verbose:
        for key, phase in phases.items():
            print(f"{key}: II {phase.ii}, iteration {phase.length} words, "
                  f"prologue {phase.prologue}, {phase.iterations} iterations")

    emitter = Emitter()
    for name in ("distances", "forward", "across_forward", "across_inverse", "inverse", "last"):
        emitter.phase(phases[name], name)

    # The last loop leaves row 7 of block 15 in the feeder register for two words, and the
    # word after the end word pushes it with the last flag.
    assembler = emitter.assembler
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
