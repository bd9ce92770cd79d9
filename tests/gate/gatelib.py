"""Netlists, ASAP7 cell models and tool runs for the gate-level checks"""

import gzip
import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
GATE_DIR = Path(__file__).resolve().parent
RAM_MODEL = ROOT / "rtl/macros/fakeram_256x128.sv"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


class CheckError(Exception):
    pass


# Tool runs

def run(command, log, timeout, cwd=None, env=None):
    """Run a tool with its output in log; a non-zero exit or a time-out is a CheckError."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=cwd, env=env, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"tool not found: {command[0]}")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = "".join(log.read_text(errors="replace").splitlines(True)[-15:])
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}\n{tail}")


def netlist_from(path, work, name, timeout):
    """A netlist path as given, or one written from a database by OpenROAD."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no such file: {path}")
    if path.suffix != ".odb":
        return path
    netlist = Path(work) / f"{name}.v"
    netlist.unlink(missing_ok=True)
    env = dict(os.environ, GATE_DB=str(path.resolve()), GATE_NETLIST=str(netlist.resolve()))
    run(["openroad", "-exit", "-no_init", str(GATE_DIR / "write_netlist.tcl")],
        Path(work) / f"{name}_write.log", timeout, env=env)
    if not netlist.is_file():
        raise CheckError(f"OpenROAD wrote no netlist from {path}")
    return netlist


# Liberty functions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """Liberty function to a tuple tree of ('or'|'and'|'xor', a, b), ('not', a), ('var', name), ('const', v)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read Liberty function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            tree = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function {text!r}")
        elif token == "!":
            tree = ("not", primary())
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            tree = ("var", token)
        else:
            raise CheckError(f"cannot read Liberty function {text!r}")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def exclusive():
        tree = primary()
        while peek() == "^":
            take()
            tree = ("xor", tree, primary())
        return tree

    def conjunction():
        tree = exclusive()
        while peek() in ("*", "&") or (peek() and peek() not in (")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, exclusive())
        return tree

    def disjunction():
        tree = conjunction()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, conjunction())
        return tree

    tree = disjunction()
    if peek() is not None:
        raise CheckError(f"cannot read Liberty function {text!r}")
    return tree


def to_verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{to_verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1])} {operator} {to_verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    a, b = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": a & b, "or": a | b, "xor": a ^ b}[kind]


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(branch) for branch in tree[1:]))


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.gate = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def follower(self):
        """For a buffer or inverter the (input, output, inverts), else None."""
        if self.state or self.gate or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        source, target = self.inputs()[0], self.outputs()[0]
        tree = self.functions.get(target)
        if tree is None or variables(tree) != {source}:
            return None
        table = [evaluate(tree, {source: value}) for value in (0, 1)]
        if table == [0, 1]:
            return source, target, 0
        if table == [1, 0]:
            return source, target, 1
        return None

    def scan_outputs(self):
        """For a scan flop {output: inverts}, the output as a function of SI with SE high."""
        if not self.state or self.state["kind"] != "ff" or "SI" not in self.pins:
            return None
        next_tree = parse_function(self.state["next_state"])
        state, state_inverse = self.state["names"]
        others = sorted(variables(next_tree) - {"SE", "SI"})
        result = {}
        for pin in self.outputs():
            tree = self.functions[pin]
            table = set()
            for shift_in in (0, 1):
                for values in range(1 << len(others)):
                    assignment = {name: (values >> bit) & 1 for bit, name in enumerate(others)}
                    assignment.update(SE=1, SI=shift_in)
                    stored = evaluate(next_tree, assignment)
                    output = evaluate(tree, {state: stored, state_inverse: 1 - stored})
                    table.add((shift_in, output))
            if table == {(0, 0), (1, 1)}:
                result[pin] = 0
            elif table == {(0, 1), (1, 0)}:
                result[pin] = 1
            else:
                raise CheckError(f"{self.name}/{pin} does not follow SI with SE high")
        return result


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def liberty_files():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = sorted(path for vt in ("RVT", "LVT", "SLVT")
                   for path in folder.glob(f"asap7sc7p5t_*_{vt}_TT_*.lib*"))
    if not files:
        raise CheckError(f"no ASAP7 Liberty files in {folder}")
    return files


def read_liberty(paths, wanted):
    """Cells named in wanted, with pins, functions and state from TT Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            cell = None
            for line in handle:
                opens, closes = line.count("{"), line.count("}")
                if opens:
                    match = GROUP.match(line)
                    kind, argument = (match.group(1), match.group(2).strip().strip('"')) if match else ("", "")
                    stack.append((kind, argument))
                    depth = len(stack)
                    if kind == "cell" and depth == 2:
                        cell = Cell(argument) if argument in wanted else None
                        if cell:
                            cells[argument] = cell
                    elif cell and depth == 3 and kind in ("ff", "latch"):
                        names = [name.strip() for name in argument.split(",")]
                        cell.state = {"kind": kind, "names": names}
                    for _ in range(opens - 1):
                        stack.append(("", ""))
                elif cell and stack:
                    match = ATTRIBUTE.match(line)
                    if match:
                        name, value = match.groups()
                        kind, argument = stack[-1]
                        depth = len(stack)
                        if depth == 2 and name == "clock_gating_integrated_cell":
                            cell.gate = True
                        elif depth == 3 and kind == "pin" and name == "direction":
                            cell.pins[argument] = value
                        elif depth == 3 and kind == "pin" and name == "function":
                            cell.functions[argument] = parse_function(value)
                        elif depth == 3 and kind in ("ff", "latch"):
                            cell.state[name] = value
                    elif re.match(r"^\s*(function|next_state|clocked_on)\b", line):
                        raise CheckError(f"cannot read {path}: {line.strip()}")
                for _ in range(closes):
                    if stack:
                        stack.pop()
                if len(stack) < 2:
                    cell = None
    return cells


# Cell models

def cell_model(cell):
    pins = cell.inputs() + cell.outputs()
    header = [f"module {cell.name} ({', '.join(pins)});"]
    header += [f"  input {pin};" for pin in cell.inputs()]
    header += [f"  output {pin};" for pin in cell.outputs()]

    if cell.gate:
        if set(cell.inputs() + cell.outputs()) != {"GCLK", "ENA", "SE", "CLK"}:
            raise CheckError(f"clock gate {cell.name} has pins {sorted(cell.pins)}")
        body = [
            "  reg enable_latch;",
            "`ifdef VERILATOR",
            "  always @(CLK or ENA or SE)",
            "    if (!CLK) enable_latch = ENA | SE;",
            "`else",
            "  always @(CLK or ENA or SE)",
            "    if (CLK === 1'b0) enable_latch = ENA | SE;",
            "    else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) enable_latch = 1'bx;",
            "`endif",
            "  assign GCLK = CLK & enable_latch;",
        ]
        return "\n".join(header + body + ["endmodule", ""])

    body = []
    if cell.state:
        state = cell.state
        if "clear" in state or "preset" in state:
            raise CheckError(f"{cell.name}: asynchronous clear or preset has no model here")
        stored, inverse = state["names"]
        body += [f"  reg {stored};", f"  wire {inverse} = ~{stored};"]
        if state["kind"] == "ff":
            body += [
                f"  wire clock = {to_verilog(parse_function(state['clocked_on']))};",
                f"  wire next_state = {to_verilog(parse_function(state['next_state']))};",
                "`ifdef VERILATOR",
                f"  always @(posedge clock) {stored} <= next_state;",
                "`else",
                # An edge into or out of X loads X unless the flop already holds the new value
                "  reg clock_last;",
                "  always @(clock) begin",
                "    if (clock_last === 1'b0 && clock === 1'b1)",
                f"      {stored} <= next_state;",
                "    else if (clock_last !== clock && clock_last !== 1'b1 && clock !== 1'b0"
                f" && {stored} !== next_state)",
                f"      {stored} <= 1'bx;",
                "    clock_last = clock;",
                "  end",
                "`endif",
            ]
        else:
            enable = to_verilog(parse_function(state["enable"]))
            data = to_verilog(parse_function(state["data_in"]))
            body += [
                f"  wire enable = {enable};",
                f"  wire data = {data};",
                "  always @(enable or data)",
                f"    if (enable === 1'b1) {stored} = data;",
                f"    else if (enable !== 1'b0 && {stored} !== data) {stored} = 1'bx;",
            ]
    for pin in cell.outputs():
        if pin not in cell.functions:
            raise CheckError(f"{cell.name}/{pin} has no function")
        body.append(f"  assign {pin} = {to_verilog(cell.functions[pin])};")
    return "\n".join(header + body + ["endmodule", ""])


def write_cell_models(masters, path):
    """Models of every master in masters that is a Liberty cell or a physical-only cell."""
    cells = read_liberty(liberty_files(), set(masters))
    text = ["// Written from the ASAP7 TT Liberty files", "`timescale 1ns/1ps", ""]
    for name in sorted(masters):
        if name in cells:
            text.append(cell_model(cells[name]))
        elif PHYSICAL_ONLY.match(name):
            text.append(f"module {name};\nendmodule\n")
    Path(path).write_text("\n".join(text))
    return cells


# Structural Verilog

IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]

    def bit_directions(self):
        return {bit: self.directions[port] for port in self.ports for bit in self.port_bits(port)}


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    return [f"1'b{digit}" for digit in digits.zfill(int(width))[-int(width):]]


def read_netlist(path):
    """Modules of a flat structural netlist as written by OpenROAD."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    index = 0
    modules = {}

    def fail(message):
        context = " ".join(tokens[max(0, index - 8):index + 8])
        raise CheckError(f"{path}: {message} near: {context}")

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            fail("unexpected end")
        token = tokens[index]
        if expected is not None and token != expected:
            fail(f"expected {expected!r}, found {token!r}")
        index += 1
        return token

    def peek():
        if index >= len(tokens):
            fail("unexpected end")
        return tokens[index]

    def name():
        token = take()
        if not IDENTIFIER.fullmatch(token) or token in KEYWORDS:
            fail(f"expected a name, found {token!r}")
        return token

    def number():
        token = take()
        if not token.isdigit():
            fail(f"expected a number, found {token!r}")
        return int(token)

    def span(signal, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{signal}[{bit}]" for bit in range(msb, lsb + step, step)]

    def range_of():
        if peek() != "[":
            return None
        take("[")
        msb = number()
        take(":")
        lsb = number()
        take("]")
        return msb, lsb

    def expression(wires):
        token = peek()
        if token == "{":
            take("{")
            bits = []
            while True:
                bits += expression(wires)
                separator = take()
                if separator == "}":
                    return bits
                if separator != ",":
                    fail(f"expected ',' or '}}', found {separator!r}")
        if "'" in token:
            take()
            return constant_bits(token)
        if token == ")":
            return []
        signal = name()
        if peek() == "[":
            take("[")
            msb = number()
            if peek() == ":":
                take(":")
                lsb = number()
                take("]")
                return span(signal, msb, lsb)
            take("]")
            return [f"{signal}[{msb}]"]
        if signal in wires:
            return span(signal, *wires[signal])
        return [signal]

    while index < len(tokens):
        take("module")
        module = Module(name())
        wires = {}
        if peek() == "(":
            take("(")
            while peek() != ")":
                if peek() == ",":
                    take(",")
                else:
                    module.ports.append(name())
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = peek()
            if keyword in ("input", "output", "inout", "wire"):
                take()
                bus = range_of()
                while True:
                    declared = name()
                    if keyword != "wire":
                        module.directions[declared] = keyword
                    if bus:
                        module.ranges[declared] = bus
                        wires[declared] = bus
                    separator = take()
                    if separator == ";":
                        break
                    if separator != ",":
                        fail(f"expected ',' or ';', found {separator!r}")
            elif keyword == "assign":
                take()
                target = expression(wires)
                take("=")
                source = expression(wires)
                take(";")
                if len(target) != len(source):
                    fail("assignment of unequal widths")
                module.assigns += list(zip(target, source))
            else:
                instance = Instance(name(), name())
                if peek() == "#":
                    fail("parameters on an instance")
                take("(")
                while peek() != ")":
                    take(".")
                    pin = name()
                    take("(")
                    instance.pins[pin] = expression(wires)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append(instance)
        take("endmodule")
        missing = [port for port in module.ports if port not in module.directions]
        if missing:
            fail(f"ports without direction in {module.name}: {missing[:4]}")
        modules[module.name] = module
    return modules


def ram_module():
    """Ports of the RAM macro, read from its behavioural model."""
    module = Module("fakeram_256x128")
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", RAM_MODEL.read_text()):
        module.ports.append(name)
        module.directions[name] = direction
        if msb:
            module.ranges[name] = (int(msb), int(lsb))
    return module


def pin_bits(instance, master_module):
    """An instance's connections as {pin bit: net}, bus pins split by the master's ranges."""
    result = {}
    for pin, nets in instance.pins.items():
        if master_module is None or pin not in master_module.ranges:
            if len(nets) > 1:
                raise CheckError(f"{instance.name}/{pin} has {len(nets)} bits on a scalar pin")
            if nets:
                result[pin] = nets[0]
            continue
        bits = master_module.port_bits(pin)
        if nets and len(nets) != len(bits):
            raise CheckError(f"{instance.name}/{pin} has {len(nets)} bits for {len(bits)}")
        result.update(zip(bits, nets))
    return result


def masters_of(modules):
    return {instance.master for module in modules.values() for instance in module.instances}


def load_netlists(tile, top, work, timeout):
    """Modules of the tile netlist and of the top's, if given, with the paths of both."""
    tile_netlist = netlist_from(tile, work, "nr_tile", timeout)
    modules = read_netlist(tile_netlist)
    if "nr_tile" not in modules:
        raise CheckError(f"{tile_netlist} has no module nr_tile")
    top_netlist = None
    if top:
        top_netlist = netlist_from(top, work, "nr_engine", timeout)
        for name, module in read_netlist(top_netlist).items():
            if name in modules:
                raise CheckError(f"{top_netlist} defines {name} again")
            modules[name] = module
        if "nr_engine" not in modules:
            raise CheckError(f"{top_netlist} has no module nr_engine")
    return modules, tile_netlist, top_netlist


def check_masters(modules, cells):
    """Every master must be a parsed module, the RAM, a Liberty cell or a physical-only cell."""
    known = set(modules) | {"fakeram_256x128"} | set(cells)
    unknown = sorted(master for master in masters_of(modules)
                     if master not in known and not PHYSICAL_ONLY.match(master))
    if unknown:
        raise CheckError(f"no model for {', '.join(unknown[:8])}")

