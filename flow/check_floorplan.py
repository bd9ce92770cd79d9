"""Check a tile's floorplan and scan chains in a database or DEF.

Usage: python3 flow/check_floorplan.py [--routed] LAYOUT [FLOW_DIR]

LAYOUT is an .odb or a .def; FLOW_DIR (default flow/nr_tile) holds config.mk and
pin_order.tcl. With --routed the starting utilization is not checked, since the clock tree
and repair have added cells since. Exits 1 with one line per violation.
"""

import os
import re
import sys
from pathlib import Path

# Plain Python has no odb module: run again under OpenROAD's Python
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

TOP_SIGNAL_LAYER = "M6"
SUPPLY_LAYER = "M6"
CHAINS = 16
UTILIZATION_TOLERANCE = 3.0
ASPECT_TOLERANCE = 0.001

STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
PIN_ENTRY = re.compile(r"\{(\w+) (M\d+) (\d+) (\d+) (\S+)\}")


def settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 99


def load(layout):
    db = odb.dbDatabase.create()
    if layout.endswith(".odb"):
        odb.read_db(db, layout)
    else:
        lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
        odb.read_lef(db, str(lef_dir / "asap7_tech_1x_201209.lef"))
        for vt in ("L", "R", "SL"):
            odb.read_lef(db, str(lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
        odb.read_def(db.getTech(), layout)
    return db.getChip().getBlock()


class Checker:
    def __init__(self, block, flow_dir):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.config = settings(Path(flow_dir) / "config.mk")
        self.pin_order = PIN_ENTRY.findall((Path(flow_dir) / "pin_order.tcl").read_text())
        self.errors = []

    def fail(self, message):
        self.errors.append(message)
        print(f"FAIL {message}")

    def note(self, message):
        print(f"     {message}")

    def um(self, value):
        return value / self.dbu

    def outline(self):
        die = self.block.getDieArea()
        width, height = self.um(die.dx()), self.um(die.dy())
        aspect = float(self.config["NR_TILE_ASPECT"])
        self.note(f"die {width:.3f} x {height:.3f} um")
        if abs(height / width - aspect) > ASPECT_TOLERANCE * aspect:
            self.fail(f"outline is {width:.3f} x {height:.3f} um, height/width {height / width:.4f}, not {aspect:g}")

    # Placement removes synthesis buffers and adds its own, so a placed block sits
    # within a point or two of the floorplan's figure; the tree and hold repair add more.
    def utilization(self):
        core = self.block.getCoreArea()
        core_area = self.um(core.dx()) * self.um(core.dy())
        area = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.getType() == "CORE":
                area += self.um(master.getWidth()) * self.um(master.getHeight())
        target = float(self.config["NR_TILE_UTILIZATION"])
        utilization = 100 * area / core_area
        self.note(f"utilization {utilization:.1f}% of the core, target {target:g}% at the start")
        if abs(utilization - target) > UTILIZATION_TOLERANCE:
            self.fail(f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE:g} points of {target:g}%")

    def pin_shapes(self, bterm):
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        return shapes

    def side_of(self, shape):
        die = self.block.getDieArea()
        _, x0, y0, x1, y1 = shape
        sides = []
        if x0 == die.xMin():
            sides.append("west")
        if x1 == die.xMax():
            sides.append("east")
        if y0 == die.yMin():
            sides.append("south")
        if y1 == die.yMax():
            sides.append("north")
        return sides

    def pins(self):
        expected = {pin: (side, layer) for side, layer, _, _, pin in self.pin_order}
        placed = {}
        for bterm in self.block.getBTerms():
            name = bterm.getName()
            shapes = self.pin_shapes(bterm)
            if bterm.getSigType() in ("POWER", "GROUND"):
                layers = sorted({shape[0] for shape in shapes})
                if layers != [SUPPLY_LAYER]:
                    self.fail(f"supply pin {name} is on {layers or 'no layer'}, not {SUPPLY_LAYER}")
                continue
            if name not in expected:
                self.fail(f"port {name} is not in pin_order.tcl")
                continue
            if len(shapes) != 1:
                self.fail(f"pin {name} has {len(shapes)} shapes")
                continue
            side, layer = expected[name]
            shape = shapes[0]
            if shape[0] != layer:
                self.fail(f"pin {name} is on {shape[0]}, not {layer}")
            if side not in self.side_of(shape):
                self.fail(f"pin {name} is not on the {side} edge (box {[self.um(v) for v in shape[1:]]})")
            placed[name] = shape
        for name in expected:
            if name not in placed and self.block.findBTerm(name) is None:
                self.fail(f"pin {name} of pin_order.tcl is missing from the layout")

        west = {slot: pin for side, _, slot, _, pin in self.pin_order if side == "west"}
        east = {slot: pin for side, _, slot, _, pin in self.pin_order if side == "east"}
        pairs = 0
        for slot, west_pin in west.items():
            east_pin = east.get(slot)
            if east_pin is None or west_pin not in placed or east_pin not in placed:
                self.fail(f"west pin {west_pin} has no placed east partner")
                continue
            w, e = placed[west_pin], placed[east_pin]
            if w[0] != e[0] or (w[2] + w[4]) != (e[2] + e[4]):
                self.fail(f"{west_pin} ({w[0]}, y {self.um((w[2] + w[4]) / 2):.3f}) and {east_pin} "
                          f"({e[0]}, y {self.um((e[2] + e[4]) / 2):.3f}) differ in layer or offset")
            pairs += 1
        self.note(f"{len(placed)} signal pins checked, {pairs} west/east pairs")

    def layers(self):
        top = self.config.get("MAX_ROUTING_LAYER", "")
        if layer_number(top) > layer_number(TOP_SIGNAL_LAYER):
            self.fail(f"MAX_ROUTING_LAYER is {top or 'unset'}, above {TOP_SIGNAL_LAYER}")
        highest = {}
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                for swire in net.getSWires():
                    for box in swire.getWires():
                        layer = box.getTechLayer()
                        if layer is not None and layer.getType() == "ROUTING":
                            highest["supply"] = max(highest.get("supply", 0), layer_number(layer.getName()))
                continue
            wire = net.getWire()
            if wire is None:
                continue
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    highest["signal"] = max(highest.get("signal", 0), layer_number(layer.getName()))
        for kind, number in highest.items():
            if number > layer_number(TOP_SIGNAL_LAYER):
                self.fail(f"{kind} wiring reaches M{number}, above {TOP_SIGNAL_LAYER}")
        self.note(f"top routing layer {top}; highest wiring "
                  + ", ".join(f"{kind} M{number}" for kind, number in sorted(highest.items())))

    def next_in_chain(self, net, scan_out):
        """SI pins and scan outputs that a net reaches through buffers."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for bterm in net.getBTerms():
                if bterm.getName() in scan_out:
                    found.append(bterm.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SI":
                    found.append(inst)
                elif BUFFER.match(inst.getMaster().getName()):
                    for out in inst.getITerms():
                        if out.isOutputSignal() and out.getNet() is not None:
                            stack.append(out.getNet())
        return found

    def scan(self):
        flops = {inst.getName() for inst in self.block.getInsts() if STORAGE.match(inst.getMaster().getName())}
        ports = {b.getName() for b in self.block.getBTerms()}
        scan_in = sorted((p for p in ports if p.startswith("scan_in[")), key=lambda p: int(p[8:-1]))
        scan_out = {p for p in ports if p.startswith("scan_out[")}
        if len(scan_in) != CHAINS or len(scan_out) != CHAINS:
            self.fail(f"{len(scan_in)} scan inputs and {len(scan_out)} scan outputs, not {CHAINS}")
        on_chain = set()
        lengths = []
        for port in scan_in:
            net = self.block.findBTerm(port).getNet()
            length = 0
            end = None
            while net is not None:
                found = self.next_in_chain(net, scan_out)
                if len(found) != 1:
                    what = "stops" if not found else f"forks into {len(found)}"
                    self.fail(f"chain from {port} {what} after {length} flops")
                    break
                if isinstance(found[0], str):
                    end = found[0]
                    break
                inst = found[0]
                if inst.getName() in on_chain:
                    self.fail(f"chain from {port} meets {inst.getName()} a second time")
                    break
                on_chain.add(inst.getName())
                length += 1
                qn = inst.findITerm("QN")
                net = qn.getNet() if qn is not None else None
            expected_end = port.replace("scan_in", "scan_out")
            if end is not None and end != expected_end:
                self.fail(f"chain from {port} ends at {end}, not {expected_end}")
            lengths.append(length)
        missing = flops - on_chain
        if missing:
            self.fail(f"{len(missing)} of {len(flops)} flops are on no chain, such as {sorted(missing)[:3]}")
        self.note(f"{len(scan_in)} chains over {len(on_chain)} of {len(flops)} flops, lengths {lengths}")

    def run(self, routed):
        checks = [self.outline, self.pins, self.layers, self.scan]
        if not routed:
            checks.insert(1, self.utilization)
        for check in checks:
            check()
        return not self.errors


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--routed"]
    routed = len(arguments) < len(sys.argv) - 1
    if not arguments:
        print(__doc__)
        sys.exit(2)
    layout = arguments[0]
    flow_dir = arguments[1] if len(arguments) > 1 else "flow/nr_tile"
    checker = Checker(load(layout), flow_dir)
    if checker.run(routed):
        print(f"PASS {layout}")
        sys.exit(0)
    print(f"{len(checker.errors)} violations in {layout}")
    sys.exit(1)


if __name__ == "__main__":
    main()
