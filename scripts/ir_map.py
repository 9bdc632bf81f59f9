#!/usr/bin/env python3
"""Static drop maps of the tile and of the top at 1.25 times peak power, with their scale, as PNG pictures."""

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
BUMP_HEADER = ["bump", "net", "x_um", "y_um", "pad_um"]
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# 5 x 7 glyphs, one string a row
GLYPHS = {
    " ": ["     "] * 7,
    "0": [" ### ", "#   #", "#  ##", "# # #", "##  #", "#   #", " ### "],
    "1": ["  #  ", " ##  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "2": [" ### ", "#   #", "    #", "   # ", "  #  ", " #   ", "#####"],
    "3": ["#####", "   # ", "  #  ", "   # ", "    #", "#   #", " ### "],
    "4": ["   # ", "  ## ", " # # ", "#  # ", "#####", "   # ", "   # "],
    "5": ["#####", "#    ", "#### ", "    #", "    #", "#   #", " ### "],
    "6": ["  ## ", " #   ", "#    ", "#### ", "#   #", "#   #", " ### "],
    "7": ["#####", "    #", "   # ", "  #  ", " #   ", " #   ", " #   "],
    "8": [" ### ", "#   #", "#   #", " ### ", "#   #", "#   #", " ### "],
    "9": [" ### ", "#   #", "#   #", " ####", "    #", "   # ", " ##  "],
    ".": ["     ", "     ", "     ", "     ", "     ", " ##  ", " ##  "],
    ",": ["     ", "     ", "     ", "     ", " ##  ", "  #  ", " #   "],
    "%": ["##   ", "##  #", "   # ", "  #  ", " #   ", "#  ##", "   ##"],
    "-": ["     ", "     ", "     ", "#####", "     ", "     ", "     "],
    "_": ["     ", "     ", "     ", "     ", "     ", "     ", "#####"],
    "(": ["   # ", "  #  ", " #   ", " #   ", " #   ", "  #  ", "   # "],
    ")": [" #   ", "  #  ", "   # ", "   # ", "   # ", "  #  ", " #   "],
    "D": ["#### ", "#   #", "#   #", "#   #", "#   #", "#   #", "#### "],
    "S": [" ####", "#    ", "#    ", " ### ", "    #", "    #", "#### "],
    "V": ["#   #", "#   #", "#   #", " # # ", " # # ", "  #  ", "  #  "],
    "a": ["     ", "     ", " ### ", "    #", " ####", "#   #", " ####"],
    "b": ["#    ", "#    ", "# ## ", "##  #", "#   #", "#   #", "#### "],
    "d": ["    #", "    #", " ## #", "#  ##", "#   #", "#   #", " ####"],
    "e": ["     ", "     ", " ### ", "#   #", "#####", "#    ", " ### "],
    "f": ["  ## ", " #  #", " #   ", "###  ", " #   ", " #   ", " #   "],
    "g": ["     ", " ####", "#   #", "#   #", " ####", "    #", " ### "],
    "i": ["  #  ", "     ", " ##  ", "  #  ", "  #  ", "  #  ", " ### "],
    "k": ["#    ", "#    ", "#  # ", "# #  ", "##   ", "# #  ", "#  # "],
    "l": [" ##  ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "m": ["     ", "     ", "## # ", "# # #", "# # #", "#   #", "#   #"],
    "n": ["     ", "     ", "# ## ", "##  #", "#   #", "#   #", "#   #"],
    "o": ["     ", "     ", " ### ", "#   #", "#   #", "#   #", " ### "],
    "p": ["     ", "     ", "#### ", "#   #", "#### ", "#    ", "#    "],
    "r": ["     ", "     ", "# ## ", "##  #", "#    ", "#    ", "#    "],
    "s": ["     ", "     ", " ####", "#    ", " ### ", "    #", "#### "],
    "t": [" #   ", " #   ", "###  ", " #   ", " #   ", " #  #", "  ## "],
    "u": ["     ", "     ", "#   #", "#   #", "#   #", "#  ##", " ## #"],
    "v": ["     ", "     ", "#   #", "#   #", "#   #", " # # ", "  #  "],
    "x": ["     ", "     ", "#   #", " # # ", "  #  ", " # # ", "#   #"],
    "y": ["     ", "     ", "#   #", "#   #", " ####", "    #", " ### "],
}
WHITE = (255, 255, 255)
GREY = (170, 170, 170)
BACKGROUND = (40, 40, 40)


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


def read_bumps(path, width, height):
    if not os.path.isfile(path):
        sys.exit(f"ir_map: {path} is missing")
    bumps = []
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.reader(lines)
    header = next(reader, None)
    if header is None or header[:len(BUMP_HEADER)] != BUMP_HEADER:
        sys.exit(f"ir_map: {path} does not start with the header {','.join(BUMP_HEADER)}")
    for number, row in enumerate(reader, start=2):
        try:
            name, net, x, y, pad = row[0], row[1], float(row[2]), float(row[3]), float(row[4])
        except (IndexError, ValueError):
            sys.exit(f"ir_map: {path} bump row {number} cannot be read")
        if net not in RAILS:
            sys.exit(f"ir_map: {path} bump {name} is on {net}, not VDD or VSS")
        if not (0 <= x - pad / 2 and x + pad / 2 <= width and 0 <= y - pad / 2 and y + pad / 2 <= height):
            sys.exit(f"ir_map: {path} bump {name} lies off the die")
        bumps.append((name, net, x, y, pad))
    if not any(bump[1] == "VDD" for bump in bumps) or not any(bump[1] == "VSS" for bump in bumps):
        sys.exit(f"ir_map: {path} lacks the bumps of a rail")
    return bumps


def read_landings(path):
    # the tile's feed points, one [layer, x, y] entry each, under power.sources.NET
    if not os.path.isfile(path):
        sys.exit(f"ir_map: {path} is missing")
    landings = {}
    for line in open(path):
        match = re.match(r"sources\.(\w+) = \[(.*)\]\s*$", line)
        if match:
            landings[match.group(1)] = [(float(x), float(y)) for x, y in
                                        re.findall(r'\["\w+", (-?[\d.]+), (-?[\d.]+)\]', match.group(2))]
    for rail in RAILS:
        if not landings.get(rail):
            sys.exit(f"ir_map: {path} has no {rail} landings")
    return landings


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
    return image.astype(numpy.uint8)


class Canvas:
    def __init__(self, width, height):
        self.pixels = numpy.full((height, width, 3), BACKGROUND, numpy.uint8)

    def place_map(self, image, left, top, zoom, microns_per_cell):
        image = image[::-1].repeat(zoom, axis=0).repeat(zoom, axis=1)
        self.pixels[top:top + image.shape[0], left:left + image.shape[1]] = image
        self.left, self.bottom = left, top + image.shape[0]
        self.per_micron = zoom / microns_per_cell

    def at(self, x, y):
        return int(round(self.left + x * self.per_micron)), int(round(self.bottom - y * self.per_micron))

    def dot(self, column, row, color):
        height, width, _ = self.pixels.shape
        if 0 <= row < height and 0 <= column < width:
            self.pixels[row, column] = color

    def box(self, x0, y0, x1, y1, color):
        (left, bottom), (right, top) = self.at(x0, y0), self.at(x1, y1)
        for column in range(left, right + 1):
            self.dot(column, top, color)
            self.dot(column, bottom, color)
        for row in range(top, bottom + 1):
            self.dot(left, row, color)
            self.dot(right, row, color)

    def circle(self, x, y, radius, color):
        column, row = self.at(x, y)
        pixels = radius * self.per_micron
        for step in range(int(8 * pixels) + 8):
            angle = 2 * numpy.pi * step / (int(8 * pixels) + 8)
            self.dot(int(round(column + pixels * numpy.cos(angle))), int(round(row + pixels * numpy.sin(angle))), color)

    def fill(self, left, top, right, bottom, color):
        self.pixels[top:bottom, left:right] = color

    def text(self, left, top, words, color=WHITE, size=2):
        for index, character in enumerate(words):
            glyph = GLYPHS.get(character)
            if glyph is None:
                sys.exit(f"ir_map: no glyph for {character!r}")
            for row, line in enumerate(glyph):
                for column, mark in enumerate(line):
                    if mark == "#":
                        x = left + index * 6 * size + column * size
                        y = top + row * size
                        self.pixels[y:y + size, x:x + size] = color


def scale_bar(canvas, left, top, height, limit, supply, scale):
    # colour ramp from the limit at the top to no drop at the bottom, ticks every fifth
    ramp = colors(numpy.linspace(0.0, limit, height)[:, None], limit)[::-1]
    canvas.pixels[top:top + height, left:left + 16] = ramp.repeat(16, axis=1)
    for tick in range(6):
        share = limit * tick / 5
        row = top + height - 1 - int(round((height - 1) * tick / 5))
        canvas.fill(left + 16, row, left + 22, row + 1, WHITE)
        millivolts = 10 * share * supply
        canvas.text(left + 26, row - 7, f"{millivolts:.2f} mV  {share:.3g}%")
    canvas.text(left, top + height + 10, f"drop at {scale:g} x peak,")
    canvas.text(left, top + height + 28, f"% of {supply:g} V")


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def picture(image, zoom, pitch, title, limit, args):
    margin = 20
    map_height, map_width = image.shape[0] * zoom, image.shape[1] * zoom
    bar_height = min(map_height, 200)
    canvas = Canvas(2 * margin + map_width + 330, 2 * margin + 30 + max(map_height, bar_height + 130))
    canvas.text(margin, margin, title)
    canvas.place_map(image, margin, margin + 30, zoom, pitch)
    scale_bar(canvas, 2 * margin + map_width, margin + 30, bar_height, limit, args.supply, args.scale)
    canvas.legend_left, canvas.legend_top = 2 * margin + map_width, margin + 30 + bar_height + 50
    return canvas


def legend(canvas, left, top):
    side = 12
    canvas.fill(left, top, left + side, top + 1, WHITE)
    canvas.fill(left, top + side - 1, left + side, top + side, WHITE)
    canvas.fill(left, top, left + 1, top + side, WHITE)
    canvas.fill(left + side - 1, top, left + side, top + side, WHITE)
    canvas.text(left + 20, top - 1, "VDD bump")
    row = top + 24
    for step in range(64):
        angle = 2 * numpy.pi * step / 64
        canvas.dot(int(round(left + side / 2 + side / 2 * numpy.cos(angle))),
                   int(round(row + side / 2 + side / 2 * numpy.sin(angle))), WHITE)
    canvas.text(left + 20, row - 1, "VSS bump")
    canvas.fill(left, row + 30, left + side, row + 31, GREY)
    canvas.text(left + 20, row + 23, "tile outline")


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
    parser.add_argument("--bumps", default=os.path.join(REPOSITORY, "doc", "bump_map.csv"), help="the bump map")
    parser.add_argument("--landings", default=os.path.join(REPOSITORY, "signoff", "rls_tile.sources.toml"),
                        help="the tile's feed points")
    parser.add_argument("--out", required=True, help="folder of the pictures")
    args = parser.parse_args()

    width, height, tiles = read_def(args.top_def)
    if len(tiles) != 8:
        sys.exit(f"ir_map: {args.top_def} places {len(tiles)} tiles, not 8")
    bumps = read_bumps(args.bumps, width, height)
    landings = read_landings(args.landings)
    factor = 100.0 * args.scale / args.supply
    os.makedirs(args.out, exist_ok=True)

    for rail in RAILS:
        tile_rows = read_voltages(os.path.join(args.tile, f"{rail}.voltage.csv"))
        tile_points = [(x, y, factor * drop(rail, v, args.supply)) for _, x, y, v in tile_rows]
        tile_map = grid(tile_points, args.tile_size[0], args.tile_size[1], 1.0)
        canvas = picture(colors(tile_map, args.tile_limit), 6, 1.0, f"rls_tile {rail}", args.tile_limit, args)
        for x, y in landings[rail]:
            column, row = canvas.at(x, y)
            canvas.fill(column - 1, row - 1, column + 1, row + 1, WHITE)
        canvas.fill(canvas.legend_left + 5, canvas.legend_top + 5, canvas.legend_left + 7, canvas.legend_top + 7, WHITE)
        canvas.text(canvas.legend_left + 20, canvas.legend_top - 1, f"{rail} landing")
        write_png(os.path.join(args.out, f"rls_tile_ir_{rail}.png"), canvas.pixels)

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
        canvas = picture(colors(top_map, args.limit), 2, 2.0, f"rls_solver {rail}", args.limit, args)
        for origin_x, origin_y in tiles.values():
            canvas.box(origin_x, origin_y, origin_x + args.tile_size[0], origin_y + args.tile_size[1], GREY)
        for _, net, x, y, pad in bumps:
            if net == "VDD":
                canvas.box(x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2, WHITE)
            else:
                canvas.circle(x, y, pad / 2, WHITE)
        legend(canvas, canvas.legend_left, canvas.legend_top)
        write_png(os.path.join(args.out, f"rls_solver_ir_{rail}.png"), canvas.pixels)

        print(f"{rail}: tile worst {numpy.nanmax(tile_map):.2f}% (red at {args.tile_limit}%), top with tiles worst "
              f"{numpy.nanmax(top_map):.2f}% (red at {args.limit}%), at {args.scale} x peak")


if __name__ == "__main__":
    main()
