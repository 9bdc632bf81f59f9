#!/usr/bin/env python3
"""Summary of the timing reports of every level, mode and corner."""

import argparse
import csv
import os
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
LINES = [
    ("level", rf"^level (\S+)$"),
    ("mode", rf"^mode (\S+)$"),
    ("corner", rf"^corner (\S+)$"),
    ("database", rf"^database (\S+)$"),
    ("spef", rf"^spef (\S+)$"),
    ("sdc", rf"^sdc (\S+)$"),
    ("total", rf"^(setup|hold)_(wns|tns) ({NUMBER})$"),
    ("failing", rf"^(setup|hold)_failing_endpoints (\d+)$"),
    ("group", rf"^group (setup|hold) (\S+) ({NUMBER}|none) (\d+)$"),
    ("latency", rf"^latency (\S+) (?:none|\d+ {NUMBER} {NUMBER} {NUMBER} {NUMBER})$"),
    ("check", rf"^check (slew|capacitance|fanout) (\d+) ({NUMBER}|none)$"),
    ("fanout", rf"^fanout (signal|clock) (\d+) (\S+)$"),
    ("end", r"^end$"),
]
FILES = ["clock.txt", "checks.txt"]


class Failure(Exception):
    pass


def parse(path, level, mode, corner):
    if not os.path.isfile(path):
        raise Failure(f"{level} {mode} {corner}: {path} is missing")
    found = {"group": {}, "total": {}, "failing": {}, "latency": [], "check": {}, "fanout": {}}
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines, 1):
        for key, pattern in LINES:
            match = re.match(pattern, line)
            if match:
                break
        else:
            raise Failure(f"{path}: line {number} unparsed: {line!r}")
        if key == "end" and number != len(lines):
            raise Failure(f"{path}: line {number} ends the report before its last line")
        if key in ("level", "mode", "corner", "database", "spef", "sdc", "end"):
            found[key] = match.group(1) if match.groups() else True
        elif key == "total":
            found["total"][(match.group(1), match.group(2))] = float(match.group(3))
        elif key == "failing":
            found["failing"][match.group(1)] = int(match.group(2))
        elif key == "group":
            side, name, slack, failing = match.groups()
            found["group"].setdefault(name, {})[side] = (slack, int(failing))
        elif key == "latency":
            found["latency"].append(match.group(1))
        elif key == "check":
            found["check"][match.group(1)] = int(match.group(2))
        elif key == "fanout":
            found["fanout"][match.group(1)] = int(match.group(2))
    if "end" not in found:
        raise Failure(f"{path}: the report is cut short, with no end line")
    for key, value in (("level", level), ("mode", mode), ("corner", corner)):
        if found.get(key) != value:
            raise Failure(f"{path}: {key} {found.get(key)}, expected {value}")
    for side in ("setup", "hold"):
        for figure in ("wns", "tns"):
            if (side, figure) not in found["total"]:
                raise Failure(f"{path}: no {side}_{figure}")
        if side not in found["failing"]:
            raise Failure(f"{path}: no {side}_failing_endpoints")
    if not found["group"] or "all" not in found["group"]:
        raise Failure(f"{path}: no path groups")
    for name, sides in found["group"].items():
        if set(sides) != {"setup", "hold"}:
            raise Failure(f"{path}: group {name} lacks a side")
        if not os.path.isfile(os.path.join(os.path.dirname(path), "paths", f"{name}.txt")):
            raise Failure(f"{path}: the paths of group {name} are missing")
    if not found["latency"]:
        raise Failure(f"{path}: no clock latency")
    if set(found["check"]) != {"slew", "capacitance", "fanout"} or set(found["fanout"]) != {"signal", "clock"}:
        raise Failure(f"{path}: slew, capacitance or fanout missing")
    for name in FILES:
        if not os.path.isfile(os.path.join(os.path.dirname(path), name)):
            raise Failure(f"{path}: {name} is missing beside it")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="reports, LEVEL/MODE_CORNER/summary.txt")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="summary CSV")
    args = parser.parse_args()

    rows = []
    failures = []
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                path = os.path.join(args.folder, level, f"{mode}_{corner}", "summary.txt")
                try:
                    found = parse(path, level, mode, corner)
                except Failure as failure:
                    failures.append(str(failure))
                    continue
                unmatched = [f"{name}:{side}" for name, sides in found["group"].items()
                             for side, (slack, _) in sides.items() if slack == "none"]
                rows.append([level, mode, corner,
                             found["total"][("setup", "wns")], found["total"][("setup", "tns")],
                             found["total"][("hold", "wns")], found["total"][("hold", "tns")],
                             found["failing"]["setup"], found["failing"]["hold"],
                             found["check"]["slew"], found["check"]["capacitance"], found["check"]["fanout"],
                             " ".join(unmatched) or "-"])

    header = ["level", "mode", "corner", "wns_ps", "tns_ps", "whs_ps", "ths_ps",
              "setup_failing_endpoints", "hold_failing_endpoints",
              "slew_violations", "capacitance_violations", "fanout_violations", "groups_without_path"]
    if os.path.exists(args.out):
        os.remove(args.out)
    if failures:
        for failure in failures:
            print(f"FAIL {failure}", file=sys.stderr)
        return 1
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)
    print(f"{'level':<11} {'mode':<8} {'corner':<6} {'wns':>7} {'tns':>8} {'whs':>7} {'ths':>8} {'failing':>8}")
    for row in rows:
        print(f"{row[0]:<11} {row[1]:<8} {row[2]:<6} {row[3]:>7.1f} {row[4]:>8.1f} {row[5]:>7.1f} {row[6]:>8.1f} "
              f"{row[7] + row[8]:>8}")
    print(f"{len(rows)} reports in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
