"""Control word fields of the engine and a small assembler for the 256-word store."""

STORE_WORDS = 256

SOURCES = {
    "RF0": 0,
    "RF1": 1,
    "RF2": 2,
    "RF0X": 3,
    "FMA": 4,
    "CMP": 5,
    "FEED": 6,
    "IMM": 7,
}

# Previous results of the three units. A source of this kind is the unit's code with the
# consumer's prev bit set.
PREVIOUS_SOURCES = {"FMA1": "FMA", "CMP1": "CMP", "FEED1": "FEED"}

# Prev bit of each source field
PREVIOUS_FIELDS = {
    "fma_a": "fma_a_prev",
    "fma_b": "fma_b_prev",
    "fma_c": "fma_c_prev",
    "cmp_a": "cmp_a_prev",
    "cmp_b": "cmp_b_prev",
    "rf_write_src": "rf_write_prev",
    "fd_write_src": "fd_write_prev",
}

LOOP_NONE = 0
LOOP_INNER = 1
LOOP_OUTER = 2
LOOP_END = 3

# Stored word: name, lowest bit, width
STORED_FIELDS = (
    ("fma_a", 0, 3),
    ("fma_b", 3, 3),
    ("fma_c", 6, 3),
    ("fma_en", 9, 1),
    ("fma_neg_prod", 10, 1),
    ("fma_neg_c", 11, 1),
    ("fma_b_one", 12, 1),
    ("fma_c_zero", 13, 1),
    ("cmp_a", 14, 3),
    ("cmp_b", 17, 3),
    ("cmp_op", 20, 3),
    ("cmp_en", 23, 1),
    ("lane_mask", 24, 8),
    ("exchange", 32, 2),
    ("rf_read0", 34, 3),
    ("rf_read1", 37, 3),
    ("rf_read2", 40, 3),
    ("rf_write_addr", 43, 3),
    ("rf_write_src", 46, 3),
    ("rf_write_en", 49, 1),
    ("fd_en", 50, 1),
    ("fd_write", 51, 1),
    ("fd_home", 52, 1),
    ("fd_bank", 53, 3),
    ("fd_offset", 56, 7),
    ("fd_other_half", 63, 1),
    ("fd_write_src", 64, 3),
    ("push_src", 67, 3),
    ("push_en", 70, 1),
    ("push_kind", 71, 1),
    ("push_last", 72, 1),
    ("fma_a_prev", 73, 1),
    ("fma_b_prev", 74, 1),
    ("fma_c_prev", 75, 1),
    ("cmp_a_prev", 76, 1),
    ("cmp_b_prev", 77, 1),
    ("rf_write_prev", 78, 1),
    ("fd_write_prev", 79, 1),
    ("imm", 80, 16),
    ("ptr_sel", 96, 2),
    ("imm_sel", 98, 2),
    ("loop", 100, 2),
    ("count_sel", 102, 2),
    ("target", 104, 8),
    ("step_sel", 112, 2),
    ("step", 114, 7),
    ("clear", 121, 4),
    ("loop_third", 125, 1),
    ("fma_a_exchange", 126, 1),
    ("push_last_final", 127, 1),
)

# Issued word: bits 79:0 as stored except the bank row in 63:56, the immediate, and stored
# bit 126 in bit 96. The sequencer folds push_last_final into push_last.
ISSUED_FIELDS = tuple(
    field for field in STORED_FIELDS
    if field[1] < 80 and field[0] not in ("fd_offset", "fd_other_half")
) + (("fd_row", 56, 8), ("imm", 80, 16), ("fma_a_exchange", 96, 1))

FIELD_NAMES = frozenset(name for name, _, _ in STORED_FIELDS)
SOURCE_FIELDS = frozenset(
    ("fma_a", "fma_b", "fma_c", "cmp_a", "cmp_b", "rf_write_src", "fd_write_src", "push_src")
)


def encode(fields, layout=STORED_FIELDS):
    word = 0
    for name, lsb, width in layout:
        value = fields.get(name, 0)
        if not 0 <= value < (1 << width):
            raise ValueError(f"field {name} = {value} does not fit {width} bits")
        word |= value << lsb
    return word


def decode(word, layout=STORED_FIELDS):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, lsb, width in layout}


def issue(stored, pointers, current_half, immediates, final=False):
    """Fill in the bank row and the immediate of a stored word, as the sequencer does.

    immediates holds THR0, THR1 and THR2. final tells that the word issues in the last pass
    of every loop level.
    """
    if isinstance(stored, dict):
        fields = {name: stored.get(name, 0) for name, _, _ in STORED_FIELDS}
    else:
        fields = decode(stored)
    row = (pointers[fields["ptr_sel"]] + fields["fd_offset"]) % 128
    row |= (current_half ^ fields["fd_other_half"]) << 7
    fields["fd_row"] = row
    if fields["imm_sel"]:
        fields["imm"] = immediates[fields["imm_sel"] - 1]
    if fields["push_last_final"] and final:
        fields["push_last"] = 1
    return fields


class Assembler:
    """Collects words with named fields and resolves loop targets given as labels."""

    def __init__(self):
        self.words = []
        self.labels = {}

    def __len__(self):
        return len(self.words)

    def label(self, name):
        if name in self.labels:
            raise ValueError(f"label {name} defined twice")
        self.labels[name] = len(self.words)

    def emit(self, **fields):
        self.words.append({})
        self.set(len(self.words) - 1, **fields)
        return len(self.words) - 1

    def set(self, index, **fields):
        word = self.words[index]
        for name, value in fields.items():
            if name not in FIELD_NAMES:
                raise ValueError(f"unknown field {name}")
            if name in SOURCE_FIELDS and isinstance(value, str):
                if value in PREVIOUS_SOURCES:
                    self.set(index, **{PREVIOUS_FIELDS[name]: 1})
                    value = PREVIOUS_SOURCES[value]
                value = SOURCES[value]
            if isinstance(value, bool):
                value = int(value)
            if name in word and word[name] != value:
                raise ValueError(f"word {index}: field {name} set to {word[name]} and {value}")
            word[name] = value

    def loop_end(self, index, kind, target, count_sel=0):
        self.set(index, loop=kind, target=target, count_sel=count_sel)

    def fields(self, check_size=True):
        """Words with labels resolved, checked for the store size and the delay slots."""
        if check_size and len(self.words) > STORE_WORDS:
            raise ValueError(f"program has {len(self.words)} words, the store holds {STORE_WORDS}")
        resolved = []
        for index, word in enumerate(self.words):
            word = dict(word)
            if isinstance(word.get("target"), str):
                word["target"] = self.labels[word["target"]]
            resolved.append(word)
        for index, word in enumerate(resolved):
            if word.get("loop", 0) == LOOP_NONE:
                continue
            if index + 1 >= len(resolved):
                raise ValueError(f"word {index} carries a loop field but has no delay slot")
            if resolved[index + 1].get("loop", 0) != LOOP_NONE:
                raise ValueError(f"word {index + 1} sits in a delay slot and carries a loop field")
        if not any(word.get("loop", 0) == LOOP_END for word in resolved):
            raise ValueError("program has no end word")
        return resolved

    def assemble(self, check_size=True):
        return [encode(word) for word in self.fields(check_size)]
