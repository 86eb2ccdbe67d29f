#!/usr/bin/env python3
"""Draw a static drop map from a voltage table of the IR analysis.

usage: drop_map.py NET.voltage.csv SUPPLY_V LIMIT_PCT OUT.png [DEF LEF_FOLDER]

Each pixel is 0.5 um and shows the worst drop of the cell pins in it, from
white (no drop) through yellow to red at the limit; a pixel over the limit
is black. Macro outlines from the DEF are drawn in blue.
"""

import csv
import re
import struct
import sys
import zlib

import numpy

PIXEL_UM = 0.5


def read_drops(path, supply):
    points = []
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        for row in rows:
            volts = float(row["Voltage"])
            # A ground pin sits near 0 V and a supply pin near the supply
            drop = supply - volts if volts > supply / 2 else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"FAIL no voltages in {path}")
    return points


def read_macros(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    macros = []
    for match in re.finditer(r"- \S+ (fakeram\S*) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text):
        macros.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units))
    sizes = {}
    for name in {macro[0] for macro in macros}:
        lef = open(f"{sys.argv[6]}/{name}.lef").read() if len(sys.argv) > 6 else ""
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef)
        sizes[name] = (float(size.group(1)), float(size.group(2))) if size else None
    return [int(value) / units for value in die.groups()[2:]], macros, sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    table, supply, limit, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    points = read_drops(table, supply)
    limit_v = limit / 100 * supply
    width_um = max(x for x, _, _ in points) + 2
    height_um = max(y for _, y, _ in points) + 2
    macros, sizes = [], {}
    if len(sys.argv) > 5:
        (width_um, height_um), macros, sizes = read_macros(sys.argv[5])
    columns, rows = int(width_um / PIXEL_UM) + 1, int(height_um / PIXEL_UM) + 1

    # Worst drop in each pixel
    worst = numpy.full((rows, columns), numpy.nan)
    for x, y, drop in points:
        column, row = int(x / PIXEL_UM), rows - 1 - int(y / PIXEL_UM)
        if numpy.isnan(worst[row, column]) or drop > worst[row, column]:
            worst[row, column] = drop

    # White to yellow to red at the limit, black above it
    share = numpy.clip(numpy.nan_to_num(worst, nan=0.0) / limit_v, 0.0, None)
    image = numpy.full((rows, columns, 3), 255, dtype=numpy.uint8)
    low = share <= 0.5
    image[..., 2] = numpy.where(low, 255 * (1 - 2 * share), 0).clip(0, 255)
    image[..., 1] = numpy.where(low, 255, 255 * (2 - 2 * share)).clip(0, 255)
    image[share > 1.0] = 0
    image[numpy.isnan(worst)] = (235, 235, 235)

    # Macro outlines
    for name, x, y in macros:
        if not sizes.get(name):
            continue
        size_x, size_y = sizes[name]
        left, right = int(x / PIXEL_UM), min(columns - 1, int((x + size_x) / PIXEL_UM))
        top, bottom = rows - 1 - min(rows - 1, int((y + size_y) / PIXEL_UM)), rows - 1 - int(y / PIXEL_UM)
        image[top:bottom + 1, [left, right]] = (0, 0, 255)
        image[[top, bottom], left:right + 1] = (0, 0, 255)

    write_png(out, image)
    print(f"{table}: worst drop {numpy.nanmax(worst) * 1000:.2f} mV "
          f"({numpy.nanmax(worst) / supply * 100:.2f}% of {supply} V), limit {limit}%, {len(points)} pins")


if __name__ == "__main__":
    main()
