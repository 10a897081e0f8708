#!/usr/bin/env python3
# ============================================================================
# congestion_map.py  Global-route congestion map from the route guides
# ============================================================================
"""Draw the global router's use of each tile as a PNG and a CSV.

Usage: congestion_map.py GUIDES SETTINGS OUT_PNG OUT_CSV [ADJUSTMENTS ...]

A guide that runs over more than one gcell along its layer's direction is a
wire, and takes one track in every gcell that it passes. Guides of a single
gcell (pin access and via stacks) are left out. A tile of 3 x 3 gcells holds
3 gcells of each track across it, on Metal2 to Metal5, less the global-route
adjustment of each layer in the settings. ADJUSTMENTS names the settings
lists to apply, later ones over earlier ones (layer_adjustments alone by
default; the route stage's guides take layer_adjustments route_adjustments).
The overflow is read from the router's congestion.rpt beside GUIDES.
"""

import os
import re
import struct
import sys
import zlib

GCELL_UM = 7.2
TILE_UM = 3 * GCELL_UM
PITCH_UM = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
VERTICAL = {"Metal2", "Metal4"}
DBU = 1000


def adjustments(settings, names):
    text = open(settings).read()
    adjust = {}
    for name in names:
        found = re.search(r"^set\s+" + name + r"\s+\{([^}]*)\}", text, re.M)
        if not found:
            sys.exit("congestion_map: no " + name + " in " + settings)
        words = found.group(1).split()
        adjust.update({words[i]: float(words[i + 1]) for i in range(0, len(words), 2)})
    return adjust


def die_size(settings):
    text = open(settings).read()
    size = []
    for name in ("die_width", "die_height"):
        found = re.search(r"^set\s+" + name + r"\s+([0-9.]+)", text, re.M)
        if not found:
            sys.exit("congestion_map: no " + name + " in " + settings)
        size.append(float(found.group(1)))
    return size


def read_guides(path, columns, rows):
    use = [[0] * columns for _ in range(rows)]
    count = 0
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in "()":
                count += 1
                continue
            if words[0] in "()":
                continue
            if len(words) != 5:
                sys.exit("congestion_map: unread line: " + line.strip())
            layer = words[4]
            if layer not in PITCH_UM:
                continue
            x1, y1, x2, y2 = (int(word) / DBU for word in words[:4])
            length = y2 - y1 if layer in VERTICAL else x2 - x1
            if length <= GCELL_UM * 1.01:
                continue
            for row in range(round(y1 / GCELL_UM), round(y2 / GCELL_UM)):
                for column in range(round(x1 / GCELL_UM), round(x2 / GCELL_UM)):
                    tile_row = min(rows - 1, row // 3)
                    tile_column = min(columns - 1, column // 3)
                    use[tile_row][tile_column] += 1
    if count == 0:
        sys.exit("congestion_map: no nets in " + path)
    return use


def colour(ratio):
    # blue below half, green to yellow to red up to full, magenta beyond
    if ratio > 1.0:
        return (255, 0, 255)
    if ratio < 0.5:
        return (0, 0, int(80 + 300 * ratio))
    step = (ratio - 0.5) * 2
    return (int(255 * min(1, 2 * step)), int(255 * min(1, 2 * (1 - step))), 0)


# Glyphs of 5 x 7 dots, top row first
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    ">": ["10000", "01000", "00100", "00010", "00100", "01000", "10000"],
    " ": ["00000"] * 7,
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "s": ["00000", "00000", "01111", "10000", "01110", "00001", "11110"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
}
DOT = 2
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


def draw_text(pixels, x, y, text):
    for glyph in text:
        for row, bits in enumerate(GLYPHS[glyph]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(DOT):
                        for dx in range(DOT):
                            pixels[y + row * DOT + dy][x + column * DOT + dx] = BLACK
        x += 6 * DOT


def add_scale(pixels):
    # Bar of use 0 to 100% bottom to top, a block for over capacity above it
    height = len(pixels)
    bar_x = 12
    bar_width = 16
    label_x = bar_x + bar_width + 6
    panel = bar_x + bar_width + 6 + 5 * 6 * DOT + 6
    text_height = 7 * DOT
    top = text_height + 8
    over = 16
    bar_top = top + over + text_height + 2
    bar_bottom = height - text_height // 2 - 2
    rows = [row + [WHITE] * panel for row in pixels]

    width = len(pixels[0])
    for y in range(top, top + over):
        for x in range(bar_x, bar_x + bar_width):
            rows[y][width + x] = colour(1.01)
    span = bar_bottom - bar_top
    for y in range(bar_top, bar_bottom + 1):
        fill = colour((bar_bottom - y) / span)
        for x in range(bar_x, bar_x + bar_width):
            rows[y][width + x] = fill

    draw_text(rows, width + bar_x, 2, "use")
    draw_text(rows, width + label_x, top + over // 2 - text_height // 2, ">100%")
    for percent in (0, 25, 50, 75, 100):
        y = bar_bottom - round(span * percent / 100)
        for x in range(bar_x - 4, bar_x):
            rows[y][width + x] = BLACK
        draw_text(rows, width + label_x, y - text_height // 2, f"{percent}%")
    return rows


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_overflow(guides):
    # The router writes no report when no gcell is over capacity
    report = os.path.join(os.path.dirname(guides), "congestion.rpt")
    if not os.path.exists(report):
        return None
    gcells = []
    with open(report) as text:
        for line in text:
            found = re.search(r"capacity:(\d+)\s+usage:(\d+)", line)
            if found:
                gcells.append((int(found.group(1)), int(found.group(2))))
            found = re.search(r"bbox = \(([0-9.]+), ([0-9.]+)\)", line)
            if found and gcells and len(gcells[-1]) == 2:
                gcells[-1] += (float(found.group(1)), float(found.group(2)))
    return report, gcells


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    guides, settings, png, csv = sys.argv[1:5]
    adjust = adjustments(settings, sys.argv[5:] or ["layer_adjustments"])
    capacity = sum(3 * TILE_UM / pitch * (1 - adjust.get(layer, 0.0)) for layer, pitch in PITCH_UM.items())
    width, height = die_size(settings)
    columns = int(-(-width // TILE_UM))
    rows = int(-(-height // TILE_UM))
    use = read_guides(guides, columns, rows)

    scale = 4
    pixels = []
    for row in reversed(range(rows)):
        line = [colour(use[row][column] / capacity) for column in range(columns) for _ in range(scale)]
        pixels.extend([line] * scale)
    write_png(png, add_scale(pixels))

    ratios = sorted(cell / capacity for line in use for cell in line)
    with open(csv, "w") as table:
        table.write("# made by flow/congestion_map.py from " + guides + "\n")
        table.write("row,column,x_um,y_um,use,capacity\n")
        for row in range(rows):
            for column in range(columns):
                table.write(f"{row},{column},{column * TILE_UM:.0f},{row * TILE_UM:.0f},"
                            f"{use[row][column]},{capacity:.0f}\n")
    over = sum(1 for ratio in ratios if ratio > 1.0)
    worst_row, worst_column = max(((row, column) for row in range(rows) for column in range(columns)),
                                  key=lambda place: use[place[0]][place[1]])
    print(f"congestion_map: {len(ratios)} tiles of {TILE_UM:.1f} um, worst {100 * ratios[-1]:.1f}% "
          f"({use[worst_row][worst_column]} of {capacity:.0f} tracks) at x {worst_column * TILE_UM:.0f} "
          f"y {worst_row * TILE_UM:.0f} um, 99th percentile {100 * ratios[int(0.99 * len(ratios))]:.0f}%, "
          f"over capacity {over}")

    overflow = read_overflow(guides)
    if overflow is None:
        print("congestion_map: no congestion.rpt beside the guides, no gcell over capacity")
        return
    report, gcells = overflow
    tracks = sum(usage - capacity for capacity, usage, *_ in gcells)
    print(f"congestion_map: global route overflow {tracks} tracks on {len(gcells)} gcells ({report})")
    if gcells:
        capacity, usage, *where = max(gcells, key=lambda gcell: gcell[1] / gcell[0])
        place = f" at x {where[0]:.1f} y {where[1]:.1f} um" if where else ""
        print(f"congestion_map: worst gcell {usage} of {capacity} tracks ({100 * usage / capacity:.0f}%){place}")


if __name__ == "__main__":
    main()
