#!/usr/bin/env python3
"""Worst static drop per rail in each tile instance and in the top, scaled to 1.25 times peak power.

Reads the voltage files that the IR runs of both levels write (NET.voltage.csv, one row an instance
terminal). The drop in a tile instance is the top's drop at that instance's landings plus the tile's
own worst drop from its run, which is fed at the same landings.
"""

import argparse
import csv
import os
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = {"VDD": "power", "VSS": "ground"}


def read_voltages(path):
    if not os.path.isfile(path):
        sys.exit(f"ir_report: {path} is missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            sys.exit(f"ir_report: {path} does not start with the header {','.join(HEADER)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                sys.exit(f"ir_report: {path} line {number} has {len(row)} fields")
            try:
                voltage = float(row[5])
            except ValueError:
                sys.exit(f"ir_report: {path} line {number} has no voltage: {row[5]!r}")
            rows.append((row[0].replace("\\", ""), voltage))
    if not rows:
        sys.exit(f"ir_report: {path} has no rows")
    return rows


def drop(rail, voltage, supply):
    return supply - voltage if RAILS[rail] == "power" else voltage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="folder of the top's NET.voltage.csv files")
    parser.add_argument("--tile", required=True, help="folder of the tile's NET.voltage.csv files")
    parser.add_argument("--supply", type=float, required=True, help="supply of the IR runs' corner, in volts")
    parser.add_argument("--scale", type=float, default=1.25, help="peak power over the workload's")
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit at the scaled power, in percent")
    parser.add_argument("--tiles", type=int, default=8)
    args = parser.parse_args()

    lines = ["| where | rail | top mV | tile mV | drop mV | at 1.25 x peak | limit |", "|---|---|---|---|---|---|---|"]
    over = []
    for rail in RAILS:
        top = read_voltages(os.path.join(args.top, f"{rail}.voltage.csv"))
        tile = read_voltages(os.path.join(args.tile, f"{rail}.voltage.csv"))
        tile_worst = max(drop(rail, voltage, args.supply) for _, voltage in tile)

        worst = {}
        for instance, voltage in top:
            # a tile is one row in the sign-off run, and one row a landing in the placement estimate
            where = instance.split("/")[0] if instance.startswith("u_tile_") else "top"
            worst[where] = max(worst.get(where, 0.0), drop(rail, voltage, args.supply))
        for index in range(args.tiles):
            if f"u_tile_{index}" not in worst:
                sys.exit(f"ir_report: the top's {rail} file has no row of u_tile_{index}")
        if "top" not in worst:
            sys.exit(f"ir_report: the top's {rail} file has no row of the top's own cells")

        for where in ["top"] + [f"u_tile_{index}" for index in range(args.tiles)]:
            inside = tile_worst if where != "top" else 0.0
            total = worst[where] + inside
            scaled = 100.0 * args.scale * total / args.supply
            lines.append(f"| {where} | {rail} | {1000 * worst[where]:.2f} | {1000 * inside:.2f} | "
                         f"{1000 * total:.2f} | {scaled:.2f}% | {args.limit:.1f}% |")
            if scaled > args.limit:
                over.append(f"{where} {rail}")

    print("\n".join(lines))
    if over:
        print(f"ir_report: over {args.limit}% at {args.scale} x peak: {', '.join(over)}")
        sys.exit(1)
    print(f"ir_report: every rail of every tile instance and of the top within {args.limit}% at {args.scale} x peak")


if __name__ == "__main__":
    main()
