#!/usr/bin/env python3
"""Where the tile's static drop lies against its units, from the tile's IR run.

Each unit's area is taken from its registers, which keep their hierarchical names in the layout:
the box between the 5th and 95th percentile of their terminals in x and in y. Every cell terminal
in that box counts towards the unit's drop, whatever its name.
"""

import argparse
import csv
import os
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = {"VDD": "power", "VSS": "ground"}


def read_voltages(path):
    if not os.path.isfile(path):
        sys.exit(f"ir_regions: {path} is missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            sys.exit(f"ir_regions: {path} does not start with the header {','.join(HEADER)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                sys.exit(f"ir_regions: {path} line {number} has {len(row)} fields")
            try:
                rows.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                sys.exit(f"ir_regions: {path} line {number} cannot be read")
    if not rows:
        sys.exit(f"ir_regions: {path} has no rows")
    return rows


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="folder of the tile's NET.voltage.csv files")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--units", nargs="+", default=["u_factor_file", "g_rotator[0]", "g_rotator[1]", "u_boundary",
                                                       "u_tap_update", "u_sample_in"])
    parser.add_argument("--min-registers", type=int, default=20)
    args = parser.parse_args()

    factor = 100.0 * args.scale / args.supply
    for rail in RAILS:
        rows = read_voltages(os.path.join(args.tile, f"{rail}.voltage.csv"))
        drops = [(x, y, (args.supply - v if RAILS[rail] == "power" else v)) for _, x, y, v in rows]

        boxes = {}
        for unit in args.units:
            points = [(x, y) for name, x, y, _ in rows if name.startswith(unit + ".")]
            if len(points) < args.min_registers:
                sys.exit(f"ir_regions: {rail} file has {len(points)} registers of {unit}, "
                         f"fewer than {args.min_registers}")
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            boxes[unit] = (len(points), percentile(xs, 0.05), percentile(ys, 0.05),
                           percentile(xs, 0.95), percentile(ys, 0.95))

        worst_x, worst_y, worst = max(drops, key=lambda item: item[2])
        mean = sum(value for _, _, value in drops) / len(drops)
        print(f"{rail}: tile worst {1000 * worst:.2f} mV ({factor * worst:.3f}% at {args.scale} x peak) "
              f"at ({worst_x:.1f}, {worst_y:.1f}), mean {1000 * mean:.2f} mV over {len(drops)} terminals")
        print(f"| unit | registers | box x | box y | terminals | mean mV | worst mV | worst at {args.scale} x peak |")
        print("|---|---|---|---|---|---|---|---|")
        for unit, (count, x0, y0, x1, y1) in boxes.items():
            inside = [value for x, y, value in drops if x0 <= x <= x1 and y0 <= y <= y1]
            if not inside:
                sys.exit(f"ir_regions: no terminal lies in the box of {unit}")
            print(f"| {unit} | {count} | {x0:.1f} to {x1:.1f} | {y0:.1f} to {y1:.1f} | {len(inside)} | "
                  f"{1000 * sum(inside) / len(inside):.2f} | {1000 * max(inside):.2f} | {factor * max(inside):.3f}% |")
        holders = [unit for unit, (_, x0, y0, x1, y1) in boxes.items()
                   if x0 <= worst_x <= x1 and y0 <= worst_y <= y1]
        print(f"{rail}: the worst terminal lies in the box of {', '.join(holders) if holders else 'no listed unit'}")


if __name__ == "__main__":
    main()
