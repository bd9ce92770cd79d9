"""Modulo scheduler that turns one loop iteration of FP16 operations into control words.

An iteration is a graph of bank reads, FMAs, compares, bank writes and pushes. Each value
lives first in its unit's result register (FEED, FMA or CMP), where it can be used while
no newer result of that unit has arrived, and is copied into the register file when a
later or lane-exchanged use needs it. The scheduler places the operations one by one at the
earliest slot where every unit, port and field of the word is free modulo the initiation
interval, then colours the register file.

Two options model a tile with more holding registers. With history, each unit also keeps
its previous result (FMA1, CMP1, FEED1), so a value can be read until the second newer
result of its unit arrives. With exchange_a, FMA operand a takes the lane exchange from
any source, so a butterfly needs no register copy of its row.
"""

from dataclasses import dataclass, field

from isa import SOURCES

LATENCY = {"fma": 5, "cmp": 2, "read": 6}
UNIT_OF_KIND = {"fma": "fma", "cmp": "cmp", "read": "feed"}
RESULT_UNIT = {"fma": "fma", "cmp": "cmp", "read": "feed"}
NATIVE_SOURCE = {"fma": SOURCES["FMA"], "cmp": SOURCES["CMP"], "read": SOURCES["FEED"]}
EXCHANGE_CODE = {0: 0, 1: 1, 2: 2, 4: 3}


class ScheduleError(Exception):
    pass


@dataclass
class Operand:
    kind: str
    value: object = None
    exchange: int = 0
    data: object = None


@dataclass
class Op:
    name: str
    kind: str
    operands: dict = field(default_factory=dict)
    attributes: dict = field(default_factory=dict)
    after: list = field(default_factory=list)
    time: int = None
    routes: dict = field(default_factory=dict)


class Value:
    def __init__(self, op):
        self.op = op

    @property
    def name(self):
        return self.op.name

    def exchanged(self, distance):
        return Operand("value", self, EXCHANGE_CODE[distance])


def operand(item):
    if isinstance(item, Operand):
        return item
    if isinstance(item, Value):
        return Operand("value", item)
    raise TypeError(item)


def constant(name):
    return Operand("const", data=name)


def immediate(bits):
    return Operand("imm", data=("literal", bits))


def threshold(number):
    return Operand("imm", data=("thr", number))


ONE = Operand("one")
MINUS_ZERO = Operand("zero")


class Graph:
    """One iteration of a loop, built in the order in which it should be scheduled."""

    def __init__(self, name):
        self.name = name
        self.ops = []
        self.names = set()

    def _add(self, op):
        if op.name in self.names:
            raise ValueError(f"operation {op.name} defined twice")
        self.names.add(op.name)
        self.ops.append(op)
        return op

    def read(self, name, pointer, offset, before=()):
        """A bank read. before names operations that must issue after it."""
        op = self._add(Op(name, "read", attributes={"pointer": pointer, "offset": offset,
                                                     "before": list(before)}))
        return Value(op)

    def fma(self, name, a, b, c, negate_product=False, negate_addend=False):
        op = self._add(Op(
            name, "fma",
            operands={"a": operand(a), "b": operand(b) if not isinstance(b, Operand) else b,
                      "c": operand(c) if not isinstance(c, Operand) else c},
            attributes={"negate_product": negate_product, "negate_addend": negate_addend},
        ))
        return Value(op)

    def cmp(self, name, operation, a, b, mask=0, register=None):
        """A compare. With register set, the result is copied to that register for good."""
        op = self._add(Op(
            name, "cmp",
            operands={"a": operand(a) if not isinstance(a, Operand) else a,
                      "b": operand(b) if not isinstance(b, Operand) else b},
            attributes={"operation": operation, "mask": mask, "register": register},
        ))
        return Value(op)

    def write(self, name, pointer, offset, source, after=()):
        self._add(Op(
            name, "write", operands={"source": operand(source)},
            attributes={"pointer": pointer, "offset": offset},
            after=[item.name if isinstance(item, Value) else item for item in after],
        ))

    def push(self, name, source, kind, last=0, after=()):
        self._add(Op(
            name, "push", operands={"source": operand(source)},
            attributes={"kind": kind, "last": last}, after=list(after),
        ))


class ValueState:
    def __init__(self, op, time):
        self.op = op
        self.producer = time
        self.native = time + LATENCY[op.kind]
        self.unit = RESULT_UNIT[op.kind]
        self.move = None
        self.last_use = None
        self.register = op.attributes.get("register")
        self.pinned = self.register is not None


class _Cell:
    """Lets the undo log restore an attribute or a dictionary entry like a table entry."""

    def __init__(self, owner, key, attribute):
        self.owner = owner
        self.key = key
        self.attribute = attribute

    def __getitem__(self, index):
        if self.attribute:
            return getattr(self.owner, self.key)
        return self.owner.get(self.key, _MISSING)

    def __setitem__(self, index, value):
        if self.attribute:
            setattr(self.owner, self.key, value)
        elif value is _MISSING:
            self.owner.pop(self.key, None)
        else:
            self.owner[self.key] = value


_MISSING = object()


class ModuloSchedule:
    """Places one graph at initiation interval ii with the given register budget."""

    def __init__(self, graph, ii, registers, constants, hold=4, harmful_floor=0,
                 forced_moves=(), search=None, slack=2, seed=None, history=False,
                 exchange_a=False, push_spacing=1, jitter=3):
        self.graph = graph
        self.jitter = jitter
        self.push_spacing = push_spacing
        self.history_here = True
        self.history = history
        self.exchange_a = exchange_a
        self.windows = {}
        self.window_count = 0
        self.exchange = [0] * ii
        self.ii = ii
        self.registers = list(registers)
        self.constants = dict(constants)
        self.hold = hold
        self.harmful_floor = harmful_floor
        self.forced_moves = set(forced_moves)
        self.search = search or 3 * ii
        self.read_ahead = 12
        self.slack = slack
        self.seed = seed
        self.ops = {op.name: op for op in graph.ops}
        for op in graph.ops:
            op.time = None
            op.routes = {}
        self.consumers = {op.name: [] for op in graph.ops}
        for op in graph.ops:
            for item in op.operands.values():
                if item.kind == "value":
                    self.consumers[item.value.name].append(op)

        self.issue = {unit: [None] * ii for unit in ("fma", "cmp", "feeder", "push")}
        self.blocked = {unit: [0] * ii for unit in ("fma", "cmp", "feed")}
        self.rf_write = [None] * ii
        self.reads = [dict() for _ in range(ii)]
        self.immediate = [None] * ii
        self.mask = [None] * ii
        self.pressure = [0] * ii
        self.values = {}
        self.log = []
        self.failure = None
        self.move_failures = set()
        self.reasons = {}

        # One feeder-free word in every sixteen, counted round the loop
        for slot in range(ii - 1, -1, -16):
            self.issue["feeder"][slot] = "free"

    # Undo log

    def _set(self, table, index, value):
        self.log.append((table, index, table[index]))
        table[index] = value

    def _attr(self, owner, name, value):
        self._set(_Cell(owner, name, True), 0, value)

    def _entry(self, owner, key, value):
        self._set(_Cell(owner, key, False), 0, value)

    def _mark(self):
        return len(self.log)

    def _undo(self, mark):
        while len(self.log) > mark:
            table, index, old = self.log.pop()
            table[index] = old

    # Resources

    def _slot(self, time):
        return time % self.ii

    def _hold(self, state, until):
        """Keep a value in its result register up to time until by blocking its unit."""
        extra = until - state.native
        if extra <= 0:
            return True
        if extra > self.hold:
            return False
        for time in range(state.producer + 1, state.producer + extra + 1):
            slot = self._slot(time)
            occupant = self.issue["feeder" if state.unit == "feed" else state.unit][slot]
            if state.unit == "feed":
                if occupant not in (None, "free") and self.ops[occupant].kind == "read":
                    return False
            elif occupant is not None:
                return False
            self._set(self.blocked[state.unit], slot, self.blocked[state.unit][slot] + 1)
        return True

    def _arrivals(self, unit, start, end):
        """Results of unit that arrive in (start, end], modulo the interval."""
        length = end - start
        count = 0
        for op in self.graph.ops:
            if op.time is None or UNIT_OF_KIND.get(op.kind) != unit:
                continue
            if (op.time + LATENCY[op.kind] - start - 1) % self.ii < length:
                count += 1
        return count

    def previous(self, unit, start, end, iteration=None):
        """Number of results of unit that arrive in (start, end] in steady state, or, with
        iteration given, counting only instances of iteration 0 on for a use of that
        iteration."""
        count = 0
        for op in self.graph.ops:
            if op.time is None or UNIT_OF_KIND.get(op.kind) != unit:
                continue
            arrival = op.time + LATENCY[op.kind]
            for k in range(-4, 5):
                if start < arrival + k * self.ii <= end:
                    if iteration is None or k >= -iteration:
                        count += 1
        return count

    def _window(self, state, until):
        """Keep a value in its unit's result or previous-result register up to until."""
        if until - state.native >= self.ii:
            return False
        if self._arrivals(state.unit, state.native, until) > 1:
            return False
        self.window_count += 1
        self._entry(self.windows, self.window_count, (state.unit, state.native, until))
        return True

    def _window_allows(self, unit, arrival):
        """The results now placed, this one included, leave every window of unit at most
        one newer result."""
        for window_unit, start, end in self.windows.values():
            if window_unit != unit or (arrival - start - 1) % self.ii >= end - start:
                continue
            if self._arrivals(unit, start, end) > 1:
                return False
        return True

    def _keep(self, state, until):
        if until <= state.native:
            return True
        if self.history and self.history_here:
            mark = self._mark()
            if self._window(state, until):
                return True
            self._undo(mark)
        return self._hold(state, until)

    def _occupy(self, start, end):
        for time in range(start, end + 1):
            slot = self._slot(time)
            if self.pressure[slot] >= len(self.registers):
                return False
            self._set(self.pressure, slot, self.pressure[slot] + 1)
        return True

    def _use_register(self, state, time):
        if state.pinned or time <= state.last_use:
            return True
        if time - state.move > self.ii:
            return False
        if not self._occupy(state.last_use + 1, time):
            return False
        self._attr(state, "last_use", time)
        return True

    def _new_move(self, state, before):
        for move in range(state.native, min(before, state.native + self.hold + 1)):
            mark = self._mark()
            if (self.rf_write[self._slot(move)] is None and self._keep(state, move)
                    and (state.pinned or self._occupy(move + 1, move + 1))):
                self._set(self.rf_write, self._slot(move), state.op.name)
                self._attr(state, "move", move)
                self._attr(state, "last_use", move + 1)
                return True
            self._undo(mark)
        return False

    def _route(self, item, time, slot_reads):
        if item.kind == "const":
            slot_reads.append((("const", item.data), item.exchange))
            return ("register", ("const", item.data), item.exchange)
        if item.kind in ("imm", "one", "zero"):
            return (item.kind, item.data)
        state = self.values.get(item.value.name)
        if state is None or time < state.native:
            return None
        key = ("value", item.value.name)
        if item.exchange == 0:
            if time == state.native:
                return ("native", state.unit, state.native)
            if state.move is not None and state.move < time:
                if self._use_register(state, time):
                    slot_reads.append((key, 0))
                    return ("register", key, 0)
                self._why("pressure")
                return None
            mark = self._mark()
            if self._keep(state, time):
                return ("native", state.unit, state.native)
            self._undo(mark)
        if state.move is None and not self._new_move(state, time):
            self.failure = item.value.name
            self.move_failures.add(item.value.name)
            self._why("no move")
            return None
        if state.move >= time:
            return None
        if not self._use_register(state, time):
            self._why("pressure")
            return None
        slot_reads.append((key, item.exchange))
        return ("register", key, item.exchange)

    def _check_reads(self, slot, new_reads, exchange=0):
        reads = {key: set(codes) for key, codes in self.reads[slot].items()}
        for key, code in new_reads:
            reads.setdefault(key, set()).add(code)
        if len(reads) > 3:
            return False
        exchanged = [key for key, codes in reads.items() if any(codes)]
        if len(exchanged) > 1:
            return False
        codes = {code for key in exchanged for code in reads[key] if code}
        codes |= {code for code in (exchange, self.exchange[slot]) if code}
        if len(codes) > 1:
            return False
        self._set(self.reads, slot, reads)
        if exchange:
            self._set(self.exchange, slot, exchange)
        return True

    def _why(self, reason):
        self.reasons[reason] = self.reasons.get(reason, 0) + 1
        return False

    def _place(self, op, time):
        slot = self._slot(time)
        mark = self._mark()
        for name in op.attributes.get("before", ()):
            other = self.ops[name]
            if other.time is not None and time >= other.time:
                return self._why("order")
        if op.kind == "read":
            if self.issue["feeder"][slot] is not None or self.blocked["feed"][slot]:
                return self._why("feeder")
            unit = "feeder"
        else:
            unit = {"fma": "fma", "cmp": "cmp", "write": "feeder", "push": "push"}[op.kind]
            if self.issue[unit][slot] is not None:
                return self._why(unit)
            if unit in ("fma", "cmp") and self.blocked[unit][slot]:
                return self._why("blocked " + unit)
        self._set(self.issue[unit], slot, op.name)

        slot_reads = []
        routes = {}
        exchange = 0
        self.history_here = op.kind != "push"
        for role, item in op.operands.items():
            if (self.exchange_a and op.kind == "fma" and role == "a" and item.kind == "value"
                    and item.exchange):
                exchange = item.exchange
                item = Operand(item.kind, item.value, 0, item.data)
            route = self._route(item, time, slot_reads)
            if route is None:
                self._undo(mark)
                return self._why("route")
            routes[role] = route
            if route[0] == "imm":
                if self.immediate[slot] is not None and self.immediate[slot] != item.data:
                    self._undo(mark)
                    return False
                self._set(self.immediate, slot, item.data)
        if op.kind == "cmp" and op.attributes["operation"] == 4:
            if self.mask[slot] is not None and self.mask[slot] != op.attributes["mask"]:
                self._undo(mark)
                return False
            self._set(self.mask, slot, op.attributes["mask"])
        if not self._check_reads(slot, slot_reads, exchange):
            self._undo(mark)
            return self._why("ports")
        if exchange:
            routes["exchange_a"] = ("exchange", exchange)

        self._attr(op, "time", time)
        self._attr(op, "routes", routes)
        unit = UNIT_OF_KIND.get(op.kind)
        if self.history and unit and not self._window_allows(unit, time + LATENCY[op.kind]):
            self._undo(mark)
            return self._why("history")
        for role, item in op.operands.items():
            if item.kind != "value" or routes[role][0] != "native":
                continue
            state = self.values[item.value.name]
            if state.move is not None:
                continue
            if self.history:
                continue
            if any(other.time is None for other in self.consumers[item.value.name] if other is not op):
                self._new_move(state, time + 1)
        if op.kind in LATENCY:
            state = ValueState(op, time)
            self._entry(self.values, op.name, state)
            exchanged_use = any(
                item.kind == "value" and item.value.name == op.name and item.exchange
                and not (self.exchange_a and consumer.kind == "fma" and role == "a")
                for consumer in self.consumers[op.name]
                for role, item in consumer.operands.items()
            )
            if op.name in self.forced_moves or exchanged_use or state.pinned:
                if not self._new_move(state, time + 10 ** 6):
                    self._undo(mark)
                    return False
        return True

    # Driver

    def _earliest(self, op):
        earliest = 0
        for item in op.operands.values():
            if item.kind != "value":
                continue
            producer = item.value.op
            if producer.kind == "read" and producer.time is None:
                earliest = max(earliest, LATENCY["read"])
                continue
            state = self.values.get(producer.name)
            if state is None:
                return None
            earliest = max(earliest, state.native)
        for name in op.after:
            other = self.ops[name]
            if other.time is None:
                return None
            gap = self.push_spacing if op.kind == other.kind == "push" else 1
            earliest = max(earliest, other.time + gap)
        if op.kind in ("write", "push"):
            earliest = max(earliest, self.harmful_floor)
        return earliest

    def _place_with_reads(self, op, time):
        mark = self._mark()
        for item in op.operands.values():
            if item.kind != "value" or item.value.op.kind != "read":
                continue
            read = item.value.op
            if read.time is not None:
                continue
            floor = 0
            for name in read.after:
                other = self.ops[name]
                if other.time is None:
                    self._undo(mark)
                    return False
                floor = max(floor, other.time + 1)
            placed = False
            for back in range(0, self.read_ahead + 1):
                start = time - LATENCY["read"] - back
                if start < floor:
                    break
                if self._place(read, start):
                    placed = True
                    break
            if not placed:
                self._undo(mark)
                return False
        if self._place(op, time):
            return True
        self._undo(mark)
        return False

    def _heights(self, ops):
        names = {op.name for op in ops}
        heights = {}
        for op in reversed(ops):
            best = 0
            for consumer in self.consumers[op.name]:
                if consumer.name in names:
                    best = max(best, heights[consumer.name] + LATENCY.get(op.kind, 1))
            heights[op.name] = best
        return heights

    def _urgent(self, op, time):
        """An operand of op is in its result register now and has no register copy."""
        for item in op.operands.values():
            if item.kind != "value":
                continue
            state = self.values.get(item.value.name)
            if state is not None and state.move is None and state.native == time:
                return True
        return False

    def _latest(self, ops):
        """Latest start of each operation in a schedule with latencies only."""
        names = {op.name for op in ops}
        earliest = {}
        for op in ops:
            start = 0
            for item in op.operands.values():
                if item.kind == "value" and item.value.name in names:
                    producer = item.value.op
                    start = max(start, earliest[producer.name] + LATENCY[producer.kind])
            for name in op.after:
                if name in names:
                    start = max(start, earliest[name] + 1)
            earliest[op.name] = start
        length = max(earliest.values()) + 1
        latest = {}
        for op in reversed(ops):
            end = length - 1
            for consumer in self.consumers[op.name]:
                if consumer.name in names:
                    end = min(end, latest[consumer.name] - LATENCY[op.kind])
            for other in ops:
                if op.name in other.after and other.name in latest:
                    end = min(end, latest[other.name] - 1)
            latest[op.name] = end
        return latest

    def _frees(self, op):
        """Register copies whose last use op would be."""
        count = 0
        for item in op.operands.values():
            if item.kind != "value":
                continue
            state = self.values.get(item.value.name)
            if state is None or state.move is None:
                continue
            if all(other.time is not None for other in self.consumers[item.value.name] if other is not op):
                count += 1
        return count

    def run(self):
        order = {op.name: index for index, op in enumerate(self.graph.ops)}
        groups = sorted({op.attributes.get("group", 0) for op in self.graph.ops})
        for group in groups:
            ops = [op for op in self.graph.ops if op.attributes.get("group", 0) == group]
            heights = self._heights(ops)
            latest = self._latest(ops)
            if self.seed is not None:
                import random
                generator = random.Random(self.seed)
                slack = {op.name: generator.randrange(0, 2 * self.slack + 2) for op in ops}
                jitter = {op.name: generator.random() * self.jitter for op in ops}
            else:
                slack = {op.name: self.slack for op in ops}
                jitter = {op.name: 0 for op in ops}
            self._run_group(group, heights, latest, slack, jitter, order)
        self._finish()
        return self

    def _run_group(self, group, heights, latest, slack, jitter, order):
        waiting = [op for op in self.graph.ops
                   if op.kind != "read" and op.attributes.get("group", 0) == group]
        ready_since = {}
        time = 0
        while waiting:
            candidates = []
            for op in waiting:
                earliest = self._earliest(op)
                if earliest is None or earliest > time:
                    continue
                if time < latest[op.name] - slack[op.name] and not self._frees(op):
                    continue
                candidates.append(op)
            candidates.sort(key=lambda op: (not self._urgent(op, time), -self._frees(op),
                                            latest[op.name] + jitter[op.name],
                                            -heights[op.name], order[op.name]))
            for op in candidates:
                ready_since.setdefault(op.name, time)
                self.failure = None
                if self._place_with_reads(op, time):
                    waiting.remove(op)
                    continue
                if time - ready_since[op.name] > self.search:
                    error = ScheduleError(
                        f"{self.graph.name}: cannot place {op.name} at II {self.ii} {self.reasons}")
                    error.value = self.failure
                    error.values = set(self.move_failures)
                    raise error
            time += 1

    def _finish(self):
        for op in self.graph.ops:
            if op.time is None:
                raise ScheduleError(f"{op.name} is never used")
        moves = [state.move for state in self.values.values() if state.move is not None]
        self.length = max([op.time for op in self.graph.ops] + moves) + 1
        pushes = [op.time for op in self.graph.ops if op.kind == "push"]
        if pushes and max(pushes) - min(pushes) >= self.ii:
            raise ScheduleError(f"{self.graph.name}: pushes of one iteration span more than II")
        self._allocate()
        return self

    # Register colouring

    def _allocate(self):
        intervals = []
        for state in self.values.values():
            if state.move is not None and not state.pinned:
                intervals.append((state.move + 1, state.last_use, state))
        intervals.sort(key=lambda item: (item[0] % self.ii, item[1] - item[0]))
        busy = {register: [] for register in self.registers}

        def overlaps(a_start, a_end, b_start, b_end):
            for shift in (-2 * self.ii, -self.ii, 0, self.ii, 2 * self.ii):
                if a_start <= b_end + shift and b_start + shift <= a_end:
                    return True
            return False

        budget = [200000]

        def assign(index):
            if index == len(intervals):
                return True
            budget[0] -= 1
            if budget[0] < 0:
                return False
            start, end, state = intervals[index]
            for register in self.registers:
                if all(not overlaps(start, end, s, e) for s, e in busy[register]):
                    busy[register].append((start, end))
                    state.register = register
                    if assign(index + 1):
                        return True
                    busy[register].pop()
            state.register = None
            return False

        if not assign(0):
            raise ScheduleError(f"{self.graph.name}: register colouring fails at II {self.ii}")


def attempt(graph, ii, registers, constants, hold=4, attempts=30, slack=2, seed=None,
            **options):
    """One schedule at exactly ii, or None. Learns which values need early register copies.

    Writes and pushes are kept in the last II of the iteration, so that the extra partial
    iteration run at the end of the loop does no harm.
    """
    forced = set()
    floor = 0
    for _ in range(attempts):
        try:
            result = ModuloSchedule(graph, ii, registers, constants, hold=hold,
                                    harmful_floor=floor, forced_moves=forced,
                                    slack=slack, seed=seed, **options).run()
        except ScheduleError as error:
            new = (getattr(error, "values", set()) | {getattr(error, "value", None)}) - forced - {None}
            if not new:
                return None
            forced |= new
            continue
        start = max(0, result.length - ii)
        harmful = [op for op in graph.ops if op.kind in ("write", "push") and op.time < start]
        if not harmful:
            return result
        floor = start
    return None


def search(graph, first, last, registers, constants, seeds=200, hold=4, slack=2, **options):
    """Smallest II in [first, last] that some seed reaches, as (ii, seed)."""
    for ii in range(first, last + 1):
        for seed in [None] + list(range(seeds)):
            if attempt(graph, ii, registers, constants, hold=hold, seed=seed, slack=slack,
                       **options) is not None:
                return ii, seed
    return None


def schedule(graph, ii, registers, constants, seed=None, slack=2, hold=4, **options):
    result = attempt(graph, ii, registers, constants, hold=hold, seed=seed, slack=slack,
                     **options)
    if result is None:
        raise ScheduleError(f"{graph.name}: no schedule at II {ii} with seed {seed}")
    return result
