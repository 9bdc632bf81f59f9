#!/usr/bin/env python3
"""Static drop maps of the tile and of the top, scaled to 1.25 times peak power, as PNG pictures.

Each pixel shows the worst drop of the cell terminals inside it, from blue (no drop) through green
and yellow to red at the limit. The top's map fills each tile instance with the top's drop at that
instance's landings plus the tile's own map, as the per-instance report adds them.
"""

import argparse
import csv
import os
import re
import struct
import sys
import zlib

import numpy

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = {"VDD": "power", "VSS": "ground"}


def read_voltages(path):
    if not os.path.isfile(path):
        sys.exit(f"ir_map: {path} is missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            sys.exit(f"ir_map: {path} does not start with the header {','.join(HEADER)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                sys.exit(f"ir_map: {path} line {number} has {len(row)} fields")
            try:
                rows.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                sys.exit(f"ir_map: {path} line {number} cannot be read")
    if not rows:
        sys.exit(f"ir_map: {path} has no rows")
    return rows


def drop(rail, voltage, supply):
    return supply - voltage if RAILS[rail] == "power" else voltage


def read_def(path):
    if not os.path.isfile(path):
        sys.exit(f"ir_map: {path} is missing")
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"ir_map: {path} has no units or die area")
    scale = float(units.group(1))
    tiles = {}
    for match in re.finditer(r"- (u_tile_\d+) rls_tile .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        if match.group(4) != "N":
            sys.exit(f"ir_map: {match.group(1)} is not placed in R0")
        tiles[match.group(1)] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    return width, height, tiles


def grid(points, width, height, pitch):
    columns = int(width / pitch) + 1
    rows = int(height / pitch) + 1
    worst = numpy.full((rows, columns), numpy.nan)
    for x, y, value in points:
        column = min(max(int(x / pitch), 0), columns - 1)
        row = min(max(int(y / pitch), 0), rows - 1)
        if numpy.isnan(worst[row, column]) or value > worst[row, column]:
            worst[row, column] = value
    return worst


def colors(worst, limit):
    # blue, cyan, green, yellow, red from no drop to the limit; black where no cell lies
    stops = numpy.array([[0, 0, 160], [0, 170, 220], [0, 190, 60], [240, 220, 0], [220, 0, 0]], float)
    share = numpy.clip(numpy.nan_to_num(worst, nan=0.0) / limit, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(share).astype(int).clip(0, len(stops) - 2)
    part = (share - low)[..., None]
    image = stops[low] * (1 - part) + stops[low + 1] * part
    image[numpy.isnan(worst)] = 0
    return image.astype(numpy.uint8)[::-1]


def write_png(path, image, zoom):
    image = image.repeat(zoom, axis=0).repeat(zoom, axis=1)
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="folder of the top's NET.voltage.csv files")
    parser.add_argument("--tile", required=True, help="folder of the tile's NET.voltage.csv files")
    parser.add_argument("--top-def", required=True, help="the top's final DEF, for the die and the tile origins")
    parser.add_argument("--tile-size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=3.0, help="drop at the red end of the top's map, in percent")
    parser.add_argument("--tile-limit", type=float, default=0.625, help="drop at the red end of the tile's map, in percent")
    parser.add_argument("--out", required=True, help="folder of the pictures")
    args = parser.parse_args()

    width, height, tiles = read_def(args.top_def)
    if len(tiles) != 8:
        sys.exit(f"ir_map: {args.top_def} places {len(tiles)} tiles, not 8")
    factor = 100.0 * args.scale / args.supply
    os.makedirs(args.out, exist_ok=True)

    for rail in RAILS:
        tile_rows = read_voltages(os.path.join(args.tile, f"{rail}.voltage.csv"))
        tile_points = [(x, y, factor * drop(rail, v, args.supply)) for _, x, y, v in tile_rows]
        tile_map = grid(tile_points, args.tile_size[0], args.tile_size[1], 1.0)
        write_png(os.path.join(args.out, f"rls_tile_ir_{rail}.png"), colors(tile_map, args.tile_limit), 6)

        top_points = []
        landing = {}
        for instance, x, y, v in read_voltages(os.path.join(args.top, f"{rail}.voltage.csv")):
            value = factor * drop(rail, v, args.supply)
            name = instance.split("/")[0]
            if name in tiles:
                landing[name] = max(landing.get(name, 0.0), value)
            else:
                top_points.append((x, y, value))
        for name, (origin_x, origin_y) in tiles.items():
            if name not in landing:
                sys.exit(f"ir_map: the top's {rail} file has no row of {name}")
            top_points += [(origin_x + x, origin_y + y, landing[name] + value) for x, y, value in tile_points]
        top_map = grid(top_points, width, height, 2.0)
        write_png(os.path.join(args.out, f"rls_solver_ir_{rail}.png"), colors(top_map, args.limit), 2)

        print(f"{rail}: tile worst {numpy.nanmax(tile_map):.2f}% (red at {args.tile_limit}%), top with tiles worst "
              f"{numpy.nanmax(top_map):.2f}% (red at {args.limit}%), at {args.scale} x peak")


if __name__ == "__main__":
    main()
