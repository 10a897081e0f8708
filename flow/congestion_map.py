#!/usr/bin/env python3
# ============================================================================
# congestion_map.py  Global-route congestion map from the route guides
# ============================================================================
"""Draw the global router's use of each tile as a PNG and a CSV.

Usage: congestion_map.py GUIDES SETTINGS OUT_PNG OUT_CSV

A guide that runs over more than one gcell along its layer's direction is a
wire, and takes one track in every gcell that it passes. Guides of a single
gcell (pin access and via stacks) are left out. A tile of 3 x 3 gcells holds
3 gcells of each track across it, on Metal2 to Metal5, less the global-route
adjustment of each layer in the settings.
"""

import re
import struct
import sys
import zlib

GCELL_UM = 7.2
TILE_UM = 3 * GCELL_UM
PITCH_UM = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
VERTICAL = {"Metal2", "Metal4"}
DBU = 1000


def adjustments(settings):
    text = open(settings).read()
    found = re.search(r"^set\s+layer_adjustments\s+\{([^}]*)\}", text, re.M)
    if not found:
        sys.exit("congestion_map: no layer_adjustments in " + settings)
    words = found.group(1).split()
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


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


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    guides, settings, png, csv = sys.argv[1:]
    adjust = adjustments(settings)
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
    write_png(png, pixels)

    ratios = sorted(cell / capacity for line in use for cell in line)
    with open(csv, "w") as table:
        table.write("# made by flow/congestion_map.py from " + guides + "\n")
        table.write("row,column,x_um,y_um,use,capacity\n")
        for row in range(rows):
            for column in range(columns):
                table.write(f"{row},{column},{column * TILE_UM:.0f},{row * TILE_UM:.0f},"
                            f"{use[row][column]},{capacity:.0f}\n")
    over = sum(1 for ratio in ratios if ratio > 1.0)
    print(f"congestion_map: {len(ratios)} tiles, worst {ratios[-1]:.2f}, "
          f"99th percentile {ratios[int(0.99 * len(ratios))]:.2f}, over capacity {over}")


if __name__ == "__main__":
    main()
