"""Supply pins and obstructions of the abstract LEF that OpenROAD writes, for the hand-off.

Usage: python3 flow/handoff_lef.py LEF ODB OUT --supply-layer M9 --obstruct M1 ... --header TEXT

For a supply net with pins in the database (the tile's M6 straps) write_abstract_lef gives
those pins. For one without (the top's grid) it makes every shape of the net a pin, from
the M1 rails up, with a via definition for each via. We replace such a pin by the net's
straps on the supply layer and drop the via definitions that nothing uses any more.
"""

import argparse
import os
import re
import sys

# Run again under OpenROAD's Python when plain Python has no odb module
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])


def blocks(lines, start, end):
    found = {}
    index = 0
    while index < len(lines):
        match = re.match(start, lines[index])
        if match:
            name = match.group(1)
            last = next(k for k in range(index, len(lines)) if re.match(end.format(re.escape(name)), lines[k]))
            found[name] = (index, last)
            index = last
        index += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("odb")
    parser.add_argument("out")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--obstruct", nargs="+", required=True)
    parser.add_argument("--header", required=True)
    args = parser.parse_args()

    lines = open(args.lef).read().splitlines()
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None:
        print(f"FAIL {args.odb} can't be read as a database")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    digits = len(str(dbu)) - 1

    def micron(value):
        return f"{value / dbu:.{digits}f}".rstrip("0").rstrip(".")

    def rect(box):
        return (f"        RECT  {micron(box.xMin() - die.xMin())} {micron(box.yMin() - die.yMin())}"
                f" {micron(box.xMax() - die.xMin())} {micron(box.yMax() - die.yMin())} ;")

    # Supply pins

    pins = blocks(lines, r"^  PIN (\S+)\s*$", r"^  END {}\s*$")
    replaced = {}
    for net in block.getNets():
        name = net.getName()
        if not net.isSpecial() or net.getSigType() not in ("POWER", "GROUND"):
            continue
        if name in pins and any(bterm.getBPins() for bterm in net.getBTerms()):
            continue
        shapes = [box for swire in net.getSWires() for box in swire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() == args.supply_layer]
        if not shapes:
            print(f"FAIL {name} has no {args.supply_layer} straps for a supply pin")
            return 1
        replaced[name] = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {net.getSigType()} ;",
                          "    PORT", f"      LAYER {args.supply_layer} ;", *map(rect, shapes),
                          "    END", f"  END {name}"]
        print(f"supply pin {name}: {len(shapes)} {args.supply_layer} straps"
              f"{', in place of all its shapes' if name in pins else ''}")

    end_macro = next(k for k, line in enumerate(lines) if line.strip() == f"END {block.getName()}")
    obs = next((k for k, line in enumerate(lines) if line.strip() == "OBS"), end_macro)
    output = []
    skip_to = -1
    for index, line in enumerate(lines):
        if index <= skip_to:
            continue
        match = re.match(r"^  PIN (\S+)\s*$", line)
        if match and match.group(1) in replaced:
            skip_to = pins[match.group(1)][1]
            output += replaced.pop(match.group(1))
            continue
        if index == obs:
            for name in list(replaced):
                output += replaced.pop(name)
        output.append(line)

    # Via definitions that no pin uses any more

    used = {match.group(1) for line in output if (match := re.match(r"^\s+VIA \S+ \S+ (\S+) ;", line))}
    vias = blocks(output, r"^VIA (\S+)\s*$", r"^END {}\s*$")
    dropped = set()
    for name, (first, last) in vias.items():
        if name not in used:
            blank = last + 1 < len(output) and not output[last + 1].strip()
            dropped.update(range(first, last + 1 + blank))
    output = [line for k, line in enumerate(output) if k not in dropped]
    if dropped:
        print(f"dropped {len([name for name in vias if name not in used])} via definitions")

    # Obstructions

    obs = next((k for k, line in enumerate(output) if line.strip() == "OBS"), None)
    obstructed = set()
    if obs is not None:
        end = next(k for k in range(obs, len(output)) if output[k].strip() == "END")
        obstructed = {match.group(1) for line in output[obs:end]
                      if (match := re.match(r"^\s*LAYER (\S+) ;", line))}
    width = die.xMax() - die.xMin()
    height = die.yMax() - die.yMin()
    whole = f"     RECT  0 0 {micron(width)} {micron(height)} ;"

    # write_abstract_lef obstructs the bounding box of the block's shapes, which on the top
    # stops 0.877 um short of the die's north edge (no row or strap there), and leaves a strip
    # inside the die open to the integrator's router. A listed layer whose obstruction does
    # not reach every edge gets the whole die as well.
    if obs is not None:
        layer = None
        reaches = {}
        for k in range(obs, end):
            match = re.match(r"^\s*LAYER (\S+) ;", output[k])
            if match:
                layer = match.group(1)
                reaches.setdefault(layer, False)
                continue
            match = re.match(r"^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", output[k])
            if match and layer is not None:
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                if x0 <= 0 and y0 <= 0 and x1 >= width / dbu and y1 >= height / dbu:
                    reaches[layer] = True
        for k in range(end - 1, obs, -1):
            match = re.match(r"^\s*LAYER (\S+) ;", output[k])
            if match and match.group(1) in args.obstruct and not reaches[match.group(1)]:
                output.insert(k + 1, whole)
                reaches[match.group(1)] = True
                print(f"obstruction on {match.group(1)} widened to the die")
        end = next(k for k in range(obs, len(output)) if output[k].strip() == "END")
    added = []
    for layer in args.obstruct:
        if db.getTech().findLayer(layer) is None:
            print(f"FAIL the technology has no layer {layer}")
            return 1
        if layer not in obstructed:
            added += [f"    LAYER {layer} ;", whole]
            print(f"obstruction over the die on {layer}")
    if obs is None and added:
        end_macro = next(k for k, line in enumerate(output) if line.strip() == f"END {block.getName()}")
        output[end_macro:end_macro] = ["  OBS", *added, "  END"]
    elif added:
        output[end:end] = added

    with open(args.out, "w") as out:
        out.write(f"# {args.header}\n")
        out.write("\n".join(output) + "\n")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
