#!/usr/bin/env python3
"""Bump map and IR feed points of rls_solver and rls_tile, read from the top's DEF after the grid is built."""

import argparse
import collections
import math
import re
import sys


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    tiles = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master == "rls_tile":
            if orient != "N":
                sys.exit(f"bump_map: {name} is placed {orient}, not R0")
            tiles[name] = (int(x) / units, int(y) / units)

    straps = collections.defaultdict(list)
    vias = collections.defaultdict(list)
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    net = None
    for line in special.split("\n"):
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        wire = re.search(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
        if wire and wire.group(1) == "M9":
            width = int(wire.group(2)) / units
            x = int(wire.group(3)) / units
            y_from = int(wire.group(4)) / units
            y_to = y_from if wire.group(6) == "*" else int(wire.group(6)) / units
            straps[net].append((x, width, min(y_from, y_to), max(y_from, y_to)))
            continue
        via = re.search(r"(?:ROUTED|NEW) M\d \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) (via6_7\S*)", line)
        if via:
            vias[net].append((int(via.group(1)) / units, int(via.group(2)) / units))
    return die, tiles, straps, vias


def bump_array(die, pitch, pad):
    left, bottom, right, top = die
    columns = int(math.floor((right - left - pad) / pitch)) + 1
    rows = int(math.floor((top - bottom - pad) / pitch)) + 1
    x0 = left + (right - left - (columns - 1) * pitch) / 2
    y0 = bottom + (top - bottom - (rows - 1) * pitch) / 2
    bumps = []
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps.append((f"B{row}_{column}", net, x0 + column * pitch, y0 + row * pitch))
    return bumps


def feed_points(bump, straps, pad):
    # each M9 strap of the bump's net that lies wholly under the pad is fed every 2 um along the pad,
    # as the pad's via array joins it over its whole length
    name, net, x, y = bump
    steps = int(pad // 2)
    points = []
    for strap_x, width, y_from, y_to in straps[net]:
        if abs(strap_x - x) + width / 2 > pad / 2 + 1e-6:
            continue
        for step in range(steps + 1):
            point_y = y - pad / 2 + pad * step / steps
            if y_from <= point_y <= y_to:
                points.append((round(strap_x, 3), round(point_y, 3)))
    return points


def landings(tiles, vias, size):
    # V6 stacks inside each tile, in the tile's own coordinates; every instance must have the same set
    reference = None
    for name, (tile_x, tile_y) in sorted(tiles.items()):
        local = {}
        for net in ("VDD", "VSS"):
            local[net] = sorted((round(x - tile_x, 3), round(y - tile_y, 3)) for x, y in vias[net]
                                if tile_x < x < tile_x + size[0] and tile_y < y < tile_y + size[1])
            if not local[net]:
                sys.exit(f"bump_map: {name} has no {net} stack")
        if reference is None:
            reference = local
        elif local != reference:
            sys.exit(f"bump_map: the stacks in {name} differ from those in the first tile")
    return reference


def toml_points(layer, points):
    return "[" + ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in points) + "]"



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tile-lef", required=True, help="the tile abstract, for its outline")
    parser.add_argument("--config", required=True, help="the top's flow settings, for BUMP_PITCH and BUMP_PAD")
    parser.add_argument("--out", required=True, help="folder for bump_map.csv and the two source lists")
    parser.add_argument("--command", default="", help="the command line recorded in the map")
    parser.add_argument("--run", default="", help="the run recorded in the map")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD of the estimate's voltage source files")
    args = parser.parse_args()

    size = re.search(r"MACRO rls_tile.*?SIZE (\S+) BY (\S+)", open(args.tile_lef).read(), re.S)
    if not size:
        sys.exit("bump_map: no rls_tile outline in the tile abstract")
    tile_size = (float(size.group(1)), float(size.group(2)))

    settings = dict(re.findall(r"^export (BUMP_PITCH|BUMP_PAD) = (\S+)", open(args.config).read(), re.M))
    if len(settings) != 2:
        sys.exit(f"bump_map: BUMP_PITCH or BUMP_PAD missing from {args.config}")
    pitch = float(settings["BUMP_PITCH"])
    pad = float(settings["BUMP_PAD"])

    die, tiles, straps, vias = parse_def(args.def_file)
    if len(tiles) != 8:
        sys.exit(f"bump_map: expected 8 tiles, found {len(tiles)}")
    for net in ("VDD", "VSS"):
        if not straps[net]:
            sys.exit(f"bump_map: no M9 straps on {net}")

    bumps = bump_array(die, pitch, pad)
    tile_points = landings(tiles, vias, tile_size)

    # each landing of every instance counts towards the nearest bump of its net
    nearest = collections.Counter()
    for tile_x, tile_y in tiles.values():
        for net in ("VDD", "VSS"):
            for x, y in tile_points[net]:
                best = min((bump for bump in bumps if bump[1] == net),
                           key=lambda bump: (bump[2] - tile_x - x) ** 2 + (bump[3] - tile_y - y) ** 2)
                nearest[best[0]] += 1

    sources = collections.defaultdict(list)
    lines = [f"# made by: {args.command}" if args.command else "# made by scripts/bump_map.py"]
    if args.run:
        lines.append(f"# run: {args.run}")
    lines.append("bump,net,x_um,y_um,pad_um,feed_points,nearest_landings")
    for bump in bumps:
        points = feed_points(bump, straps, pad)
        if not points:
            sys.exit(f"bump_map: bump {bump[0]} ({bump[1]}) has no M9 strap of its net under its pad")
        sources[bump[1]].extend(points)
        lines.append(f"{bump[0]},{bump[1]},{bump[2]:.3f},{bump[3]:.3f},{pad:g},{len(points)},{nearest[bump[0]]}")
    for net in ("VDD", "VSS"):
        counted = sum(nearest[bump[0]] for bump in bumps if bump[1] == net)
        if counted != 8 * len(tile_points[net]):
            sys.exit(f"bump_map: {counted} {net} landings assigned to bumps, not {8 * len(tile_points[net])}")

    with open(f"{args.out}/bump_map.csv", "w") as csv:
        csv.write("\n".join(lines) + "\n")
    with open(f"{args.out}/rls_solver.sources.toml", "w") as toml:
        toml.write("[power]\n")
        for net in ("VDD", "VSS"):
            toml.write(f"sources.{net} = {toml_points('M9', sources[net])}\n")

    # voltage source files of the placement estimate (x, y, size and volts a line)
    for level, points, size in (("rls_solver", sources, 1.0), ("rls_tile", tile_points, 0.3)):
        for net in ("VDD", "VSS"):
            volts = args.supply if net == "VDD" else 0.0
            with open(f"{args.out}/{level}.{net}.vsrc", "w") as vsrc:
                vsrc.write("".join(f"{x:.3f},{y:.3f},{size},{volts}\n" for x, y in points[net]))
    with open(f"{args.out}/rls_tile.sources.toml", "w") as toml:
        toml.write("[power]\n")
        for net in ("VDD", "VSS"):
            toml.write(f"sources.{net} = {toml_points('M6', tile_points[net])}\n")

    counts = collections.Counter(net for _, net, _, _ in bumps)
    print(f"bump_map: {len(bumps)} bumps ({counts['VDD']} VDD, {counts['VSS']} VSS), "
          f"{len(sources['VDD'])} and {len(sources['VSS'])} feed points, "
          f"{len(tile_points['VDD'])} and {len(tile_points['VSS'])} landings a tile")


if __name__ == "__main__":
    main()
