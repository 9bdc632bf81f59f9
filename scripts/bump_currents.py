#!/usr/bin/env python3
"""Current of each bump in the bump map, from the top's sign-off IR run."""

import argparse
import collections
import csv
import json
import math
import os
import sys
import tomllib

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
NETS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"bump_currents: {message}")


def read_map(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing (make bumps-top writes it)")
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    bumps = []
    for number, row in enumerate(csv.DictReader(lines), start=1):
        try:
            bumps.append({"bump": row["bump"], "net": row["net"], "x": float(row["x_um"]), "y": float(row["y_um"]),
                          "pad": float(row["pad_um"]), "feed_points": int(row["feed_points"]), "points": []})
        except (KeyError, TypeError, ValueError):
            fail(f"{path} row {number} does not parse: {row}")
    if not bumps:
        fail(f"{path} has no bumps")
    return bumps


def read_sources(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
        return {net: [(layer, float(x), float(y)) for layer, x, y in sources[net]] for net in NETS}
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        fail(f"{path} has no [layer, x, y] lists in power.sources for {' and '.join(NETS)} ({error})")


def assign_points(bumps, sources):
    # every source point lies under the pad of exactly one bump of its net, as many as the map counts
    for net in NETS:
        for layer, x, y in sources[net]:
            under = [bump for bump in bumps if bump["net"] == net
                     and abs(x - bump["x"]) <= bump["pad"] / 2 + 1e-6 and abs(y - bump["y"]) <= bump["pad"] / 2 + 1e-6]
            if len(under) != 1:
                fail(f"{net} source ({x:.3f}, {y:.3f}) lies under {len(under)} bump pads of its net")
            under[0]["points"].append((layer, x, y))
    for bump in bumps:
        if len(bump["points"]) != bump["feed_points"]:
            fail(f"{bump['bump']} has {len(bump['points'])} source points, and the bump map gives {bump['feed_points']}")


class HeldNodes:
    # The IR run holds a square of side HOLD at each source point at the supply. Every node of the
    # point's layer inside it belongs to the point's bump.
    def __init__(self, bumps, net, hold):
        self.half = hold / 2 + 1e-6
        self.cells = collections.defaultdict(list)
        for index, bump in enumerate(bumps):
            if bump["net"] != net:
                continue
            for point, (layer, x, y) in enumerate(bump["points"]):
                self.cells[(layer, math.floor(x / hold), math.floor(y / hold))].append((index, point, x, y))
        self.hold = hold

    def owner(self, layer, x, y):
        column = math.floor(x / self.hold)
        row = math.floor(y / self.hold)
        found = set()
        points = []
        for key in ((layer, column + dx, row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)):
            for index, point, point_x, point_y in self.cells.get(key, ()):
                if abs(x - point_x) <= self.half and abs(y - point_y) <= self.half:
                    found.add(index)
                    points.append((index, point))
        if len(found) > 1:
            fail(f"node {layer} ({x}, {y}) is held by {len(found)} bumps")
        return (found.pop() if found else None), points


def bump_currents(path, bumps, net, hold):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    held = HeldNodes(bumps, net, hold)
    layers = {layer for bump in bumps if bump["net"] == net for layer, _, _ in bump["points"]}
    owners = {}
    touched = set()
    currents = collections.Counter()
    branches = collections.Counter()
    count = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            fail(f"{path} does not start with the header {','.join(HEADER)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                fail(f"{path} line {number} has {len(row)} fields, not {len(HEADER)}")
            try:
                ends = ((row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5])))
                current = float(row[6])
            except ValueError:
                fail(f"{path} line {number} does not parse: {','.join(row)}")
            # the file gives magnitudes; no current can enter a node held at the supply from the grid
            # below it, so the magnitudes of the branches that leave a bump's nodes add up
            if not math.isfinite(current) or current < 0:
                fail(f"{path} line {number} has the current {row[6]}, and the file is read as magnitudes")
            count += 1
            if ends[0][0] not in layers and ends[1][0] not in layers:
                continue
            sides = []
            for end in ends:
                if end[0] not in layers:
                    sides.append(None)
                    continue
                if end not in owners:
                    owners[end], points = held.owner(*end)
                    touched.update(points)
                sides.append(owners[end])
            if sides[0] == sides[1]:
                continue
            if sides[0] is not None and sides[1] is not None:
                fail(f"{path} line {number} joins the held nodes of {bumps[sides[0]]['bump']} and {bumps[sides[1]]['bump']}")
            index = sides[0] if sides[0] is not None else sides[1]
            currents[index] += current
            branches[index] += 1
    if count == 0:
        fail(f"{path} has no branches")

    for index, bump in enumerate(bumps):
        if bump["net"] != net:
            continue
        for point, (layer, x, y) in enumerate(bump["points"]):
            if (index, point) not in touched:
                fail(f"{bump['bump']} ({net}) feed point {layer} ({x:.3f}, {y:.3f}) has no branch in {path}")
        if branches[index] == 0:
            fail(f"no branch of {path} leaves the held nodes of {bump['bump']}")
    return {index: currents[index] for index, bump in enumerate(bumps) if bump["net"] == net}


def read_power(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        with open(path) as handle:
            power_mw = float(json.load(handle)["figures"]["power_mw"])
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        fail(f"{path} has no figures.power_mw ({error})")
    if power_mw <= 0:
        fail(f"{path} gives a power of {power_mw} mW")
    return power_mw


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="bump_map.csv of make bumps-top")
    parser.add_argument("--sources", required=True, help="the power sources of the IR run (TOML, power.sources)")
    parser.add_argument("--ir", required=True, help="folder of the IR run's VDD.current.csv and VSS.current.csv")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run, for figures.power_mw")
    parser.add_argument("--supply", type=float, required=True, help="supply of the IR run, in volts")
    parser.add_argument("--hold", type=float, default=2.0, help="side of the square held at each source point, in um")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the run's power for the second current column")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="allowed miss of a net's bump sum against power over supply, in percent")
    parser.add_argument("--out", required=True, help="bump map with currents to write (CSV)")
    parser.add_argument("--command", default="", help="the command line recorded in the map")
    parser.add_argument("--run", default="", help="the run recorded in the map")
    args = parser.parse_args()

    bumps = read_map(args.map)
    assign_points(bumps, read_sources(args.sources))
    power_mw = read_power(args.report)
    expected_ma = power_mw / args.supply

    currents = {}
    missed = []
    print(f"IR run power {power_mw:.3f} mW at {args.supply} V, {expected_ma:.3f} mA a net")
    print("| net | bumps | min mA | max mA | sum mA | miss |")
    print("|---|---|---|---|---|---|")
    for net in NETS:
        amperes = bump_currents(os.path.join(args.ir, f"{net}.current.csv"), bumps, net, args.hold)
        currents.update(amperes)
        values = [1000 * value for value in amperes.values()]
        total = sum(values)
        miss = 100 * (total - expected_ma) / expected_ma
        lowest = min(amperes, key=amperes.get)
        highest = max(amperes, key=amperes.get)
        print(f"| {net} | {len(values)} | {min(values):.3f} ({bumps[lowest]['bump']}) | "
              f"{max(values):.3f} ({bumps[highest]['bump']}) | {total:.3f} | {miss:+.4f}% |")
        if abs(miss) > args.tolerance:
            missed.append(f"{net} {total:.3f} mA against {expected_ma:.3f} ({miss:+.3f}%)")
    if missed:
        fail(f"bump sums miss power over supply by more than {args.tolerance}%: {'; '.join(missed)}")

    scaled = f"current_{args.scale:g}x_ma"
    lines = [f"# made by: {args.command}" if args.command else "# made by scripts/bump_currents.py"]
    if args.run:
        lines.append(f"# run: {args.run}")
    lines.append(f"# current: into the grid at VDD bumps and out of it at VSS bumps, at the IR run's "
                 f"{power_mw:.1f} mW and at {args.scale:g} times that")
    lines.append(f"bump,net,x_um,y_um,feed_points,current_ma,{scaled}")
    for index, bump in enumerate(bumps):
        milliamperes = 1000 * currents[index]
        lines.append(f"{bump['bump']},{bump['net']},{bump['x']:.3f},{bump['y']:.3f},{bump['feed_points']},"
                     f"{milliamperes:.3f},{args.scale * milliamperes:.3f}")
    for net in NETS:
        milliamperes = 1000 * sum(currents[index] for index, bump in enumerate(bumps) if bump["net"] == net)
        points = sum(bump["feed_points"] for bump in bumps if bump["net"] == net)
        lines.append(f"total,{net},,,{points},{milliamperes:.3f},{args.scale * milliamperes:.3f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"bump_currents: every net within {args.tolerance}% of power over supply, map in {args.out}")


if __name__ == "__main__":
    main()
