#!/usr/bin/env python3
"""Current that enters the tile's grid at each landing of the top's stacks, from the tile's own IR run."""

import argparse
import collections
import csv
import itertools
import json
import math
import os
import sys
import tomllib

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# The file prints four significant digits, so a node without a source can miss its balance by up
# to 0.05% of its currents. Currents below a picoampere are the solver's noise on unused stubs.
BALANCE_SHARE = 1e-3
NOISE_A = 1e-12


def fail(message):
    sys.exit(f"landing_currents: {message}")


def read_sources(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        fail(f"{path} has no power.sources table ({error})")
    points = {}
    for net, entries in sources.items():
        points[net] = []
        for entry in entries:
            if len(entry) != 3 or not isinstance(entry[0], str):
                fail(f"{path}: source {entry!r} of {net} is not [layer, x, y]")
            points[net].append((entry[0], float(entry[1]), float(entry[2])))
    return points


def read_segments(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    nodes = collections.defaultdict(list)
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
                first = (row[0], round(float(row[1]), 4), round(float(row[2]), 4))
                second = (row[3], round(float(row[4]), 4), round(float(row[5]), 4))
                current = float(row[6])
            except ValueError:
                fail(f"{path} line {number} does not parse: {','.join(row)}")
            if not math.isfinite(current) or current < 0:
                # the magnitudes are summed below, which a signed file would break
                fail(f"{path} line {number} has the current {row[6]}, and the file is read as magnitudes")
            nodes[first].append(current)
            nodes[second].append(current)
            count += 1
    if count == 0:
        fail(f"{path} has no segments")
    return nodes


def imbalance(node, currents):
    # smallest net current over every choice of direction; a node that no source feeds and no
    # cell loads can reach zero
    if len(currents) > 12:
        fail(f"node {node} has {len(currents)} segments, too many to balance")
    return min(abs(sum(sign * current for sign, current in zip(signs, currents)))
               for signs in itertools.product((1, -1), repeat=len(currents)))


def fed(node, currents):
    total = sum(currents)
    return total > NOISE_A and imbalance(node, currents) > BALANCE_SHARE * total + NOISE_A


def landing_currents(net, points, nodes):
    layers = {layer for layer, _, _ in points}
    if len(layers) != 1:
        fail(f"the sources of {net} lie on {len(layers)} layers")
    layer = layers.pop()
    on_layer = [node for node in nodes if node[0] == layer]
    if not on_layer:
        fail(f"the current file of {net} has no node on {layer}")
    entries = {node for node in on_layer if fed(node, nodes[node])}

    # A source point that lies between the solver's nodes feeds the nearest one. Where two nodes
    # are equally near, the one that current enters is taken.
    rows = []
    taken = {}
    for _, x, y in points:
        distance = {node: math.hypot(node[1] - x, node[2] - y) for node in on_layer}
        nearest = min(distance.values())
        candidates = [node for node in on_layer if distance[node] <= nearest + 1e-6]
        chosen = [node for node in candidates if node in entries]
        if len(chosen) != 1:
            fail(f"{net} source ({x:.3f}, {y:.3f}) matches {len(chosen)} fed nodes among its nearest "
                 f"{', '.join(f'({node[1]}, {node[2]})' for node in candidates)}")
        node = chosen[0]
        if node in taken:
            fail(f"{net} sources ({taken[node][0]:.3f}, {taken[node][1]:.3f}) and ({x:.3f}, {y:.3f}) "
                 f"share the node ({node[1]}, {node[2]})")
        taken[node] = (x, y)
        # all current leaves a node held by an ideal source
        rows.append((net, x, y, sum(nodes[node])))

    stray = sorted(entries - set(taken))
    if stray:
        fail(f"current enters {net} at {len(stray)} nodes that no source lies next to, "
             f"first at ({stray[0][1]}, {stray[0][2]})")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder of the tile run's NET.current.csv files")
    parser.add_argument("--sources", required=True, help="the tile's power sources (TOML, power.sources)")
    parser.add_argument("--report", required=True, help="the tile run's report.json, for figures.power_mw")
    parser.add_argument("--supply", type=float, required=True, help="supply of the run's corner, in volts")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="allowed miss of each net's summed current against power over supply, in percent")
    parser.add_argument("--out", required=True, help="table of landing currents to write (CSV)")
    parser.add_argument("--power-out", help="file to write the tile's power in mW to")
    args = parser.parse_args()

    if not os.path.isfile(args.report):
        fail(f"{args.report} is missing")
    try:
        with open(args.report) as handle:
            power_mw = float(json.load(handle)["figures"]["power_mw"])
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        fail(f"{args.report} has no figures.power_mw ({error})")
    if power_mw <= 0:
        fail(f"{args.report} gives a power of {power_mw} mW")
    expected = power_mw / 1000 / args.supply

    sources = read_sources(args.sources)
    if not sources:
        fail(f"{args.sources} lists no net")

    table = []
    missed = []
    print(f"tile power {power_mw:.3f} mW at {args.supply} V, {1000 * expected:.4f} mA a net")
    print("| net | landings | min uA | max uA | mean uA | sum mA | miss |")
    print("|---|---|---|---|---|---|---|")
    for net in sorted(sources):
        rows = landing_currents(net, sources[net], read_segments(os.path.join(args.ir, f"{net}.current.csv")))
        currents = [row[3] for row in rows]
        total = sum(currents)
        miss = 100 * (total - expected) / expected
        print(f"| {net} | {len(rows)} | {1e6 * min(currents):.3f} | {1e6 * max(currents):.3f} | "
              f"{1e6 * total / len(rows):.3f} | {1000 * total:.4f} | {miss:+.4f}% |")
        if abs(miss) > args.tolerance:
            missed.append(f"{net} {miss:+.3f}%")
        table.extend(rows)

    if missed:
        fail(f"summed landing currents miss power over supply by more than {args.tolerance}%: {', '.join(missed)}")

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "x_um", "y_um", "current_a"])
        for net, x, y, current in table:
            writer.writerow([net, f"{x:.3f}", f"{y:.3f}", f"{current:.6e}"])
    if args.power_out:
        with open(args.power_out, "w") as handle:
            handle.write(f"{power_mw:.4f}\n")
    print(f"landing_currents: every net within {args.tolerance}% of power over supply, table in {args.out}")


if __name__ == "__main__":
    main()
