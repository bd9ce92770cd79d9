"""Cycle-level model of the engine core and of the west-stream rules that feed it.

The sequencer's word sequence depends only on the store and the loop counts, so each pass
first expands it, then steps the eight tiles through it cycle by cycle with the fixed
latencies of the tile, the feeders and the banks. The core runs as if run and chain_run
were always high, because freezing changes no result. Each tile's pushed rows are kept in
push order, since the order between tiles on the east port is free.
"""

from dataclasses import dataclass, field

from fp16 import compare_row, fma_row
from isa import LOOP_END, LOOP_NONE, PREVIOUS_FIELDS, STORE_WORDS, decode, issue

TILES = 8
LANES = 8
BANK_ROWS = 256
HALF_ROWS = 128
PASS_BEATS = 1024
DRAIN_CYCLES = 16
QUEUE_ROWS = 22
MERGER_ROWS = 8
FAIR_CHAIN = True

ZERO_ROW = (0,) * LANES

EXCHANGE_DISTANCE = (0, 1, 2, 4)

PACKET_DATA = 0
PACKET_CONTROL = 1
PACKET_CONFIG = 2


@dataclass
class Beat:
    data: int
    last: bool = False
    kind: int = 0


@dataclass
class PassRecord:
    index: int
    words: int
    cycles: int
    pushes: list
    feeder_accesses: int
    fma_issues: int


@dataclass
class StreamResult:
    rows: list = field(default_factory=lambda: [[] for _ in range(TILES)])
    passes: list = field(default_factory=list)
    bank_conflict: bool = False


def row_from_int(value):
    return tuple((value >> (16 * lane)) & 0xFFFF for lane in range(LANES))


def row_to_int(row):
    value = 0
    for lane, bits in enumerate(row):
        value |= bits << (16 * lane)
    return value


def stored_field(stored, name):
    if isinstance(stored, dict):
        return stored.get(name, 0)
    return decode(stored)[name]


def expand(store, loop_counts, immediates, current_half, limit=100000):
    """Issued words of one pass in order, as the sequencer sends them to tile 0."""
    pointers = [0, 0, 0, 0]
    counters = [0, 0, 0]
    address = 0
    jump = None
    ending = False
    words = []

    # Last pass of the inner, outer and third loop. A flag is set by the jump into the last
    # pass and cleared by the loop end that does not jump, each from the word after the
    # delay slot, so a loop of one pass never sets it. A push_last_final word needs the
    # inner and outer flags, and the third with loop_third set.
    final = [False, False, False]
    final_next = None
    while True:
        stored = store[address]
        levels = 3 if stored_field(stored, "loop_third") else 2
        fields = issue(stored, pointers, current_half, immediates, final=all(final[:levels]))
        words.append(fields)
        if final_next is not None:
            final = final_next
            final_next = None
        if len(words) > limit:
            raise RuntimeError("program does not end")

        step_sel = fields["step_sel"]
        pointers[step_sel] = (pointers[step_sel] + fields["step"]) % HALF_ROWS
        for pointer in range(4):
            if (fields["clear"] >> pointer) & 1:
                pointers[pointer] = 0

        if ending:
            return words
        following = (address + 1) % STORE_WORDS
        if jump is not None:
            following = jump
            jump = None
        loop = fields["loop"]
        if loop in (1, 2):
            counter = 2 if loop == 2 and fields["loop_third"] else loop - 1
            limit_count = loop_counts[fields["count_sel"]] - 1
            final_next = list(final)
            if counters[counter] < limit_count:
                counters[counter] += 1
                jump = fields["target"]
                final_next[counter] = counters[counter] == limit_count
            else:
                counters[counter] = 0
                final_next[counter] = False
        elif loop == LOOP_END:
            ending = True
        address = following


def exchanged(row, word):
    distance = EXCHANGE_DISTANCE[word["exchange"]]
    return tuple(row[lane ^ distance] for lane in range(LANES))


class Tile:
    def __init__(self, number):
        self.number = number
        self.registers = [ZERO_ROW] * 8
        self.fma_result = ZERO_ROW
        self.cmp_result = ZERO_ROW
        self.feed = ZERO_ROW
        self.fma_previous = ZERO_ROW
        self.cmp_previous = ZERO_ROW
        self.feed_previous = ZERO_ROW
        self.pushes = []

    def source(self, code, word, ports, previous=0):
        if code <= 2:
            return ports[code]
        if code == 3:
            return exchanged(ports[0], word)
        if code == 4:
            return self.fma_previous if previous else self.fma_result
        if code == 5:
            return self.cmp_previous if previous else self.cmp_result
        if code == 6:
            return self.feed_previous if previous else self.feed
        return (word["imm"],) * LANES

    def operand(self, name, word, ports):
        previous = word[PREVIOUS_FIELDS[name]] if name in PREVIOUS_FIELDS else 0
        return self.source(word[name], word, ports, previous)

    def take_fma(self, row):
        self.fma_previous = self.fma_result
        self.fma_result = row

    def take_cmp(self, row):
        self.cmp_previous = self.cmp_result
        self.cmp_result = row

    def take_feed(self, row):
        self.feed_previous = self.feed
        self.feed = row


class Engine:
    """Banks, control store and registers of one engine, kept across passes."""

    def __init__(self):
        self.store = [0] * STORE_WORDS
        self.banks = [[ZERO_ROW] * BANK_ROWS for _ in range(TILES)]
        self.read_registers = [ZERO_ROW] * TILES
        self.tiles = [Tile(number) for number in range(TILES)]
        self.current_half = 0
        self.bank_conflict = False
        self.pass_count = 0

    def reset(self):
        """What rst_n clears. The banks, the control store and the register files stay."""
        self.current_half = 0
        self.bank_conflict = False
        self.pass_count = 0
        for tile in self.tiles:
            tile.fma_result = ZERO_ROW
            tile.cmp_result = ZERO_ROW
            tile.fma_previous = ZERO_ROW
            tile.cmp_previous = ZERO_ROW

    def run_pass(self, groups, store, registers):
        """Run one pass. groups[k] holds the 128 rows of tile k's group."""
        self.current_half ^= 1
        base = self.current_half * HALF_ROWS
        for bank in range(TILES):
            for row in range(HALF_ROWS):
                self.banks[bank][base + row] = groups[bank][row]

        immediates = (registers.get(0, 0), registers.get(1, 0), registers.get(2, 0))
        loop_counts = tuple(registers.get(4 + n, 0) & 0xFF for n in range(4))
        words = expand(store, loop_counts, immediates, self.current_half)
        length = len(words)

        fma_pending = [dict() for _ in range(TILES)]
        cmp_pending = [dict() for _ in range(TILES)]
        feed_pending = [dict() for _ in range(TILES)]
        accesses = {}
        pushes = [[] for _ in range(TILES)]
        feeder_accesses = 0
        fma_issues = 0

        for cycle in range(length + TILES + 8):
            writes = []
            for tile in self.tiles:
                index = cycle - tile.number
                if not 0 <= index < length:
                    continue
                word = words[index]
                ports = (
                    tile.registers[word["rf_read0"]],
                    tile.registers[word["rf_read1"]],
                    tile.registers[word["rf_read2"]],
                )
                number = tile.number
                if word["fma_en"]:
                    operand_a = tile.operand("fma_a", word, ports)
                    if word["fma_a_exchange"]:
                        operand_a = exchanged(operand_a, word)
                    result = fma_row(
                        operand_a,
                        tile.operand("fma_b", word, ports),
                        tile.operand("fma_c", word, ports),
                        negate_product=word["fma_neg_prod"],
                        negate_addend=word["fma_neg_c"],
                        b_one=word["fma_b_one"],
                        c_zero=word["fma_c_zero"],
                    )
                    fma_pending[number][cycle + 4] = result
                    if number == 0:
                        fma_issues += 1
                if word["cmp_en"]:
                    result = compare_row(
                        word["cmp_op"],
                        tile.operand("cmp_a", word, ports),
                        tile.operand("cmp_b", word, ports),
                        word["lane_mask"],
                    )
                    cmp_pending[number][cycle + 1] = result
                if word["fd_en"]:
                    bank = number if word["fd_home"] else word["fd_bank"]
                    data = tile.operand("fd_write_src", word, ports) if word["fd_write"] else None
                    accesses.setdefault(cycle + 2, []).append(
                        (number, bank, word["fd_row"], bool(word["fd_write"]), data)
                    )
                    if number == 0:
                        feeder_accesses += 1
                if word["push_en"]:
                    row = tile.operand("push_src", word, ports)
                    pushes[number].append((cycle, row, word["push_kind"], word["push_last"]))
                if word["rf_write_en"]:
                    writes.append((tile, word["rf_write_addr"], tile.operand("rf_write_src", word, ports)))

            # Banks at the end of the cycle, lowest tile first
            by_bank = {}
            for request in accesses.pop(cycle, []):
                by_bank.setdefault(request[1], []).append(request)
            for bank, requests in by_bank.items():
                requests.sort(key=lambda request: request[0])
                winner = requests[0]
                if len(requests) > 1:
                    self.bank_conflict = True
                if winner[3]:
                    self.banks[bank][winner[2]] = winner[4]
                else:
                    self.read_registers[bank] = self.banks[bank][winner[2]]
                    feed_pending[winner[0]][cycle + 3] = self.read_registers[bank]
                for loser in requests[1:]:
                    if not loser[3]:
                        feed_pending[loser[0]][cycle + 3] = self.read_registers[bank]

            # Registers at the end of the cycle
            for tile, address, value in writes:
                tile.registers[address] = value
            for tile in self.tiles:
                number = tile.number
                if cycle in fma_pending[number]:
                    tile.take_fma(fma_pending[number].pop(cycle))
                if cycle in cmp_pending[number]:
                    tile.take_cmp(cmp_pending[number].pop(cycle))
                if cycle in feed_pending[number]:
                    tile.take_feed(feed_pending[number].pop(cycle))

        self.pass_count += 1
        record = PassRecord(
            index=self.pass_count - 1,
            words=length,
            cycles=length + DRAIN_CYCLES,
            pushes=pushes,
            feeder_accesses=feeder_accesses,
            fma_issues=fma_issues,
        )
        return record

    def run_stream(self, beats):
        """Apply a west stream. A packet reaches the first pass whose last data beat follows it."""
        result = StreamResult()
        pending = {}
        store = list(self.store)
        data_count = 0
        groups = [[ZERO_ROW] * HALF_ROWS for _ in range(TILES)]
        packet_kind = None
        packet_beat = 0

        for beat in beats:
            if packet_kind is None:
                packet_kind = beat.kind
                packet_beat = 0
            if packet_kind == PACKET_DATA:
                groups[data_count % TILES][data_count // TILES] = row_from_int(beat.data)
                data_count += 1
                if data_count == PASS_BEATS:
                    self.store = list(store)
                    record = self.run_pass(groups, store, dict(pending))
                    result.passes.append(record)
                    for tile in range(TILES):
                        result.rows[tile].extend(
                            (row, kind, last) for _, row, kind, last in record.pushes[tile]
                        )
                    data_count = 0
                    groups = [[ZERO_ROW] * HALF_ROWS for _ in range(TILES)]
            elif packet_kind == PACKET_CONTROL:
                store[packet_beat % STORE_WORDS] = beat.data
            elif packet_kind == PACKET_CONFIG:
                number = beat.data & 0xFF
                value = (beat.data >> 16) & 0xFFFF
                if number in (0, 1, 2):
                    pending[number] = value
                elif number in (4, 5, 6, 7):
                    pending[number] = value & 0xFF
            packet_beat += 1
            if beat.last:
                packet_kind = None
        self.store = list(store)
        result.bank_conflict = self.bank_conflict
        return result


@dataclass
class EastRecord:
    """Wall cycles of each pass, the cycles of each in which the core was stopped, and the
    number of rows that left on the east port."""

    wall: list
    stopped: list
    rows: int


def simulate_east(records, queue_rows=QUEUE_ROWS, fair=FAIR_CHAIN, stop=None, ready=None):
    """Step the output queues, the result chain, the merger and the core stop edge by edge,
    with m_axis_tready held high unless ready gives it.

    Passes run back to back, each from the running cycle after the previous one ends, so
    rows left in the queues at the end of a pass drain into the next. The rules are those of
    the RTL: a queue's nearly_full register samples an occupancy of queue_rows - 3 or more
    (19 in the RTL's 22-row queue), the top registers the OR of the flags into run and
    each tile registers run again, so three more running edges can push after a queue
    reaches that count. A chain slot that arrives empty takes its tile's queue head, and the
    merger drops chain_run while its FIFO could overflow.

    With fair set, every chain slot carries an owner, tile (n mod 8) for the slot that
    passes tile 0 on chain edge n, and a tile takes an empty slot only if its owner is the
    tile itself or lies west of it. Each tile thus gets at least one slot in eight.

    stop replaces the occupancy of queue_rows - 3 at which nearly_full rises. ready, if
    given, returns m_axis_tready for a wall cycle, and the east output register holds its
    row while it is low.
    """
    if stop is None:
        stop = queue_rows - 3
    pushes = {}
    ends = []
    offset = 0
    for record in records:
        for tile in range(TILES):
            for cycle, *_ in record.pushes[tile]:
                pushes.setdefault(offset + cycle, []).append(tile)
        offset += record.cycles
        ends.append(offset)

    queues = [0] * TILES
    chain = [False] * TILES
    owners = [0] * TILES
    chain_edges = 0
    nearly_full = [False] * TILES
    run = run_tile = True
    chain_run = chain_run_local = chain_run_tile = True
    fifo = 0
    output = False
    left = 0
    running = wall = stops = 0
    walls = []
    stopped = []
    while len(walls) < len(records):
        if wall > 100 * offset:
            raise RuntimeError("the east port does not drain")

        # Core edge
        landing = []
        if run_tile:
            landing = pushes.get(running, [])
            running += 1
        else:
            stops += 1

        # Chain edge, from the values before this edge
        new_chain = list(chain)
        new_owners = list(owners)
        pops = [False] * TILES
        if chain_run_tile:
            for tile in range(TILES):
                incoming = chain[tile - 1] if tile else False
                owner = owners[tile - 1] if tile else chain_edges % TILES
                allowed = owner <= tile if fair else True
                pops[tile] = not incoming and queues[tile] > 0 and allowed
                new_chain[tile] = incoming or pops[tile]
                new_owners[tile] = owner
            chain_edges += 1

        # Merger FIFO and the east output register
        write = chain_run_local and chain[TILES - 1]
        east_ready = ready(wall) if ready else True
        read = fifo > 0 and (not output or east_ready)
        if output and east_ready:
            left += 1
            output = False
        if read:
            output = True
        new_fifo = fifo + int(write) - int(read)
        if new_fifo > MERGER_ROWS:
            raise RuntimeError("merger FIFO overflow")

        # Registers that sample the state before this edge
        new_nearly_full = [count >= stop for count in queues]
        new_run = not any(nearly_full)
        new_run_tile = run
        new_chain_run = new_fifo <= 6

        for tile in range(TILES):
            queues[tile] -= int(pops[tile])
        for tile in landing:
            if queues[tile] >= queue_rows:
                raise RuntimeError(f"tile {tile} pushed into a full queue")
            queues[tile] += 1

        chain = new_chain
        owners = new_owners
        fifo = new_fifo
        nearly_full = new_nearly_full
        chain_run_local, chain_run_tile, chain_run = chain_run, chain_run, new_chain_run
        run, run_tile = new_run, new_run_tile
        wall += 1

        if running == ends[len(walls)]:
            walls.append(wall)
            stopped.append(stops)
    wall_per_pass = [walls[0]] + [walls[n] - walls[n - 1] for n in range(1, len(walls))]
    stops_per_pass = [stopped[0]] + [stopped[n] - stopped[n - 1] for n in range(1, len(stopped))]
    return EastRecord(wall=wall_per_pass, stopped=stops_per_pass, rows=left)


def east_port_cycles(record, passes=4, **structure):
    """Wall cycles of one pass in steady state: the same pass run back to back."""
    return simulate_east([record] * passes, **structure).wall[-1]
