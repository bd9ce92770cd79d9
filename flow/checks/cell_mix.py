"""Hold buffer area and SLVT share of the tile, the top and the whole engine.

Usage: python3 flow/checks/cell_mix.py TOP_ODB TILE_ODB [--hold PATTERN ...]
"""

import argparse
import fnmatch
import os
import re
import sys

# Run again under OpenROAD's Python when plain Python has no odb module
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

HOLD_AREA_LIMIT = 8.0
SLVT_LIMIT = 32.0
TILES = 8

# Tap, fill, decap and endcap cells have no function, so they stay out of every count.
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
VT = re.compile(r"^\w+_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


class Miss(Exception):
    pass


def level(path, design, hold_patterns):
    if not os.path.isfile(path):
        raise Miss(f"{path} does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise Miss(f"{path} can't be read as a database")
    block = db.getChip().getBlock()
    if block.getName() != design:
        raise Miss(f"{path} holds {block.getName()}, not {design}")
    dbu = block.getDbUnitsPerMicron()

    counts = {"cells": 0, "area": 0.0, "hold": 0, "hold_area": 0.0, "physical": 0, "tiles": 0}
    counts.update({vt: 0 for vt in VT_NAMES.values()})
    hold_masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.getType().startswith(PHYSICAL_TYPES):
            counts["physical"] += 1
            continue
        if master.isBlock():
            if name == "nr_tile":
                counts["tiles"] += 1
            continue
        match = VT.match(name)
        if not match:
            raise Miss(f"{path}: unparsed master {name} of {inst.getName()}")
        area = master.getWidth() * master.getHeight() / dbu / dbu
        counts["cells"] += 1
        counts["area"] += area
        counts[VT_NAMES[match.group(1)]] += 1
        if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in hold_patterns):
            counts["hold"] += 1
            counts["hold_area"] += area
            hold_masters[name] = hold_masters.get(name, 0) + 1
    if counts["cells"] == 0:
        raise Miss(f"{path} has no standard cells")
    counts["hold_masters"] = hold_masters
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_odb")
    parser.add_argument("tile_odb")
    parser.add_argument("--hold", action="append", help="instance name pattern of a hold buffer")
    args = parser.parse_args()
    # OpenROAD's repair_timing names its hold buffers hold1, hold2 and so on.
    hold_patterns = args.hold or ["hold*"]

    try:
        top = level(args.top_odb, "nr_engine", hold_patterns)
        tile = level(args.tile_odb, "nr_tile", hold_patterns)
    except Miss as miss:
        print(f"FAIL {miss}")
        return 1
    if top["tiles"] != TILES:
        print(f"FAIL the top holds {top['tiles']} tiles, not {TILES}")
        return 1

    engine = {key: top[key] + TILES * tile[key] for key in top if key != "hold_masters"}
    rows = [("nr_tile", tile), ("nr_engine (top)", top), ("engine, top + 8 tiles", engine)]

    print(f"hold buffer patterns: {' '.join(hold_patterns)}")
    print(f"physical-only cells left out: top {top['physical']}, tile {tile['physical']}")
    print()
    print(f"{'level':<22} {'cells':>8} {'area um2':>10} {'hold':>6} {'hold um2':>9} {'hold %':>7}"
          f" {'SLVT':>7} {'SLVT %':>7} {'LVT':>7} {'RVT':>7}")
    failures = []
    for name, counts in rows:
        hold_share = 100.0 * counts["hold_area"] / counts["area"]
        slvt_share = 100.0 * counts["SLVT"] / counts["cells"]
        print(f"{name:<22} {counts['cells']:>8} {counts['area']:>10.1f} {counts['hold']:>6}"
              f" {counts['hold_area']:>9.1f} {hold_share:>7.2f} {counts['SLVT']:>7} {slvt_share:>7.2f}"
              f" {counts['LVT']:>7} {counts['RVT']:>7}")
        if hold_share >= HOLD_AREA_LIMIT:
            failures.append(f"{name}: hold buffers take {hold_share:.2f}% of the cell area")
        if slvt_share > SLVT_LIMIT:
            failures.append(f"{name}: SLVT on {slvt_share:.2f}% of the cells")
    for name, counts in rows[:2]:
        if counts["hold_masters"]:
            masters = ", ".join(f"{master} {count}" for master, count in sorted(counts["hold_masters"].items()))
            print(f"hold buffers in {name}: {masters}")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS hold buffers under {HOLD_AREA_LIMIT:g}% of the cell area and SLVT on at most "
          f"{SLVT_LIMIT:g}% of the cells, at both levels and for the engine")
    return 0


if __name__ == "__main__":
    sys.exit(main())
