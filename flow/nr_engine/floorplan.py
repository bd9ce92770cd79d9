"""Write the nr_engine floorplan: outline, macro places, soft blockages and pins.

Usage: python3 floorplan.py TILE_LEF RAM_LEF OUTPUT_FOLDER

Writes OUTPUT_FOLDER/outline.mk (DIE_AREA, CORE_AREA) and OUTPUT_FOLDER/plan.tcl, which
flow/nr_engine/macros.tcl and pins.tcl apply to the instances and ports they find.
"""

import math
import re
import sys
from pathlib import Path

# From south to north the core stacks a strip for the clock trunk, reset, run and scan wires,
# the tile row, the feeder band and the RAM row. The band carries about 2,300 bus nets east
# to west on M4 (48 nm pitch) and M6 (64 nm), 27 a micron at three quarters of the tracks, so
# 85 um, and we give it 100 for the feeders' own wiring. The merger needs 30 um east of tile 7
# but gets the decoder's 40, so that the middle channel lies on the centre line, where clk enters.
COLUMNS = 8
STRIP = 12.0
CHANNEL = 10.0
BAND = 100.0
WEST = 40.0
EAST = 40.0
MARGIN = 2.16  # 8 rows, room for the edge pins outside the core

ROWS = 2.16  # eight rows

# Macro origins on a 0.432 um grid: whole sites (54 nm) and whole M3, M4 and M5 pitches
GRID = 0.432

# Signal pins: M4 on the west and east edges, M5 on the south edge, on the platform's tracks
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048
EDGE_PIN_PITCH = 0.384  # 8 tracks
SOUTH_PIN_PITCH = 0.96  # 20 tracks
SIDE_PIN_PITCH = 2.16  # between clk and its neighbours

# Logic kept back from the RAMs' west pin edge, for pin access and hold buffers
RAM_PIN_KEEP = 3.0


def snap(value, grid=GRID):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid=GRID):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def on_track(value):
    return round(TRACK_OFFSET + round((value - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH, 4)


def read_lef(path):
    """Size of the macro and the centre of each pin's first shape."""
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", match.group(2))
        if rect:
            x1, y1, x2, y2 = map(float, rect.groups())
            pins[match.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return float(size.group(1)), float(size.group(2)), pins


def centroid_y(pins, pattern):
    ys = [y for name, (x, y) in pins.items() if re.fullmatch(pattern, name)]
    if not ys:
        raise SystemExit(f"no pin matches {pattern}")
    return sum(ys) / len(ys)


def span(centre, count, pitch, low, high):
    """Start of a row of count pins at pitch, centred on centre and kept within low..high."""
    length = (count - 1) * pitch
    start = min(max(centre - length / 2, low), high - length)
    return on_track(start)


def main(tile_lef, ram_lef, output):
    tile_w, tile_h, tile_pins = read_lef(tile_lef)
    ram_w, ram_h, _ = read_lef(ram_lef)

    # Outline
    core_x0 = MARGIN
    core_y0 = MARGIN
    tile_pitch = snap_down(tile_w + CHANNEL)
    row_w = COLUMNS * tile_w + (COLUMNS - 1) * (tile_pitch - tile_w)
    core_w = snap(WEST + row_w + EAST)
    tile_y = snap(core_y0 + STRIP)
    # The core's top is a row edge and the RAMs sit flush with it. Eight rows (2.16 um) are
    # also 45 M4 pitches, which keeps the RAMs' pins on track.
    core_y1 = core_y0 + math.ceil((tile_y + tile_h + BAND + ram_h - core_y0) / ROWS) * ROWS
    ram_y = round(core_y1 - ram_h, 4)
    die_w = core_x0 + core_w + MARGIN
    die_h = core_y1 + MARGIN

    # Tile row, centred on the die so the middle channel lies on its centre line
    row_x0 = snap(die_w / 2 - row_w / 2)
    tile_x = [round(row_x0 + k * tile_pitch, 4) for k in range(COLUMNS)]

    # RAM row: each bank flush with the core's top, its east edge on its tile's east edge,
    # and its logic column to its west; the control store ends the decoder column
    ram_x = [snap_down(x + tile_w - ram_w) for x in tile_x]
    store_x = snap(tile_x[0] - CHANNEL / 2 - ram_w)

    blockages = []
    for k in range(COLUMNS - 1):
        blockages.append((tile_x[k] + tile_w, tile_y, tile_x[k + 1], tile_y + tile_h))
    for x in ram_x + [store_x]:
        blockages.append((x - RAM_PIN_KEEP, ram_y, x, core_y1))

    # Pins
    clock_x = on_track(die_w / 2)
    west_count = 128 + 2 + 1 + 1 + 1
    east_count = 128 + 4 + 1 + 1 + 1
    # West stream: its rows go to the staging rows beside the banks and to the control store,
    # so the pins face the band and the RAM row
    west_y = span((tile_y + tile_h + core_y1) / 2, west_count, EDGE_PIN_PITCH, core_y0, core_y1)
    # East stream: the merger takes tile 7's result chain from the tile's east edge
    east_centre = tile_y + centroid_y(tile_pins, r"rc_out_data\[\d+\]")
    east_y = span(east_centre, east_count, EDGE_PIN_PITCH, core_y0, core_y1)
    # Scan inputs enter tile 0's west edge. The chains come back west from tile 7 through the
    # top's own flops, so the outputs sit at the west end too.
    scan_in_x = span(tile_x[0] - 8 * SOUTH_PIN_PITCH, 16, SOUTH_PIN_PITCH, core_x0, clock_x)
    scan_out_x = span(core_x0 + 8 * SOUTH_PIN_PITCH, 16, SOUTH_PIN_PITCH,
                      core_x0, scan_in_x - SOUTH_PIN_PITCH)

    pins = [
        ("west", "M4", west_y, EDGE_PIN_PITCH,
         "s_axis_tdata s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready"),
        ("east", "M4", east_y, EDGE_PIN_PITCH,
         "m_axis_tdata m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready"),
        ("south", "M5", scan_in_x, SOUTH_PIN_PITCH, "scan_in"),
        ("south", "M5", on_track(clock_x - 2 * SIDE_PIN_PITCH), SIDE_PIN_PITCH,
         "test_mode rst_n clk scan_en bank_conflict"),
        ("south", "M5", scan_out_x, SOUTH_PIN_PITCH, "scan_out"),
    ]

    folder = Path(output)
    folder.mkdir(parents=True, exist_ok=True)

    def numbers(values):
        return " ".join(f"{v:.3f}" for v in values)

    outline = [
        "# Generated by flow/nr_engine/floorplan.py",
        f"export DIE_AREA  = 0 0 {die_w:.3f} {die_h:.3f}",
        f"export CORE_AREA = {numbers((core_x0, core_y0, core_x0 + core_w, core_y1))}",
        "",
    ]
    plan = [
        "# Generated by flow/nr_engine/floorplan.py from the tile's and the RAM's LEF",
        f"# tile {tile_w:.3f} x {tile_h:.3f} um, RAM {ram_w:.3f} x {ram_h:.3f} um,"
        f" die {die_w:.3f} x {die_h:.3f} um",
        "",
        "# Lower left corners, R0, by column",
        f"set plan_tile_x {{{numbers(tile_x)}}}",
        f"set plan_tile_y {tile_y:.3f}",
        f"set plan_bank_x {{{numbers(ram_x)}}}",
        f"set plan_bank_y {ram_y:.3f}",
        f"set plan_store {{{numbers((store_x, ram_y))}}}",
        "",
        "# Soft blockages: channels between tiles, and the RAMs' pin edges",
        "set plan_soft_blockages {",
        *[f"  {{{numbers(box)}}}" for box in blockages],
        "}",
        "",
        "# Pin rows: edge, layer, first position along the edge, pitch, ports in order",
        "set plan_pins {",
        *[f"  {{{edge} {layer} {start:.3f} {pitch:.3f} {{{ports}}}}}"
          for edge, layer, start, pitch, ports in pins],
        "}",
        "",
    ]
    write_if_changed(folder / "outline.mk", "\n".join(outline))
    write_if_changed(folder / "plan.tcl", "\n".join(plan))
    print("\n".join(outline + plan))


def write_if_changed(path, text):
    # Keep the timestamp when nothing changed, so the floorplan is not redone
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


if __name__ == "__main__":
    main(*sys.argv[1:4])
