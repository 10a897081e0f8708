#!/usr/bin/env python3
# ============================================================================
# channel_routes.py  Routes across the top of each capture channel
# ============================================================================
#
# Usage: channel_routes.py LAYOUT.def ROUTE.guide EDGE_Y_UM M2_ADJ M4_ADJ
#
# Counts the Metal2 and Metal4 route guides that cross the gcell edge at
# EDGE_Y_UM in the gcell columns between two neighbouring capture macros,
# one per net and column, and gives the capacity of those layers across the
# gap after the layer adjustments.

import re
import sys

TRACK_PITCH = 0.48
GCELL = 7.2
TURNED_WIDTH = 219.77


def macro_boxes(def_path):
    boxes = {}
    units = None
    pattern = re.compile(r'-\s+u_capture_mem_(\d+)\S*\s+RM_\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)')
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            match = pattern.search(line)
            if match:
                index, x, y, orient = match.groups()
                boxes[int(index)] = int(x) / units
    if units is None or len(boxes) != 7:
        sys.exit(f'channel_routes: found {len(boxes)} capture macros in {def_path}, not 7')
    return boxes


def crossings(guide_path, edge):
    counts = {}
    net = None
    seen = set()
    with open(guide_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] in ('(', ')'):
                continue
            if len(fields) == 1:
                net = fields[0]
                seen = set()
                continue
            x1, y1, x2, y2 = (int(value) for value in fields[:4])
            layer = fields[4]
            if layer not in ('Metal2', 'Metal4') or not y1 < edge < y2:
                continue
            for column in range(x1 // GCELL_DBU, (x2 + GCELL_DBU - 1) // GCELL_DBU):
                key = (column, layer)
                if key not in seen:
                    seen.add(key)
                    counts[key] = counts.get(key, 0) + 1
    if net is None:
        sys.exit(f'channel_routes: no nets in {guide_path}')
    return counts


if len(sys.argv) != 6:
    sys.exit(__doc__ or 'usage: channel_routes.py LAYOUT.def ROUTE.guide EDGE_Y_UM M2_ADJ M4_ADJ')

DBU = 1000
GCELL_DBU = round(GCELL * DBU)
lefts = macro_boxes(sys.argv[1])
edge = round(float(sys.argv[3]) * DBU)
adjust = {'Metal2': float(sys.argv[4]), 'Metal4': float(sys.argv[5])}
counts = crossings(sys.argv[2], edge)

print(f'{"channel":8} {"gap um":>8} {"tracks":>7} {"routes":>7} {"capacity":>9} {"use %":>6}')
for index in range(6):
    low = lefts[index] + TURNED_WIDTH
    high = lefts[index + 1]
    tracks = int((high - low) / TRACK_PITCH)
    columns = range(round(low * DBU) // GCELL_DBU, round(high * DBU) // GCELL_DBU)
    routes = sum(counts.get((column, layer), 0) for column in columns for layer in adjust)
    capacity = sum(round(tracks * (1.0 - value)) for value in adjust.values())
    print(f'{index}_{index + 1:<6} {high - low:8.2f} {tracks:7d} {routes:7d} {capacity:9d} {100.0 * routes / capacity:6.1f}')
