#!/usr/bin/env python3
"""Picture of global-route congestion from the gcell table of scripts/congestion_grid.tcl.

Usage: congestion_map.py GCELL_TABLE LAYOUT_DEF PICTURE, with MACRO_LEF_FILES set
"""
import os
import re
import struct
import sys
import zlib

SCALE = 2
HORIZONTAL = {"M2", "M4", "M6"}


def read_table(path):
    tracks, used = {}, {}
    with open(path) as table:
        table.readline()
        for line in table:
            layer, column, row, capacity, usage = line.strip().split(",")
            if layer in HORIZONTAL:
                key = (int(column), int(row))
                tracks[key] = tracks.get(key, 0.0) + float(capacity)
                used[key] = used.get(key, 0.0) + float(usage)
    return tracks, used


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            master = None
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_macros(path):
    macros = []
    units = 1000
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            found = re.match(r"\s*- (\S+) (fakeram\S*) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                macros.append((found.group(2), int(found.group(3)) / units, int(found.group(4)) / units))
            if line.startswith("END COMPONENTS"):
                break
    return macros, units


def colour(share):
    # Blocked tracks count as used, so the free core starts dark and the
    # macro row starts at about two thirds; 95% and over is red.
    if share >= 0.95:
        return (230, 40, 30)
    if share >= 0.85:
        return (250, 190, 40)
    level = int(40 + 140 * min(share / 0.85, 1.0))
    return (level // 3, level // 2, level)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    table_path, layout_path, picture_path = sys.argv[1:4]
    tracks, used = read_table(table_path)
    columns = max(column for column, _ in tracks) + 1
    rows = max(row for _, row in tracks) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    crowded = 0
    for (column, row), capacity in tracks.items():
        share = used[(column, row)] / capacity if capacity else 0.0
        crowded += share >= 0.95
        for y in range(row * SCALE, (row + 1) * SCALE):
            for x in range(column * SCALE, (column + 1) * SCALE):
                pixels[height - 1 - y][x] = colour(share)

    # Macro outlines in white, from the gcell pitch of 0.57 um
    pitch = 0.57
    macros, _ = read_macros(layout_path)
    sizes = read_sizes(os.environ["MACRO_LEF_FILES"].split())
    for master, left, bottom in macros:
        size = sizes.get(master)
        if size is None:
            continue
        x0, y0 = int(left / pitch * SCALE), int(bottom / pitch * SCALE)
        x1, y1 = int((left + size[0]) / pitch * SCALE), int((bottom + size[1]) / pitch * SCALE)
        for x in range(x0, min(x1 + 1, width)):
            for y in (y0, min(y1, height - 1)):
                pixels[height - 1 - y][x] = (255, 255, 255)
        for y in range(y0, min(y1 + 1, height)):
            for x in (x0, min(x1, width - 1)):
                pixels[height - 1 - y][x] = (255, 255, 255)

    write_png(picture_path, width, height, pixels)
    print(f"congestion map: {crowded} of {len(tracks)} gcells at 95% or more of their horizontal tracks")


if __name__ == "__main__":
    main()
