"""A level's LEF abstract against its routed database: pins, supply pins and obstructions.

Usage: python3 flow/checks/views_lef.py LEF ODB --supply-layer M6 [--pin-order pin_order.tcl]
"""

import argparse
import os
import re
import sys
from collections import Counter

# Run again under OpenROAD's Python when plain Python has no odb module
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

SIDES = ("west", "east", "north", "south")
NUMBER = r"-?\d+(?:\.\d+)?"
SUPPLY_USES = ("POWER", "GROUND")


class Miss(Exception):
    pass


# LEF

class Macro:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = {}


def parse_lef(path):
    if not os.path.isfile(path):
        raise Miss(f"{path} does not exist")
    macro = Macro()
    context = ["file"]
    pin = None
    layer = None
    patterns = [
        ("file", rf"VERSION {NUMBER} ;", None),
        ("file", r'BUSBITCHARS "\[\]" ;', None),
        ("file", r'DIVIDERCHAR "/" ;', None),
        ("file", r"UNITS", "units"),
        ("units", r"DATABASE MICRONS (\d+) ;", "dbu"),
        ("units", r"END UNITS", "end"),
        ("file", r"MACRO (\S+)", "macro"),
        ("file", r"END LIBRARY", "library"),
        ("macro", rf"FOREIGN (\S+) {NUMBER} {NUMBER} ;", None),
        ("macro", r"CLASS BLOCK ;", None),
        ("macro", rf"ORIGIN ({NUMBER}) ({NUMBER}) ;", "origin"),
        ("macro", rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", "size"),
        ("macro", r"SYMMETRY [XYR0-9 ]+ ;", None),
        ("macro", r"PIN (\S+)", "pin"),
        ("macro", r"OBS", "obs"),
        ("macro", r"END (\S+)", "end_macro"),
        ("pin", r"DIRECTION (INPUT|OUTPUT|INOUT) ;", "direction"),
        ("pin", r"USE (SIGNAL|CLOCK|POWER|GROUND) ;", "use"),
        ("pin", r"SHAPE ABUTMENT ;", None),
        ("pin", r"PORT", "port"),
        ("pin", r"END (\S+)", "end_pin"),
        ("port", r"LAYER (\S+) ;", "layer"),
        ("port", rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;", "rect"),
        ("port", r"END", "end"),
        ("obs", r"LAYER (\S+) ;", "layer"),
        ("obs", rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;", "rect"),
        ("obs", r"END", "end"),
    ]
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = " ".join(raw.split())
            if not line or line.startswith("#"):
                continue
            for where, pattern, action in patterns:
                if where != context[-1]:
                    continue
                match = re.fullmatch(pattern, line)
                if match:
                    break
            else:
                raise Miss(f"{path} line {number}: unparsed line: {line}")
            words = match.groups()
            if action in ("units", "obs", "port"):
                context.append(action)
                layer = None
            elif action == "dbu":
                macro.dbu = int(words[0])
            elif action == "end":
                context.pop()
            elif action == "macro":
                if macro.name is not None:
                    raise Miss(f"{path} holds more than one macro")
                macro.name = words[0]
                context.append("macro")
            elif action == "origin":
                macro.origin = (float(words[0]), float(words[1]))
            elif action == "size":
                macro.size = (float(words[0]), float(words[1]))
            elif action == "pin":
                if words[0] in macro.pins:
                    raise Miss(f"{path} line {number}: pin {words[0]} appears twice")
                pin = {"name": words[0], "direction": None, "use": "SIGNAL", "rects": []}
                macro.pins[words[0]] = pin
                context.append("pin")
            elif action == "direction":
                pin["direction"] = words[0]
            elif action == "use":
                pin["use"] = words[0]
            elif action == "end_pin":
                if words[0] != pin["name"]:
                    raise Miss(f"{path} line {number}: END {words[0]} closes pin {pin['name']}")
                context.pop()
            elif action == "end_macro":
                if words[0] != macro.name:
                    raise Miss(f"{path} line {number}: END {words[0]} closes macro {macro.name}")
                context.pop()
            elif action == "layer":
                layer = words[0]
            elif action == "rect":
                if layer is None:
                    raise Miss(f"{path} line {number}: RECT before any LAYER")
                rect = tuple(float(word) for word in words)
                if context[-1] == "port":
                    pin["rects"].append((layer, rect))
                else:
                    macro.obstructions.setdefault(layer, []).append(rect)
            elif action == "library":
                context.append("done")
    if context != ["file", "done"]:
        raise Miss(f"{path} ends inside {context[-1]}")
    if macro.name is None or macro.size is None or macro.dbu is None:
        raise Miss(f"{path} lacks its macro, size or units")
    return macro


def to_dbu(macro, rect):
    return tuple(round(value * macro.dbu) for value in rect)


# Pin order

def parse_pin_order(path):
    if not os.path.isfile(path):
        raise Miss(f"{path} does not exist")
    entries = {}
    state = "head"
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            if state == "head" and line == "set pin_order {":
                state = "body"
                continue
            if state == "body" and line == "}":
                state = "done"
                continue
            match = re.fullmatch(r"\{(west|east|north|south) (\S+) (\d+) (\d+) (\S+)\}", line)
            if state != "body" or match is None:
                raise Miss(f"{path} line {number}: unparsed line: {line}")
            side, layer, slot, slots, name = match.groups()
            if name in entries:
                raise Miss(f"{path} line {number}: {name} is listed twice")
            entries[name] = (side, layer, int(slot), int(slots))
    if state != "done" or not entries:
        raise Miss(f"{path} holds no complete pin_order list")
    return entries


# Database

def read_block(path):
    if not os.path.isfile(path):
        raise Miss(f"{path} does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise Miss(f"{path} can't be read as a database")
    return db, db.getChip().getBlock()


def used_layers(db, block):
    used = Counter()
    decoder = odb.dbWireDecoder()
    codes = odb.dbWireDecoder
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            decoder.begin(wire)
            code = decoder.next()
            while code != codes.END_DECODE:
                if code in (codes.PATH, codes.JUNCTION, codes.SHORT, codes.VWIRE, codes.RECT):
                    used[decoder.getLayer().getName()] += 1
                elif code in (codes.TECH_VIA, codes.VIA):
                    via = decoder.getTechVia() if code == codes.TECH_VIA else decoder.getVia()
                    used[via.getTopLayer().getName()] += 1
                    used[via.getBottomLayer().getName()] += 1
                code = decoder.next()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    used[via.getTopLayer().getName()] += 1
                    used[via.getBottomLayer().getName()] += 1
                else:
                    used[box.getTechLayer().getName()] += 1
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    for master in masters.values():
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is not None:
                        used[box.getTechLayer().getName()] += 1
        for box in master.getObstructions():
            if box.getTechLayer() is not None:
                used[box.getTechLayer().getName()] += 1
    routing = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
    return [name for name in routing if used[name]]


def covers(rects, width, height):
    xs = sorted({0, width, *[min(max(value, 0), width) for rect in rects for value in (rect[0], rect[2])]})
    ys = sorted({0, height, *[min(max(value, 0), height) for rect in rects for value in (rect[1], rect[3])]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects):
                return False
    return True


def side_of(rect, width, height):
    touched = [side for side, hit in (("west", rect[0] == 0), ("east", rect[2] == width),
                                      ("south", rect[1] == 0), ("north", rect[3] == height)) if hit]
    return touched[0] if len(touched) == 1 else None


def offset_of(rect, side):
    return (rect[1] + rect[3]) / 2 if side in ("west", "east") else (rect[0] + rect[2]) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("odb")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--pin-order")
    args = parser.parse_args()

    try:
        macro = parse_lef(args.lef)
        db, block = read_block(args.odb)
        pin_order = parse_pin_order(args.pin_order) if args.pin_order else None
    except Miss as miss:
        print(f"FAIL {miss}")
        return 1

    failures = []
    design = block.getName()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.xMax() - die.xMin(), die.yMax() - die.yMin()

    def micron(value):
        return value / dbu

    # Macro

    if macro.name != design:
        failures.append(f"the LEF's macro is {macro.name}, not {design}")
    if macro.dbu != dbu:
        failures.append(f"the LEF has {macro.dbu} database units a micron, the database {dbu}")
    if to_dbu(macro, macro.size) != (width, height):
        failures.append(f"the LEF's size is {macro.size[0]} x {macro.size[1]} um, the die"
                        f" {micron(width)} x {micron(height)} um")
    if macro.origin != (0.0, 0.0):
        failures.append(f"the LEF's origin is {macro.origin}, not 0 0")
    print(f"{design}: die {micron(width):.3f} x {micron(height):.3f} um, LEF {args.lef}")

    # Signal pins

    database_pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY_USES:
            continue
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(),
                               (box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                                box.xMax() - die.xMin(), box.yMax() - die.yMin())))
        database_pins[bterm.getName()] = (bterm.getIoType(), shapes)
    lef_signals = {name: pin for name, pin in macro.pins.items() if pin["use"] not in SUPPLY_USES}
    for name in sorted(set(database_pins) - set(lef_signals)):
        failures.append(f"pin {name} is in the database but not in the LEF")
    for name in sorted(set(lef_signals) - set(database_pins)):
        failures.append(f"pin {name} is in the LEF but not in the database")
    if not database_pins:
        failures.append("the database has no signal pins")

    placed = {}
    misplaced = []
    for name in sorted(set(database_pins) & set(lef_signals)):
        direction, shapes = database_pins[name]
        pin = lef_signals[name]
        lef_shapes = [(layer, to_dbu(macro, rect)) for layer, rect in pin["rects"]]
        if pin["direction"] != direction:
            failures.append(f"pin {name} is {pin['direction']} in the LEF, {direction} in the database")
        if len(lef_shapes) != 1:
            failures.append(f"pin {name} has {len(lef_shapes)} shapes in the LEF, not one")
            continue
        layer, rect = lef_shapes[0]
        side = side_of(rect, width, height)
        if side is None:
            failures.append(f"pin {name} does not lie on exactly one edge of the die")
            continue
        placed[name] = (side, layer, offset_of(rect, side))
        if Counter(lef_shapes) != Counter(shapes):
            database_side = side_of(shapes[0][1], width, height) if len(shapes) == 1 else None
            where = (f"{shapes[0][0]} {database_side} at {micron(offset_of(shapes[0][1], database_side)):.3f} um"
                     if database_side else f"{len(shapes)} shapes")
            misplaced.append(f"pin {name}: LEF {layer} {side} at {micron(placed[name][2]):.3f} um,"
                             f" database {where}")
    for text in misplaced[:10]:
        print(f"  {text}")
    if misplaced:
        failures.append(f"{len(misplaced)} pins differ from the database in layer, side or offset")

    # Sides and pin order

    print()
    print(f"{'side':<6} {'layer':<6} {'pins':>5} {'first um':>9} {'last um':>9}")
    for side in SIDES:
        pins = sorted((offset, name, layer) for name, (where, layer, offset) in placed.items() if where == side)
        if not pins:
            continue
        layers = ",".join(sorted({layer for _, _, layer in pins}))
        print(f"{side:<6} {layers:<6} {len(pins):>5} {micron(pins[0][0]):>9.3f} {micron(pins[-1][0]):>9.3f}")

    if pin_order is not None:
        for name in sorted(set(pin_order) ^ set(lef_signals)):
            failures.append(f"pin {name} is in {'the pin order' if name in pin_order else 'the LEF'} only")
        wrong = [name for name in pin_order if name in placed and placed[name][:2] != pin_order[name][:2]]
        for name in wrong[:10]:
            print(f"  {name}: LEF {placed[name][0]} {placed[name][1]}, pin order"
                  f" {pin_order[name][0]} {pin_order[name][1]}")
        if wrong:
            failures.append(f"{len(wrong)} pins lie on another side or layer than the pin order says")
        for side in SIDES:
            listed = sorted((slot, name) for name, (where, _, slot, _) in pin_order.items() if where == side)
            found = [name for _, name in listed if name in placed and placed[name][0] == side]
            # Slots count from the north on the west and east edges, from the west on the others.
            descending = side in ("west", "east")
            ordered = sorted(found, key=lambda name: placed[name][2], reverse=descending)
            if ordered != found:
                failures.append(f"the {side} pins are not in the pin order's sequence")
        west = {slot: name for name, (side, _, slot, _) in pin_order.items() if side == "west"}
        east = {slot: name for name, (side, _, slot, _) in pin_order.items() if side == "east"}
        apart = []
        for slot in sorted(set(west) | set(east)):
            pair = (west.get(slot), east.get(slot))
            if None in pair or not all(name in placed for name in pair):
                apart.append(f"slot {slot}: {pair[0]} / {pair[1]} not both placed")
            elif placed[pair[0]][2] != placed[pair[1]][2]:
                apart.append(f"{pair[0]} at {micron(placed[pair[0]][2]):.3f} um, {pair[1]} at"
                             f" {micron(placed[pair[1]][2]):.3f} um")
        for text in apart[:10]:
            print(f"  west/east pair apart: {text}")
        if apart:
            failures.append(f"{len(apart)} of {len(west)} west/east pairs are not aligned")
        else:
            print(f"{len(west)} west/east pairs at equal offsets")

    # Supply pins

    print()
    supplies = [net for net in block.getNets() if net.isSpecial() and net.getSigType() in SUPPLY_USES]
    if not supplies:
        failures.append("the database has no supply nets")
    for net in supplies:
        name = net.getName()
        expected = []
        source = "its pins"
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    expected.append((box.getTechLayer().getName(),
                                     (box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                                      box.xMax() - die.xMin(), box.yMax() - die.yMin())))
        if not expected:
            source = f"its {args.supply_layer} straps"
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia() and box.getTechLayer().getName() == args.supply_layer:
                        expected.append((args.supply_layer, (box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                                                             box.xMax() - die.xMin(), box.yMax() - die.yMin())))
        pin = macro.pins.get(name)
        if pin is None:
            failures.append(f"supply net {name} has no pin in the LEF")
            continue
        shapes = [(layer, to_dbu(macro, rect)) for layer, rect in pin["rects"]]
        layers = sorted({layer for layer, _ in shapes})
        print(f"supply {name:<5} USE {pin['use']:<7} {len(shapes):>4} shapes on {','.join(layers) or 'none'}"
              f" against {len(expected)} of {source}")
        if pin["use"] != net.getSigType():
            failures.append(f"supply pin {name} has USE {pin['use']}, not {net.getSigType()}")
        if layers != [args.supply_layer]:
            failures.append(f"supply pin {name} is on {layers}, not {args.supply_layer}")
        if not expected or Counter(shapes) != Counter(expected):
            failures.append(f"supply pin {name}'s shapes differ from {source} in the database")

    # Obstructions

    used = used_layers(db, block)
    print()
    print(f"routing layers used in the database: {' '.join(used)}")
    print(f"obstructed in the LEF: {' '.join(sorted(macro.obstructions))}")
    for layer in used:
        rects = [to_dbu(macro, rect) for rect in macro.obstructions.get(layer, [])]
        if not rects:
            failures.append(f"{layer} is used in the database but has no obstruction in the LEF")
        elif not covers(rects, width, height):
            failures.append(f"the obstruction on {layer} does not cover the die")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {design} LEF: {len(placed)} signal pins as in the database, {len(supplies)} supply pins on"
          f" {args.supply_layer}, {len(used)} used layers obstructed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
