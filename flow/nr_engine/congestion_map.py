"""Draw the global route's congestion of a database as a PNG.

Usage: openroad -python -exit congestion_map.py ROUTED_ODB PICTURE

Each pixel is a 2 x 2 block of global-route cells, coloured by the higher of its horizontal
(M4, M6) and vertical (M3, M5, M7) use against capacity: blue is empty, green half full,
yellow full, red over. Macros are grey, with white outlines.
"""

import struct
import sys
import zlib

import odb

HORIZONTAL = ("M4", "M6")
VERTICAL = ("M3", "M5", "M7")
STEP = 2


def colour(ratio):
    stops = [(0.0, (20, 30, 90)), (0.5, (30, 160, 60)), (0.9, (240, 220, 40)), (1.0, (250, 120, 20)),
             (1.2, (220, 20, 20))]
    if ratio >= stops[-1][0]:
        return stops[-1][1]
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low)
            return tuple(round(x + t * (y - x)) for x, y in zip(a, b))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main(odb_path, picture):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    grid = block.getGCellGrid()
    xs = list(grid.getGridX())
    ys = list(grid.getGridY())
    horizontal = [tech.findLayer(name) for name in HORIZONTAL]
    vertical = [tech.findLayer(name) for name in VERTICAL]
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

    def in_macro(x, y):
        return any(box.xMin() <= x < box.xMax() and box.yMin() <= y < box.yMax() for box in macros)

    def edge_of_macro(x, y, dx, dy):
        return in_macro(x, y) and not (in_macro(x - dx, y) and in_macro(x + dx, y)
                                       and in_macro(x, y - dy) and in_macro(x, y + dy))

    width = len(xs) // STEP
    height = len(ys) // STEP
    dx = xs[1] - xs[0]
    dy = ys[1] - ys[0]
    rows = []
    worst = 0.0
    for j in reversed(range(height)):
        row = []
        for i in range(width):
            x = xs[i * STEP] + STEP * dx // 2
            y = ys[j * STEP] + STEP * dy // 2
            if in_macro(x, y):
                pixel = (255, 255, 255) if edge_of_macro(x, y, STEP * dx, STEP * dy) else (90, 90, 90)
                row.extend(pixel)
                continue
            ratio = 0.0
            for layers in (horizontal, vertical):
                used = capacity = 0.0
                for a in range(STEP):
                    for b in range(STEP):
                        for layer in layers:
                            used += grid.getUsage(layer, i * STEP + a, j * STEP + b)
                            capacity += grid.getCapacity(layer, i * STEP + a, j * STEP + b)
                if capacity > 0:
                    ratio = max(ratio, used / capacity)
            worst = max(worst, ratio)
            row.extend(colour(ratio))
        rows.append(row)
    write_png(picture, width, height, rows)
    print(f"{picture}: {width} x {height} pixels, worst use {worst:.2f} of capacity outside macros")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
